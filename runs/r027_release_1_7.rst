r027: release 1.7, every layout made again from the mended RTL
==============================================================

The APB mends of commit fd70e5b (run r026) change the RTL of both
revisions, so every handed-off layout was made again from it: revision A's
base and ECO revision and their metal revisions 2, and revision B's base
and ECO revision. Two clean builds, each in a fresh checkout with an empty
build folder and the threads pinned as the make file sets them, give the
release's figures:

- Build 1, commit 54e8d31, ``make signoff``, started at 06:21 UTC on
  2026-12-28. It built all six layouts, signed off revision A's eight
  configurations with ``--record`` (SIGNOFF PASS on all eight) and began
  revision A's own checks. Revision B's layouts in this build were of the
  flow before the area recovery (1,449 and 2,275 um2 over the goal), and
  its sign-off runs were stopped. The script that stopped them matched the
  make run's own recipe line as well and stopped the whole make run at
  08:05, in revision A's view step. Revision A's revision checks were then
  run whole by ``make revision-checks`` in the same build (08:47 to 09:50,
  exit 0): ECO equivalence, the own checks of all four layouts at both
  grades, spare reports, base-layer and per-layer digests, overflow and ECO
  networks, the final report and the views.
- Build 2, commit 9dd0e03 (the area recovery of ec4ead0 and its per-layer
  records), started at 08:05: ``make layout eco metal eco-metal`` (exit 0),
  ``make REV=b layout eco`` (exit 0), revision B's four sign-off runs with
  ``--record`` (SIGNOFF PASS on all four, 08:58) and ``make REV=b
  revision-checks`` (exit 0, 09:32).

The nineteen self-tests of the own checks then ran on these builds
(seventeen on build 1, revision B's diagnosis and count self-tests on build
2) and each failed its bad input. ``signoff run --release`` ran afterwards
on all twelve configurations from the same builds (section Release bars).
The commits after 9dd0e03 change documents and records only.

.. image:: pictures/r027_a.png
   :width: 500

.. image:: pictures/r027_b.png
   :width: 500

Revision A's base and revision B's base at release 1.7 (pictures written by
``flow/picture.tcl``, from builds 1 and 2).

The layouts
-----------

Revision A's layouts of build 2 equal those of build 1 on every layer (their
flow files changed between the commits only behind switches that revision
A leaves off), and every layout equals its record::

  PASS base layers: build/kalymnos_vlc/layout/6_final.gds matches runs/base_layers.txt
  PASS base layers: build/kalymnos_vlc/eco/6_final.gds matches runs/base_layers_eco.txt
  PASS layers: build/kalymnos_vlc/layout/6_final.gds matches runs/layers_base.txt on 34 of 34 layers (declared none)
  PASS layers: build/kalymnos_vlc/eco/6_final.gds matches runs/layers_eco.txt on 34 of 34 layers (declared none)
  PASS layers: build/kalymnos_vlc/metal/6_final.gds matches runs/layers_base.txt on 27 of 34 layers (declared Metal1,Metal2,Metal3,Metal4,Via1,Via2,Via3)
  PASS layers: build/kalymnos_vlc/eco_metal/6_final.gds matches runs/layers_eco.txt on 27 of 34 layers (declared Metal1,Metal2,Metal3,Metal4,Via1,Via2,Via3)
  PASS layers: build/kalymnos_vlc_b/layout/6_final.gds matches runs/layers_b_base.txt on 34 of 34 layers (declared none)
  PASS layers: build/kalymnos_vlc_b/eco/6_final.gds matches runs/layers_b_eco.txt on 34 of 34 layers (declared none)

Revision A's base-layer and per-layer records were written from a
development build of commit 82613e6 (committed in f1b593e), revision B's
from a development build of ec4ead0 (committed in 9dd0e03).

.. list-table::
   :header-rows: 1

   * - Figure
     - Revision A, release 1.6
     - Revision A
     - Revision B, release 1.6
     - Revision B
   * - Routed standard cells, base; ECO revision
     - 37,123; 37,214
     - 36,913; 37,004
     - 33,176; 33,267
     - 33,301; 33,392
   * - Routed standard-cell area, base; ECO revision (um2)
     - 613,900; 614,726
     - 609,865; 610,691
     - 581,851; 582,676
     - 582,375; 583,201 (goal 583,205)

Metal revision 2 made again
---------------------------

The change file of releases 1.3 to 1.6 named nets of their netlist by their
synthesized names (``net8017``, ``_39554_`` ...). The mended netlist gives
those names to other nets or drops them, so the file is made again on the
new base (``flow/metal_revision2.tcl``; the old one is in ``retired/``).

``scripts/net_signatures.py`` gives every net of a netlist a signature: the
netlist is evaluated from its Liberty functions in functional mode, with
each register output, SRAM output and input port driven by a random word
keyed by its name, part of it at shared densities and part at thresholds
along each bus, so that wide ANDs and ORs and compares of ``class_value``
take both values. Matching the old change file's nets against the new
netlist found each of them again but one (lane 0's AND of bits 0 to 2,
which the new netlist does not hold), and showed that many of the matches
now run on Metal4. Each lane's reused nets were then chosen among the nets
of the needed function (copies of bits, ANDs of the low bits, ORs of the
high bits, compares), preferring nets on Metal1 to Metal3 near the spare
group. Before the run, each lane's new D function and compare were
evaluated on the signatures of the base and the ECO revision and equalled
``D | (load & class_value >= 31)``:

::

  lane0 class5 True D True
  lane1 below31 True
  lane1 D True
  lane2 class5 True D True
  lane3 class5 True D True

No copy of lane 1's OR of bits 16 to 6, lane 2's ``class_value[3]`` or lane
3's ``class_value[4]`` lies on Metal1 to Metal3 alone in this base, and the
metal stage routes a changed net again whole, so the revision declares
Metal1 to Metal4 with Via1 to Via3 and routes on Metal2 to Metal4 (design
review, row L2). Two choices failed in the stage and were changed: lane 1's
``nor0`` had no access point for its output (router message DRT-0073), so
``nor3`` is taken, and lane 3's group at band 4 gave a 221.3 um D net driven
by an inverter, over the 200 um allowed without a ``buf_4``, so the group at
band 2, 23 um from the register, is taken (row L3).

.. list-table::
   :header-rows: 1

   * - Lane
     - Spare group
     - Spares taken
     - Reused nets (function)
   * - 0
     - ``lane0_band2``
     - nand0 to nand3, nor0, mux0
     - ``class_value[4]`` copy, AND{0..3}, NOR{6..9}, NOR{9..16}, OR{5,6},
       the load net, the released D; the group's tie-high
   * - 1
     - ``lane1_band2``
     - nand0, nand1, nor3, oai0, inv0
     - ``class_value[4]`` and ``[5]`` copies, AND{0..3}, NOR{6..16}
       (Metal4), the D gate's A2 and B1 nets
   * - 2
     - ``lane2_band0``
     - nand0, nor0, oai0, mux0
     - ``class_value[3]`` (Metal4) and ``[4]``, NAND{0..2}, OR{5..16}, the
       load net, the released D; the group's tie-high
   * - 3
     - ``lane3_band2``
     - nand0, nor0, nand1, aoi0, inv0
     - ``class_value[4]`` copy (Metal4), ``[5]``, AND{0..3}, OR{6..16}, the
       load net, the released D

Both stages (base and ECO revision) changed 64 nets with 0 router and 0
antenna violations; every held net stayed as in the start (36,434 of 36,478
nets in the base). The longest new net is lane 0's D net, 149.1 um, and the
longest reused net lane 3's ``class_value[5]``, 174.8 um, in both; the
worst antenna ratio of a changed net is 40.9 against 200 (``_15690_``,
Metal3)::

  PASSED: only the 64 changed nets differ, on Metal1, Via1, Metal2, Via2, Metal3, Via3, Metal4
  PASS layers: build/kalymnos_vlc/metal/6_final.gds matches runs/layers_base.txt on 27 of 34 layers (declared Metal1,Metal2,Metal3,Metal4,Via1,Via2,Via3)
  PASS layers: build/kalymnos_vlc/eco_metal/6_final.gds matches runs/layers_eco.txt on 27 of 34 layers (declared Metal1,Metal2,Metal3,Metal4,Via1,Via2,Via3)

The metal stage's self-tests were run on the new change file: the
comparison failed a held net moved one track, a Metal5 stub on a changed net
and a moved cell, and the finish stopped on lane 0's D net with the limit
lowered to 100 um.

.. image:: pictures/r027_lane0.png
   :width: 500

Lane 0's changed nets in metal revision 2 of the base, with the spare group
``lane0_band2`` (picture written by ``flow/metal_picture.tcl`` in build 1).

Revision B's area
-----------------

With release 1.6's flow, revision B laid out from the mended RTL was 1,449
and 2,275 um2 over its goal (run r026): the growth was repair cells spread
over every unit, while the netlist had release 1.6's area. Setup is
repaired on placement and global-route estimates that read up to 0.6 and
1.04 ns worse than sign-off (run r012), so cells off the worst paths come
out larger than the extraction needs. Trials on copies of the settings in
development builds, 8 threads:

.. list-table::
   :header-rows: 1

   * - Change
     - Base area (um2)
     - Routed setup at the flow's extraction (ns)
   * - Placement setup margin -0.6 ns in place of -0.3 ns
     - 584,373
     - -0.037 (placement still inserted 515 buffers, against 540)
   * - Area recovery on the extraction alone, no bound on the driver
     - 582,292
     - -0.034
   * - The same with the hold cells' guard in the margin
     - 582,332
     - -0.125 (a NAND2 sized down driving a 0.149 pF wire)
   * - Extraction alone, drivers over 0.04 / 0.1 / 0.15 pF kept
     - 583,905 / 582,834 / 582,439
     - met / met / -0.007
   * - Extraction alone, 0.1 pF bound, setup margin only
     - 582,725
     - met
   * - Global routes to 0 ns, and the extraction with the 0.1 pF bound
     - 582,466
     - met
   * - Global routes to the stage's margin of -0.15 ns, and the extraction
       with the 0.1 pF bound (adopted, commit ec4ead0)
     - 582,375 (ECO revision 583,201)
     - met; the same with 4 threads

The adopted settings are revision B's alone (``flow/revision_b.tcl``);
revision A leaves both recoveries off, so its layouts did not change. The
ECO revision meets the goal by 4 um2.

Sign-off
--------

::

  SIGNOFF PASS kalymnos_vlc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  SIGNOFF PASS kalymnos_vlc_160: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  SIGNOFF PASS kalymnos_vlc_eco: 30 passed; not applicable: rebuilt, levels, faults, record
  SIGNOFF PASS kalymnos_vlc_eco_160: 30 passed; not applicable: rebuilt, levels, faults, record
  SIGNOFF PASS kalymnos_vlc_metal: 30 passed; not applicable: rebuilt, levels, faults, record
  SIGNOFF PASS kalymnos_vlc_metal_160: 30 passed; not applicable: rebuilt, levels, faults, record
  SIGNOFF PASS kalymnos_vlc_eco_metal: 30 passed; not applicable: rebuilt, levels, faults, record
  SIGNOFF PASS kalymnos_vlc_eco_metal_160: 30 passed; not applicable: rebuilt, levels, faults, record
  SIGNOFF PASS kalymnos_vlc_b: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  SIGNOFF PASS kalymnos_vlc_b_160: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  SIGNOFF PASS kalymnos_vlc_b_eco: 30 passed; not applicable: rebuilt, levels, faults, record
  SIGNOFF PASS kalymnos_vlc_b_eco_160: 30 passed; not applicable: rebuilt, levels, faults, record

``record`` wrote each run's figures to ``runs/signoff.csv``; its rows are
those of build 1 for revision A and of build 2 for revision B. Revision B's
``goals`` passed on all four configurations, the area goal among them.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off, slow corner unless named)
     - Revision A
     - Revision B
   * - Setup, ``func``, 137.5 / 160 MHz (ns)
     - +1.143 / +0.120
     - +1.136 / +0.114; ECO revision +1.064 / +0.041
   * - Setup, ``shift``, 137.5 / 160 MHz (ns)
     - +2.499 / +1.476
     - +2.632 / +1.610
   * - Hold, fast (ns)
     - +0.106
     - +0.080
   * - Clock-pin slew, typical (ps)
     - 123
     - 112
   * - Standard-cell power, 137.5 / 160 MHz (mW)
     - 28.884 / 33.520
     - 27.067 / 31.401 (6.3% under revision A)
   * - Static IR drop, 137.5 / 160 MHz
     - 0.101% / 0.118%
     - 0.125% / 0.145%
   * - Utilization, base; ECO revision
     - 53.41%; 53.43%
     - 52.72%; 52.74%

Own checks
----------

Excerpts of the revision checks' logs (build 1 for revision A, build 2 for
revision B), base at 137.5 MHz::

  PASS slow_1p08V_125C: insertion delay 2.309 ns (limit 2.5), skew 0.384 ns (limit 0.5) over 4730 sinks
  PASS slow_1p08V_125C: 231 port registers, mean arrival 2.160 ns, worst offset -0.083 ns (limit 0.1) at u_asm.out_entry[72]$_DFFE_PP0P_/CLK
  PASS idle power 3.756 mW is 10.4% of full load 36.169 mW (limit 15%)
  PASS cells added, moved or removed: 91 of 36913 is 0.25% (limit 5%)
  ECO CORE RESET: 4492 sinks, at most 17 stages after the test-mode multiplexer

  PASS slow_1p08V_125C: insertion delay 2.376 ns (limit 2.5), skew 0.434 ns (limit 0.5) over 4740 sinks
  PASS slow_1p08V_125C: 231 port registers, mean arrival 2.105 ns, worst offset -0.054 ns (limit 0.1) at u_asm.out_entry[81]$_DFFE_PP0P_/CLK (m_axis_tready)
  PASS idle power 3.695 mW is 10.9% of full load 33.826 mW (limit 15%)
  PASS cells added, moved or removed: 91 of 33301 is 0.27% (limit 5%)
  ECO CORE RESET: 4492 sinks, at most 7 stages after the test-mode multiplexer
  PASS function count 8403 within the limit 9538
  FAIL function count 12358 exceeds the limit 9538
  selftest: revision B's count check failed revision A's build as it should

Revision B's full-load power is 6.5% under revision A's. The port-slack
report of the ECO revisions at 160 MHz (kit Liberty on sign-off's
parasitics), slow corner, revision A and then revision B::

  stream outputs       slow_1p08V_125C  setup +0.605 ns  u_asm.out_keep[6]$_DFFE_PP0P_/Q to m_axis_tkeep[6]
  m_axis_tready        slow_1p08V_125C  setup +0.313 ns  m_axis_tready to u_asm.out_entry[32]$_DFFE_PP0P_/D
  coefficient inputs   slow_1p08V_125C  setup +0.853 ns  coef_data[6] to u_dist.input_data[6]$_DFF_PP0_/D

  stream outputs       slow_1p08V_125C  setup +0.604 ns  u_asm.out_valid$_DFFE_PP0P_/Q to m_axis_tvalid
  m_axis_tready        slow_1p08V_125C  setup -0.043 ns  m_axis_tready to u_asm.out_keep[0]$_DFFE_PP0P_/D
  coefficient inputs   slow_1p08V_125C  setup +1.003 ns  coef_data[24] to u_dist.input_data[24]$_DFF_PP0_/D

Revision B's ``m_axis_tready`` path reads -0.043 ns in this report, where
sign-off passes the configuration with +0.041 ns of setup on the same path;
release 1.6's revision B read +0.137 ns there. The report was run again on
revision B's ECO revision at 160 MHz in a checkout of adc748b: with the SDC
that sign-off wrote out (its ``effective.sdc``) in place of the grade's ECO
constraints it read -0.044 ns, and with the layout flow's copy of the
standard-cell Liberty (revision 0.1.3, which sign-off reads) in place of the
kit's (revision 0.1.4) +0.041 ns, sign-off's figure. The difference is the
Liberty revision. The hand-off timing models are written from the kit's
Liberty, so the item stays open.

Global-route overflow (pending): revision A 2 tracks on 2 gcell edges at
the routing stage's last global route, 2 on 2 and 3 on 3 routed again from
the base's and the ECO revision's final placement; revision B 15 on 10, 17
on 12 and 18 on 12, at the west mouths of the bank channels as before.
Detailed routing has no violation in any layout.

Release bars
------------

``signoff run --release`` ran on all twelve configurations after the make
runs, revision A's from build 1 and revision B's from build 2, in checkouts
of commit adc748b (the merged ``runs/signoff.csv``), two threads each and
six at a time (15:34 to 16:38 UTC)::

  kalymnos_vlc rc=0 SIGNOFF PASS kalymnos_vlc: 30 passed; not applicable: frozen, rebuilt, levels, faults
  kalymnos_vlc_eco rc=0 SIGNOFF PASS kalymnos_vlc_eco: 31 passed; not applicable: rebuilt, levels, faults
  kalymnos_vlc_metal rc=0 SIGNOFF PASS kalymnos_vlc_metal: 31 passed; not applicable: rebuilt, levels, faults
  kalymnos_vlc_b rc=0 SIGNOFF PASS kalymnos_vlc_b: 30 passed; not applicable: frozen, rebuilt, levels, faults
  kalymnos_vlc_b_eco rc=0 SIGNOFF PASS kalymnos_vlc_b_eco: 31 passed; not applicable: rebuilt, levels, faults

and the same on the other seven. ``record`` compared each run's figures
with ``runs/signoff.csv`` and passed (for example 26 of 26 on
``kalymnos_vlc_metal``, 27 of 27 on ``kalymnos_vlc_b_eco``), so the rows
merged from the two builds are those of the layouts signed off.

What was not run
----------------

- No single ``make signoff`` ran to its end on one commit: build 1 was
  stopped at 08:05 and its revision checks were run by their own target;
  build 2 did not run revision A's sign-off or revision checks, and its
  revision A layouts were compared with the records only.
- Whether the area recovery took the drop from release 1.6's +0.137 ns on
  revision B's ``m_axis_tready`` (both on the kit's Liberty) was not
  isolated.
