r015: the base revision of release 1.3, with spare cells
========================================================

This run adds spare cells, shared SRAM ties and the REVISION register to the
base and signs it off at both grades. The figures come from one clean
``make signoff`` of commit 326e205, in a fresh checkout with an empty build
folder, which built both revisions and the trial metal revision and signed
off all six configurations (this record for the base, run r016 for the ECO
and the trial). Sign-off recorded the figures in ``runs/signoff.csv`` with
``--record``. The final DEF of that build has the same SHA-256 as the
development build's before it.

.. image:: pictures/r015_final.png
   :width: 600

The pink boxes are the 71 spare groups, drawn over their cells on TopMetal2
in the picture only.

What changed against release 1.2
--------------------------------

- RTL: REVISION at APB offset 0x1C, whose four METAL bits come from tie
  cells behind a wrapper (``rtl/kvlc_revision_bit.sv``), each with a tie of
  the other level beside it. Synthesis keeps both cells and the bit's net,
  and placement puts them at the read logic under dont_touch.
- Synthesis is timed again. Release 1.2's synthesis gave its SDC reader the
  sign-off helper's folder alone, so the grade's SDC failed to source the
  base SDC and no clock was made (the log's FLOW-040: no path is timed).
  With the project's root readable, synthesis aims at 6.25 ns: 26,104 cells
  (25,898 for the same RTL untimed), and at sign-off +0.144 ns of setup at
  160 MHz where the untimed netlist's layout read +0.100 ns, with hold
  +0.107 ns against +0.086 ns.
- Placement, after the scan chains are stitched (``flow/spares.tcl``):

  - The 3,680 tied SRAM pins share ties: each macro side's pins of one
    level, in order along the edge, take a tie for up to 8 pins within
    100 um, which stands outside the halo in front of them. 480 ties in
    place of 3,680.
  - 65 spare groups at the sites of the plan's table (design plan, section
    Spare cells), and 6 more for registers that were still beyond 190 um
    of a group of their clock: one by the north-east output entries, three
    between lanes in the center strip, two by the crossings on ``pclk``.
    Each group is 31 cells (23 gates and flops, 7 tie-low, 1 tie-high).
    The gates and ties are under dont_touch; the flops are clocked from
    their branches before the tree is built. Groups whose site falls in a
    register region join the region.

Cells by kind
-------------

Counted from the final DEF as sign-off counts placed cells, without fill.
Spare cells and ties are apart from the rest.

.. list-table::
   :header-rows: 1

   * - Kind
     - r013 (release 1.2)
     - r015
   * - Registers and the lockup latch
     - 4,735
     - 4,735
   * - Logic
     - 16,201
     - 16,303
   * - Buffers and inverters of repair
     - 8,724
     - 8,968
   * - Hold buffers and delay cells
     - 2,522
     - 2,564
   * - Clock tree buffers and gates
     - 874
     - 905
   * - Scan enable tree
     - 643
     - 647
   * - Port buffers
     - 306
     - 308
   * - Antenna diodes
     - 1
     - 2
   * - SRAM tie cells
     - 3,680 (one a pin)
     - 480 (shared)
   * - Other tie cells
     - 2
     - 2
   * - Revision ties
     -
     - 8
   * - Spare gates and flops
     -
     - 1,633 (71 groups)
   * - Spare ties
     -
     - 568
   * - Total
     - 37,688
     - 37,123

The shared ties save 3,200 cells and 23,224 um2; the spares take 2,201
cells and 28,599 um2 (4.66% of the standard-cell area). The
repair after routing added 759 cells for hold (``buf_1`` +729, ``buf_2``
-33, delay cells +63).

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Item
     - Target
     - Run r013 (release 1.2)
     - Run r015 (release 1.3)
   * - Sign-off, 137.5 / 160 MHz
     - PASS
     - PASS, 29 checks each
     - PASS, 29 checks each
   * - Setup, ``func``, slow, 137.5 / 160 MHz
     - 0
     - +1.145 / +0.122 ns
     - +1.166 / +0.144 ns
   * - Setup, ``shift``, slow, 137.5 / 160 MHz
     - 0
     - +2.807 / +1.785 ns
     - +2.526 / +1.504 ns
   * - Hold, fast, both grades and modes
     - at least +0.05 ns
     - +0.113 ns
     - +0.107 ns
   * - Insertion delay, skew, slow, every sink (own check)
     - 2.5, 0.5 ns
     - 2.396, 0.460 ns (4,596 sinks)
     - 2.390, 0.425 ns (4,732 sinks, the 136 spare flops on ``clk`` included)
   * - Port registers against their mean, slow / typical / fast (own check)
     - 0.1 ns
     - 0.051 / 0.034 / 0.030 ns
     - 0.040 / 0.034 / 0.043 ns
   * - Port skew and clock-pin slew (sign-off)
     - 0.5 ns, 150 ps
     - 0.132 ns, 126 ps
     - 0.072 ns, 109 ps
   * - Idle standard-cell power, 137.5 / 160 MHz (own check)
     - 12% of full load
     - 9.9% / 9.8%
     - 10.5% (3.716 of 35.302 mW) / 10.4% (4.274 of 41.025 mW)
   * - Power of the workload with the SRAMs, typical, 137.5 / 160 MHz (sign-off)
     -
     - 54.12 / 62.84 mW
     - 54.23 / 62.97 mW
   * - Static IR drop, VDD / VSS, 137.5 MHz; 160 MHz (sign-off)
     - 3%
     - 0.100 / 0.055%; 0.117 / 0.064%
     - 0.103 / 0.084%; 0.120 / 0.098%
   * - Coefficients a microsecond at 160 MHz (sign-off goal)
     - at least 600
     - 640
     - 640
   * - Standard cells placed (without fill)
     - at most 37,688
     - 37,688
     - 37,123
   * - Cell area, utilization at the routed area (own outline check)
     - 53%
     - 604,652 um2, 53.28%
     - 613,900 um2, 53.51%
   * - Synthesis (cells, without buffers)
     -
     - 25,864 (23,474), untimed
     - 26,104 (23,984), timed at 6.25 ns
   * - Global-route overflow before detailed routing
     - none (pending)
     - 1 track on 1 edge
     - 6 tracks on 6 edges
   * - Every register within 200 um of a group of its clock (spare report)
     - 200 um
     -
     - all 4,735, farthest 192.1 um (``clk``), 164.2 um (``pclk``)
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
     - +1.166
     - +0.144
     - ring SRAM ``B_DOUT[23]`` of lane 2 into ``u_asm.capture_data[151]``
   * - ``func`` hold
     - +0.107
     - +0.107
     - ``u_lane[1].u_lane.u_size_report.size_bytes[9]`` into the scan input
       of ``u_dist.skid_tail[54]``
   * - ``shift`` setup
     - +2.526
     - +1.504
     - ``rst_n`` into the ``GATE`` pin of lane 1's clock gate (the reset
       release, bounded to one core period)
   * - ``shift`` hold
     - +0.107
     - +0.107
     - as ``func`` hold

The ring read keeps its form from release 1.2, with the capture register at
the SRAM pin, and gained about 0.02 ns. The reset release in shift mode,
bounded to one core period, now ends at lane 1's clock gate instead of a
bank register and keeps +1.504 ns at 160 MHz (release 1.2: +1.785 ns); why
it moved was not looked into.

Endpoint classes at 160 MHz, ``func``, slow, from the final report
(``scripts/endpoint_report.tcl`` in OpenROAD on the OpenRCX extraction,
which equals sign-off's; release 1.2 in run r013): ring read data
``capture_data`` +0.144 ns (+0.122), the reset release into the lanes'
clock gates +0.247 ns, bank read data ``e1_data`` +0.324 ns (+0.334),
``m_axis_tready`` into ``out_entry`` +0.634 ns (+0.429) and into
``out_keep`` +0.873 ns (+0.658). Every other class keeps +0.7 ns or more.
Hold at fast: +0.107 ns into the scan input of ``u_dist.skid_tail``,
+0.111 ns and +0.113 ns into two more scan-input classes.

Checks run
----------

All of these ran in the clean ``make signoff`` of commit 326e205:

- The whole sign-off runs of ``signoff/kalymnos_vlc.toml`` and
  ``signoff/kalymnos_vlc_160.toml`` with ``--record``: SIGNOFF PASS, 29
  checks each, DRC and LVS included.
- The own checks at each grade on the grade's constraints and sign-off
  parasitics: insertion 2.390 ns and skew 0.425 ns at slow over
  4,732 sinks, port registers within 0.040 / 0.034 / 0.043 ns of their mean,
  outline (53.51%, aspect 1.2502), nothing on TopMetal2, clock slew, the
  feed points, and the scan hop (hold +0.131 ns into the lockup latch at
  fast); idle power 10.5% at 137.5 MHz and 10.4% at 160 MHz.
- The spare report of the base: 71 groups of 31 cells, contents, ties within the
  fanout limit, every spare flop's clock on its branch, every register
  within 200 um of a group of its clock (farthest 192.1 um, an output entry
  to group ``east4``), 2,201 cells of 28,599 um2; 1,059 tie cells in all
  (568 of the spares, 480 shared SRAM ties, 8 revision ties, 3 others).
- The base-layer digest of the final GDS equals ``runs/base_layers.txt``.
- Scan shift through all eight chains and the four-state check on the routed
  netlist; the hand-off views, with the spare report, and their checks; the
  final report (``make final-report``): insertion 2.390 ns and skew 0.425 ns at
  slow, port registers within 0.040 ns, ring read data +1.166 / +0.144 ns
  and hold +0.107 ns, as sign-off and the own checks read them.

What failed or went unchecked
-----------------------------

- The first placement with spares left every spare flop's clock pin open:
  the script that ties a group's inputs took only pins of signal use, and
  the flops' clock pins are of clock use. The spare report caught it on the
  development layout, as the design review's M1 foresaw for a tied clock.
- Measured along the wire, the plan's first table (three groups a bank
  channel, two a ring channel, four a center band) left 185 registers at
  the macro pins and in the bands beyond 200 um; the table grew to four,
  three and five (review row M10).
- The groups beside the west edge's port registers were pushed about 100 um
  east by the legalizer, since those registers stand in regions that keep
  other cells out, and the pins were then 250 um from a group. Groups now
  join the region that holds their site (M11).
- East groups only south of the output entries left the northern entries
  about 490 um from a group (M12). They now run up the whole east strip to
  10 um below the ECO's whitespace, and one group stands near the north-east
  pins, outside the whitespace.
- Global routing now ends 6 tracks over the adjusted capacity on 6 edges
  (release 1.2: 1 on 1), in five gcells: one at the west strip's edge at the
  lane 1 and lane 2 banks as before, and four at the east mouth of lane 0's
  ring channel (x 2110 to 2117 um, y 1577 to 1627 um), where the output entries'
  clock leaves and the stream's nets cross into the east strip beside the
  top east group. No edge is short of real tracks and detailed routing is
  clean. No attempt was made in this release to clear it; it stays in the
  pending list.
- The flow's own summary reads the port registers within 0.087 ns of their
  mean at slow, against the own check's 0.040 ns on sign-off's
  parasitics; the router's timer reads clock arrivals early (run r012).
