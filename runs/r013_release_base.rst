r013: the base revision of release 1.2, at 137.5 and 160 MHz
============================================================

This run builds the base against the 160 MHz grade's layout constraints and
signs it off at both grades. The figures come from one clean ``make
signoff`` of commit 1519f96, in a fresh checkout with an empty build folder,
which built both revisions and signed off all four configurations (this
record for the base, run r014 for the ECO). Sign-off recorded the figures in
``runs/signoff.csv`` with ``--record``. The layout is the same, bit for bit,
as the development build that preceded it: the final DEF of both had the
same SHA-256.

.. image:: pictures/r013_final.png
   :width: 480

What changed against release 1.1
--------------------------------

- The layout and synthesis read ``constraints/160/kalymnos_vlc.sdc``: the
  core clock at 6.25 ns, the stream outputs held to 4.3 ns with a load of
  0.1 pF and ``m_axis_tready`` asked for 3.2 ns, for the ECO (design plan,
  section 160 MHz grade).
- Placement moves the 768 registers that an SRAM read pin drives alone to
  that pin. At placement the worst path went from -0.288 to +0.154 ns at
  6.25 ns.
- A repair stage after detailed routing works on the extraction read at each
  corner with sign-off's capacitance factors. It found setup -0.012 ns and
  hold -0.017 ns (the layout's own constraints, the kit's Liberty), repaired
  hold to +0.094 ns and left setup, whose last -0.011 ns is on the ECO's
  reserve for the stream and not in any sign-off mode. It added 791 cells,
  all for hold, and routed 1,864 changed nets again with no router
  violation.
- The repairs on estimated wires keep no setup margin and 0.1 ns of hold
  margin, down from 0.3 and 0.2 ns (run r012).

Cells added by each repair
--------------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Release 1.1 (r010)
     - Release 1.2 (r013)
   * - Clock tree stage, hold repair on placement
     - 3,538
     - 1,278
   * - Routing stage, repair on global routes
     - 1,367
     - 1,020
   * - Repair after routing: ``buf_1`` +811, ``buf_2`` -47, ``buf_4`` -3,
       delay cells +30
     - (no such stage)
     - 791

Cells by kind (counted as sign-off counts placed cells, without fill):

.. list-table::
   :header-rows: 1

   * - Kind
     - r010
     - r013
   * - Registers and the lockup latch
     - 4,735
     - 4,735
   * - Logic
     - 16,103
     - 16,201
   * - Tie cells
     - 3,682
     - 3,682
   * - Buffers and inverters of repair
     - 9,005
     - 8,724
   * - Hold buffers and delay cells
     - 4,164
     - 2,522
   * - Clock tree buffers and gates
     - 879
     - 874
   * - Scan enable tree
     - 643
     - 643
   * - Port buffers
     - 311
     - 306
   * - Antenna diodes
     - 4
     - 1
   * - Total
     - 39,526
     - 37,688

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Item
     - Target
     - Run r010 (release 1.1)
     - Run r013 (release 1.2)
   * - Sign-off, 137.5 MHz
     - PASS
     - PASS, 29 checks
     - PASS, 29 checks
   * - Sign-off, 160 MHz
     - PASS
     - setup -0.113 ns (run r012)
     - PASS, 29 checks
   * - Setup, ``func``, slow, 137.5 / 160 MHz
     - 0
     - +0.910 / -0.113 ns
     - +1.145 / +0.122 ns
   * - Setup, ``shift``, slow, 137.5 / 160 MHz
     - 0
     - +2.056 ns / (not run)
     - +2.807 / +1.785 ns
   * - Hold, fast, both grades
     - at least +0.05 ns
     - +0.068 ns
     - +0.113 ns
   * - Insertion delay, skew, slow, every sink (own check)
     - 2.5, 0.5 ns
     - 2.432, 0.497 ns
     - 2.396, 0.460 ns
   * - Insertion delay, typical and fast (own check)
     -
     - 1.618, 1.143 ns
     - 1.586, 1.115 ns
   * - Port registers against their mean, slow / typical / fast
     - 0.1 ns
     - 0.054 / 0.042 / 0.039 ns
     - 0.051 / 0.034 / 0.030 ns
   * - Clock-pin slew, typical (sign-off)
     - 150 ps
     - 136 ps
     - 126 ps
   * - Idle standard-cell power, 137.5 / 160 MHz (own check)
     - 12% of full load
     - 10.1% / (not run)
     - 9.9% (3.493 of 35.223 mW) / 9.8% (4.015 of 40.934 mW)
   * - Standard-cell power at full load, 137.5 / 160 MHz (own check)
     -
     - 34.797 mW / (not run)
     - 35.223 mW / 40.934 mW
   * - Power of the workload with the SRAMs, 137.5 / 160 MHz (sign-off)
     -
     - 53.82 mW / (not run)
     - 54.12 / 62.84 mW
   * - Static IR drop, worst rail, 137.5 / 160 MHz (sign-off)
     - 3%
     - 0.099%
     - 0.100% / 0.117%
   * - Coefficients a microsecond at 160 MHz (sign-off goal)
     - at least 600
     -
     - 640
   * - Standard cells placed (without fill)
     - at most 39,526
     - 39,526
     - 37,688
   * - Cell area, utilization at the routed area
     -
     - 622,628 um2, 53.73%
     - 604,652 um2, 53.28%
   * - Synthesis (cells, without buffers)
     -
     - 26,037 (23,681)
     - 25,864 (23,474)
   * - Global-route overflow before detailed routing
     - none (pending)
     - 2 tracks on 2 edges
     - 1 track on 1 edge
   * - Router violations, DRC, LVS
     - clean
     - clean
     - clean


Worst paths
-----------

Sign-off's worst path of each mode, setup at the slow corner and hold at the
fast one, in ns. Both grades share the layout, so each 160 MHz setup slack is
the 137.5 MHz one less 1.023 ns wherever the path is a full core cycle.

.. list-table::
   :header-rows: 1

   * - Mode, check
     - 137.5 MHz
     - 160 MHz
     - Path
   * - ``func`` setup
     - +1.145
     - +0.122
     - ring SRAM ``B_DOUT[1]`` of lane 3 into ``u_asm.capture_data``
   * - ``func`` hold
     - +0.113
     - +0.113
     - ``u_dist.input_data[9]`` into the scan input of ``u_dist.skid_tail[33]``
   * - ``shift`` setup
     - +2.807
     - +1.785
     - ``rst_n`` into ``u_lane[3].u_lane.u_bank_ctrl.e1_data[0][1]`` (the
       reset release, bounded to one core period)
   * - ``shift`` hold
     - +0.113
     - +0.113
     - ``u_dist.input_data[9]`` into ``u_dist.skid_tail[33]``

The worst ``func`` path at 160 MHz, stage by stage: the SRAM's clock
arrives at 1.952 ns, ``B_DOUT[1]`` comes 5.562 ns later and drives the
capture register's ``D`` straight over 19 um (Metal2 16, Metal3 2), 0.005 pF
at a slew of 0.069 ns, and the register (``sg13g2_sdfrbpq_1``) takes 0.324
ns of setup against its clock at 1.899 ns. Release 1.1's path had a buffer
and 628 um of wire in between (run r012).

Endpoint classes at 160 MHz, ``func``, slow, by ``scripts/endpoint_report.tcl``
on sign-off's parasitics (release 1.1 in run r012): ring read data
``capture_data`` +0.122 ns (-0.113), bank read data ``e1_data`` +0.334 ns
(+0.095), ``m_axis_tready`` into ``out_entry`` +0.429 ns (+0.128), into
``out_keep`` +0.658 ns (+0.204). Every other class keeps +0.65 ns or more.

Checks run
----------

All of these ran in the clean ``make signoff`` of commit 1519f96:

- The whole sign-off runs of ``signoff/kalymnos_vlc.toml`` and
  ``signoff/kalymnos_vlc_160.toml`` with ``--record``: SIGNOFF PASS, 29
  checks each, DRC and LVS included. From the same build, ``signoff run
  --release`` passed on both (30 checks each).
- The own checks at each grade, against the grade's constraints and the
  parasitics of its sign-off run: insertion 2.396 ns and skew 0.460 ns at
  slow, port registers within 0.051 / 0.034 / 0.030 ns of their mean,
  outline (53.28%, aspect 1.2502), nothing on TopMetal2, clock slew, the
  feed points, and the scan hop (hold +0.135 ns into the lockup latch at
  fast).
- Scan shift through all eight chains (591 or 592 flops each) and the
  four-state check on the routed netlist.
- Idle power at each grade: 9.9% at 137.5 MHz and 9.8% at 160 MHz.
- ``make hand-off``: both revisions' views, now with the SDC of both grades,
  and their checks.
- Afterwards, on that build: ``make checks-selftest eco-checks-selftest
  views-selftest idle-power-selftest``, in which every own check failed its
  bad input, and ``.ci/run`` in a fresh clone of commit 83d3f39 with an
  empty home (4 min 15 s, five steps passed).

What failed or went unchecked
-----------------------------

- The first build against the 160 MHz constraints put the ring capture
  registers in inclusive regions over the ring channels. The place and route
  tool then kept the rest of the assembler out of those channels, and the
  east strip overflowed by 6,436 tracks during the clock stage's balance,
  which ran for ten minutes. That run was stopped, and the regions were
  replaced by the move to the pins.
- The second build held the stream outputs to 4.0 ns without the ECO's load.
  Its ECO read -0.245 ns on the stream outputs on global routes, and the ECO
  stage stopped on a one-track overflow on one of its nets. The layout
  constraints gained the 0.3 ns and the 0.1 pF, and the ECO stage now reports
  both figures and leaves them to sign-off (run r014).
- The repair after routing fixed hold with 811 ``buf_1``. A hold margin of
  0.06 ns on an extraction that reads hold 0.03 to 0.05 ns pessimistic is
  generous; a smaller one was not tried.
- The flow's own clock report, in the place and route tool, still reads the
  tree earlier than OpenROAD does (run r012); the figures above are the own
  check's. ``make final-report`` (commit after the release) was run on this
  build afterwards: its OpenRCX extraction equals sign-off's SPEF line for
  line, and it read insertion 2.396 ns, skew 0.460 ns, ring read data
  +0.122 ns at 160 MHz and hold +0.113 ns, as sign-off and the own check
  did.
