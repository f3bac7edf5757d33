r017: metal revision 2 on both revisions (release 1.4)
======================================================

Metal revision 2 adds the sixth row of the level codebook (previous
magnitude 32 and above codes with k = 5, L = 2) in metal alone, on the
routed, filled databases of both revisions of release 1.3, and sets
REVISION's METAL to 2. One clean ``make signoff`` of commit 4cdfd49, in a
fresh checkout with an empty build folder, rebuilt the base and the ECO
revision from the RTL, checked every layer of their GDS against release
1.3's per-layer records, applied the change file ``flow/metal_revision2.tcl``
to each, and signed off all eight configurations with ``--record``.

.. image:: pictures/r017_metal.png
   :width: 600

The picture shows the base's metal revision with only the changed nets'
wires, each framed around its cells: one cluster a lane in the center
strip, and REVISION bit 1 beside the APB logic in the south. Lane 0's
change, the longest, is below.

.. image:: pictures/r017_lane0.png
   :width: 400

The change by lane
------------------

Each lane's ``level_k[0]`` must also load 1 when a pair loads the class
(``class_valid & !class_dc & class_pair``) and ``class_value``, the
magnitude less one, is 31 or more, that is OR(``class_value[16:5]``) or
AND(``class_value[4:0]``). The released netlist was searched by simulation of
each net's function for nets of the existing compare and copies of the
classify bits that lie on Metal1 to Metal3 only; a reused net on Metal4
could not take a new load without a Metal4 change.

.. list-table::
   :header-rows: 1

   * - Lane
     - Spare group (distance to ``level_k[0]``)
     - Spares taken
     - Nets reused
     - Where the term enters
   * - 0
     - ``lane0_band2`` (166 um)
     - nand0, nand1, inv1, oai0, nand2, nand3
     - ``class_value[3]`` and ``[4]`` copies, ``~class_value[5]``,
       ~OR{6..16}, ~AND{0,1,2}, the load net, the inverse of the released D
     - a NAND2 of the released D's inverse and ~(load & class 5) drives D
   * - 1
     - ``lane1_band2`` (112 um)
     - nand0, nand1, nor0, oai0, inv0
     - ``class_value[4]`` and ``[5]`` copies, AND{0..3}, ~OR{6..16}, the
       D gate's A2 and B1 nets
     - the B1 (hold) input of the O21AI that drives D, because the D net and
       the load net run on Metal4
   * - 2
     - ``lane2_band0`` (71 um)
     - nand0, nor0, oai0, mux0
     - ``class_value[3]`` and ``[4]``, OR{5..16}, ~AND{0,1,2}, the load
       net, the released D
     - a MUX2 selects the group's tie-high in place of the released D
   * - 3
     - ``lane3_band4`` (98 um)
     - nand0, nor0, nand1, aoi0, inv0
     - ``class_value[4]`` and ``[5]`` copies, AND{0..3}, OR{6..16}, the
       load net, the released D
     - an AOI21 and an inverter OR the term into the released D

Lane 1's D gate is ``~((A1 | A2) & B1)`` with ``A2 = ~(load &
class_value != 0)``. B1 becomes ``B1 & (A2 | class_value < 31)``, which is
0 exactly when a pair loads a class_value of 31 or more; A2 serves as the
load because class 5 implies a non-zero class_value. REVISION bit 1's
tie-high and tie-low exchange their nets, so bit 1 reads 1; bit 0 stays at
its tie-low. 20 spare gates are taken; the spare report of each metal
revision lists them by lane and passes with every other spare still tied.

Three first choices failed in the edit or the route and were changed
before the run: lane 0's group has its NOR2 and MUX2 tie nets on Metal4, so
a NOR2 was replaced by an OAI21 and an inverter; lane 3's group has its
tie-high on Metal4, so the MUX2 with the tie-high became an AOI21 and an
inverter; and lane 0's ``inv0`` had no access point with the neighbours'
wiring held (router message DRT-0073), so ``inv1`` was taken. These are
rows V7 to V9 of the design review.

Before the change file was run, a scratch evaluation of each lane's
``level_k`` D functions on the released and the changed netlists (4,096
vectors a lane, not kept in the repository) found ``level_k[0]`` changed in
309 to 351 vectors, each one where a pair loads a class_value of 31 or more,
and ``level_k[2:1]`` unchanged. The proof is sign-off's: ``rtl`` proved all
4,818 registers' next states of each metal revision's netlist equal to
revision 2's patched RTL, and ``equiv`` proved all 4,734 equal to the
synthesized netlist of that RTL. The proofs cover the released encoder's
k = 5 path, which the revision's RTL and netlist share with release 1.3.

Nets and layers
---------------

The change file declares Metal1, Via1, Metal2, Via2 and Metal3 before the
run, and routes on Metal2 and Metal3. 64 nets change in each revision: 21
new nets, the reused nets that gain a load and the spare tie nets that lose
one. The router and antenna checks of the stage found 0 violations on both.

.. list-table::
   :header-rows: 1

   * - New net
     - Base (um)
     - ECO revision (um)
   * - ``rev2_lane0_level_k0`` (lane 0's new D)
     - 182.5
     - 199.7
   * - ``rev2_lane3_level_k0`` (lane 3's new D)
     - 93.3
     - 93.3
   * - ``rev2_lane1_hold`` (lane 1's new B1)
     - 76.4
     - 76.4
   * - ``rev2_lane2_level_k0`` (lane 2's new D)
     - 65.3
     - 65.3
   * - the other 17, each
     - 2.7 to 42.1
     - 2.7 to 43.0

No new net is over 200 um, so no ``buf_4`` was needed. Lane 0's D net in the
ECO revision is 0.3 um under that limit, because the router took a longer
way there; the stage would have stopped on it at 200.1 um. The longest
reused net is lane 2's load net (197.5 um with its new branch). The worst
antenna ratio of a changed net is 40.9 against a limit of 200 (lane 2's
``class_value[3]``, Metal2); every new net is at 33 or less.

The stage's net-by-net comparison found every other net, and everything
outside the nets section, equal to the start line for line. The layer
comparison of each revision's GDS with its start's record::

  PASS layer 8/0 Metal1.drawing differs, declared
  PASS layer 10/0 Metal2.drawing differs, declared
  PASS layer 19/0 Via1.drawing differs, declared
  PASS layer 29/0 Via2.drawing differs, declared
  PASS layer 30/0 Metal3.drawing differs, declared
  PASS layers: build/kalymnos_vlc/metal/6_final.gds matches runs/layers_base.txt on 29 of 34 layers (declared Metal1,Metal2,Metal3,Via1,Via2)
  PASS layers: build/kalymnos_vlc/eco_metal/6_final.gds matches runs/layers_eco.txt on 29 of 34 layers (declared Metal1,Metal2,Metal3,Via1,Via2)

Sign-off's frozen table of all four metal configurations::

  frozen base_layers | 0 changes       frozen layer/Via3      | 0 changes
  frozen placement   | 0 changes       frozen layer/Metal4    | 0 changes
  frozen clock_tree  | 0 changes       frozen layer/Via4      | 0 changes
  frozen pins        | 0 changes       frozen layer/Metal5    | 0 changes
  frozen pin_order   | 0 changes       frozen layer/TopVia1   | 0 changes
  frozen outline     | 0 changes       frozen layer/TopMetal1 | 0 changes
                                       frozen layer/TopVia2   | 0 changes
                                       frozen layer/TopMetal2 | 0 changes

with 0 cells added, removed, resized or moved and 63 nets rerouted (the
64th is a tie net left with its tie alone).

Changed paths
-------------

``make metal-paths``, the worst path through each lane's taken spares on
the parasitics of the revision's sign-off run:

.. list-table::
   :header-rows: 1

   * - Lane
     - Setup, slow, 137.5 / 160 MHz, base's revision (ns)
     - Setup, slow, 137.5 / 160 MHz, ECO revision's (ns)
     - Hold, fast, base's / ECO revision's (ns)
   * - 0
     - +3.139 / +2.116
     - +3.046 / +2.023
     - +0.441 / +0.453
   * - 1
     - +3.315 / +2.292
     - +3.308 / +2.285
     - +0.417 / +0.418
   * - 2
     - +3.582 / +2.559
     - +3.582 / +2.559
     - +0.406 / +0.406
   * - 3
     - +3.266 / +2.243
     - +3.266 / +2.243
     - +0.437 / +0.437

The limits are 0 ns of setup and +0.05 ns of hold. Each worst setup path
starts at a classify register (``class_value[6]``, ``[14]``, ``[8]`` and
``[5]`` for lanes 0 to 3) and ends at ``level_k[0]``. The plan expected
about +0.18 ns at 160 MHz, from +0.7 ns before the change and up to 0.5 ns
added. Timed the same way on release 1.3's base (OpenROAD, sign-off's
parasitics, 160 MHz), the released paths into ``level_k[0]`` had +2.896 to
+2.927 ns, and the change costs 0.34 to 0.81 ns, lane 0 the most with its
182 um D net. No delay cell was needed for hold. Lane 0 of the ECO revision
loses another 0.093 ns to its longer D net.

Targets against release 1.3
---------------------------

Both metal revisions at both grades, from the release run; release 1.3's
figures are those of runs r015 and r016, which the base and the ECO revision
of this run repeat exactly (their GDS equal the per-layer records).

.. list-table::
   :header-rows: 1

   * - Target
     - Release 1.3 (base / ECO revision)
     - Base's metal revision 2
     - ECO revision's metal revision 2
   * - Sign-off, 137.5 and 160 MHz
     - PASS, 29 / 30 checks
     - PASS, PASS (30 checks each)
     - PASS, PASS (30 checks each)
   * - ``signoff run --release``, 137.5 and 160 MHz
     - PASS, 30 / 31 checks
     - PASS, PASS (31 checks each)
     - PASS, PASS (31 checks each)
   * - Setup, slow, ``func``, 137.5 / 160 MHz
     - +1.166 / +0.144 ns
     - +1.166 / +0.144 ns
     - +1.166 / +0.144 ns
   * - Setup, slow, ``shift`` (setup item; recovery), 137.5 / 160 MHz
     - +2.526 / +1.504 ns; +2.136 / +1.113 ns
     - as release 1.3
     - as release 1.3
   * - Hold, fast, both modes (limit +0.05 ns)
     - +0.107 ns
     - +0.107 ns
     - +0.107 ns
   * - Insertion delay, skew, slow, 4,732 sinks (limits 2.5, 0.5 ns)
     - 2.390, 0.425 ns
     - 2.390, 0.425 ns
     - 2.390, 0.425 ns
   * - Port registers against their mean, slow, typical, fast (limit 0.1 ns)
     - 0.040, 0.034 / 0.035, 0.043 ns
     - 0.040, 0.034, 0.043 ns
     - 0.040, 0.035, 0.043 ns
   * - Idle standard-cell power, 137.5 / 160 MHz (limit 12%)
     - 10.5% / 10.4%
     - 10.5% (3.701 of 35.157 mW) / 10.4% (4.256 of 40.857 mW)
     - 10.5% (3.701 of 35.164 mW) / 10.4% (4.257 of 40.865 mW)
   * - Total power (sign-off), 137.5 / 160 MHz
     - 54.23 / 62.97 mW; 54.24 / 62.98 mW
     - 54.24 / 62.98 mW
     - 54.25 / 62.99 mW
   * - Static IR drop, worst rail, 137.5 / 160 MHz (limit 3%)
     - 0.103% / 0.120%
     - 0.103% / 0.120%
     - 0.103% / 0.120%
   * - Cells; added, removed, moved or resized
     - 37,123; 37,214 (91 added)
     - 37,123; 0
     - 37,214; 0
   * - Scan chains (8, within 5%)
     - 8 of 591 or 592 flops
     - 8 of 591 or 592 flops, every bit shifted through
     - 8 of 591 or 592 flops, every bit shifted through
   * - The ECO's moved ports at 160 MHz, slow (port slack report, kit Liberty)
     - stream +0.494, ``m_axis_tready`` +0.262, coefficients +0.855 ns
     - 
     - stream +0.495, ``m_axis_tready`` +0.261, coefficients +0.855 ns
   * - The same at 137.5 MHz
     - +1.517, +1.284, +1.878 ns
     - 
     - +1.517, +1.284, +1.878 ns
   * - DRC, LVS, antennas
     - clean
     - clean
     - clean
   * - REVISION
     - METAL 0
     - METAL 2 (bench ``config`` run on RTL and netlist)
     - METAL 2

The sign-off lines of the eight configurations::

  SIGNOFF PASS kalymnos_vlc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  SIGNOFF PASS kalymnos_vlc_160: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  SIGNOFF PASS kalymnos_vlc_eco: 30 passed; not applicable: rebuilt, levels, faults, record
  SIGNOFF PASS kalymnos_vlc_eco_160: 30 passed; not applicable: rebuilt, levels, faults, record
  SIGNOFF PASS kalymnos_vlc_metal: 30 passed; not applicable: rebuilt, levels, faults, record
  SIGNOFF PASS kalymnos_vlc_metal_160: 30 passed; not applicable: rebuilt, levels, faults, record
  SIGNOFF PASS kalymnos_vlc_eco_metal: 30 passed; not applicable: rebuilt, levels, faults, record
  SIGNOFF PASS kalymnos_vlc_eco_metal_160: 30 passed; not applicable: rebuilt, levels, faults, record

Each metal configuration's ``rtl`` check proved all 193 outputs and 4,818
registers' next states, clocks and resets of the revision's netlist equal
to revision 2's patched RTL, and ``equiv`` proved 4,734 registers equal to
its synthesized netlist (26,157 cells). The copy's bench passed all twelve
runs, the ``cases`` run with the four rev2 cases among its eight, on the
RTL and in ``gatesim`` on the synthesized and final netlists. Coverage of
the copy: 99.7% of lines and 99.5% of branches, none missed in the
codebook. Mutants: 27 of 30 and 19 of 20 caught, with release 1.3's
survivors; sign-off drew no mutant in the new row, and
``make revision2-mutant`` (the threshold moved from 31 to 32) is caught by
``rev2_boundary`` byte 4.

Why the shift-mode worst path moved in release 1.3
---------------------------------------------------

Run r015 left open why the worst ``shift`` setup path at the slow corner
moved from a bank register (``rst_n`` into
``u_lane[3].u_lane.u_bank_ctrl.e1_data[0][1]``, +1.785 ns at 160 MHz in
release 1.2) to lane 1's clock gate (``rst_n`` into its ``GATE`` pin,
+1.504 ns). In shift mode the reset release is bounded by one core period
from the pin, so the slack is set by the data arrival alone. Release 1.2
was rebuilt from its commit for this, and both layouts were timed in
OpenROAD with the flow's slow extraction and the 160 MHz shift
constraints:

.. list-table::
   :header-rows: 1

   * - ``rst_n`` to the lane's clock-gate ``GATE``
     - Release 1.2
     - Release 1.3
   * - Lane 0, 1, 2, 3 arrival (ns)
     - 2.031, 2.561, 2.692, 3.413
     - 3.737, 4.493, 4.082, 3.804
   * - Stages from the test-mode reset multiplexer to lane 1's ``GATE``
       (synthesis, placement, clock tree, final)
     - 4, 14, 14, 9
     - 2, 27, 27, 31

After the test-mode multiplexer, the reset of every register and the lanes'
gate enables share one buffer network. In release 1.2 it reached lane 1's
gate logic through seven inverter and buffer stages; in release 1.3 it is a
serial chain of 29 ``buf_8`` and ``buf_16`` stages (0.11 ns each), already
27 stages long after placement, so each lane's gate enable arrives 0.4 to
1.9 ns later than before and lane 1's, at the far end, overtakes the bank
registers. The chain is built by the placement step's repair. The
synthesized netlists differ there: release 1.2's synthesis, which read no
clock, put two inverters between the multiplexer and the gate logic, and
release 1.3's timed synthesis drives the gate logic from the multiplexer
directly. Which difference in the repair's start (this one, or the spare
groups and shared ties placed in the same step) makes it build a chain was
not isolated. The functional reset release, which shares the chain, keeps
+0.715 ns of recovery at 160 MHz, and the shift release keeps +1.504 ns of
setup and +1.113 ns of recovery (to ``u_asm.capture_data[207]``), so
neither is near its limit.

What failed or went unchecked
-----------------------------

- Nothing in the release run failed. The failures before it are those of
  the change file's first versions (above) and of the idle-power check of a
  metal revision, which first ran the released bench on the revision's
  netlist and failed on a lane 3 slice; it now runs the copy's bench with
  the revision's macro.
- Lane 0's new D net in the ECO revision is 199.7 um, 0.3 um under the
  length at which the group's ``buf_4`` must drive it. The rule holds, with
  no margin; its timing keeps +2.023 ns at 160 MHz and its antenna ratio is
  11 of 200.
- The released netlist was not simulated with the class forced to 5 ahead
  of the change, as the plan offered; the equivalence proofs of the
  finished revisions, which cover the k = 5 path, stand in for it, with the
  rev2 cases in the copy's gate-level runs.
- The per-net functional comparison before the change is a scratch script
  that is not in the repository.
- Neither metal revision is recorded layer by layer. A later change that
  starts from one of them needs that record first.
- The shift-mode analysis above timed release 1.2 from a rebuild of its
  commit with the flow's extraction, not from its sign-off run; which part
  of release 1.3's placement start makes the repair build the chain was
  not isolated.
- The global-route overflow (6 tracks on 6 edges) and the four surviving
  mutants stand as in release 1.3; a metal-only revision cannot change the
  first.

Checks run
----------

All of these ran in the clean ``make signoff`` of commit 4cdfd49, which took
180 minutes on 15 cores:

- The eight sign-off runs with ``--record`` (above), then, from the same
  build, ``signoff run --release`` on all eight: 30 checks passed for the
  base at each grade and 31 for each of the other six.
- The per-layer check of the base's and the ECO revision's GDS against
  ``runs/layers_base.txt`` and ``runs/layers_eco.txt`` (34 of 34 layers
  each), and the base-layer digests against release 1.3's records; the
  metal stages' own per-layer checks of their starts, their net-by-net
  comparisons and layer comparisons; ``make metal-layers-list`` on the four
  metal configurations.
- The own checks of all four layouts at both grades: clock tree and port
  registers, outline and utilization, TopMetal2 spacing, clock slew, supply
  feed points, scan hop, idle power; the ECO's pins, share and budgets and
  its equivalence with the RTL; for both metal revisions the changed paths,
  scan shift through all eight chains and the four-state run of the
  netlist; the port slack of the ECO revision and of its metal revision.
- The spare report of all four layouts, the metal revisions' with the used
  spares by lane; the final report; the hand-off views of all four layouts
  with their view and pin checks.

After the run, every own check's self-test was run on the release build
(``make checks-selftest`` and the others listed in the README); each failed
its bad input.
