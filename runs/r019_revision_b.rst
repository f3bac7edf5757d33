r019: revision B, the released netlist laid out again
=====================================================

Revision B lays out release 1.3's synthesized netlist a second time, with
its own settings read over the common ones (design plan, section Revision
B), beside the released layouts of revision A. This run is revision B at
commit b3c89fd: ``make REV=b layout eco`` from an empty folder, ``make
REV=b diagnosis`` with the locked bench's workload on its routed netlist,
and the sign-off command on its four configurations. It is a development
run, not the clean build of a release. Revision A was rebuilt at commit
528e6a2, equal to its per-layer records on all 34 layers of the base and
the ECO revision; the later commit changes only revision B's settings file,
which revision A does not read.

.. image:: pictures/r019_b.png
   :width: 600

The floorplan, macros, pins and strips are revision A's. Revision B's
added cells are fewer and its core reset and ``scan_en`` stand as designed
trees; the picture shows no difference at this scale.

What changed, and why
---------------------

Run r018 put 3,880 of revision A's 9,679 added cells on timed global
placement's own repair, 1,369 on the repair on global routes, 1,429 on the
core reset's chain and 2,564 on hold. Revision B:

- leaves the netlist alone in timed global placement, with ``scan_en``
  untimed until its tree stands (it read about 85 ns late unbuffered);
- repairs after placement against Liberty's limits with 5% in hand (run
  r012's correlation), in place of ``-buffer_gain 4``;
- builds designed trees for ``scan_en``, ``test_mode`` and the four reset
  nets before any repair and keeps them, and the nets from their source to
  their root, out of every repair;
- orders the scan chains after the clock tree by leaf branch;
- stops setup repair short of zero on estimates, with no repair behind the
  clock tree and none of slew on global routes;
- repairs hold with the largest delay cell only, and after routing with a
  margin of 0.03 ns (run r012);
- gives the clock tree's leaf buffers about twice the load a size,
  balances its branches with sizes up to ``buf_8``, sizes a leaf buffer up
  again where the balance left it over the slew limit, and lets the SRAMs
  lead their registers by 0.15 ns instead of 0.2;
- repairs wires longer than 1,100 um after placement (design plan, section
  Revision B).

The count by stage and cause
----------------------------

``make REV=b diagnosis``::

  ADDED CELLS 4705

.. list-table::
   :header-rows: 1

   * - Stage
     - Revision A (r018)
     - Revision B
   * - Timed global placement
     - 3,880
     - 0
   * - Placement repair
     - 726
     - 1,209
   * - Placement setup repair
     - 302
     - 511
   * - Designed trees (scan-enable tree in A)
     - 646
     - 1,365
   * - Port buffers
     - 309
     - 304
   * - Clock-tree stage repair and hold
     - 1,688
     - 1,002
   * - Repair on global routes
     - 1,369
     - 287
   * - Repair after routing
     - 759
     - 27
   * - Total (target at most 4,839)
     - 9,679
     - 4,705

.. list-table::
   :header-rows: 1

   * - Cause
     - Revision A (r018)
     - Revision B
   * - Fan-out or gain
     - 5,070
     - 774
   * - Slew, capacitance, wire length
     - 318
     - 423
   * - Setup
     - 772
     - 505
   * - Hold
     - 2,564
     - 1,290
   * - Designed trees
     - 646
     - 1,365
   * - Port buffers
     - 309
     - 304
   * - Not classified
     - 0
     - 44

In revision A the core reset's 1,429 cells count under fan-out or gain; in
revision B its 642 count as a designed tree. Hold by class: 1,147 cells on
668 SRAM inputs (1.72 a pin, against 2.41 in A), 8 on scan hops (397 in
A), 68 on port inputs, 62 on port outputs and 5 others. 44 buffers of the
placement's setup repair reach no endpoint that the report can class. Revision B's own
check of the count passes, and the same check fails revision A's build::

  make REV=b revision-b-count      PASS added cells 4705 within the limit 4839
  make revision-b-count-selftest   FAIL added cells 9679 exceed the limit 4839

Cells, area and power
---------------------

Standard-cell area by class, from the diagnosis (um2), and power at the
typical corner with the workload's windows (mW, 137.5 MHz):

.. list-table::
   :header-rows: 1

   * - Class
     - Area A
     - Area B
     - Full load A
     - Full load B
     - Idle A
     - Idle B
   * - Registers
     - 301,029
     - 300,866
     - 20.211
     - 20.196
     - 1.167
     - 1.169
   * - Logic
     - 176,169
     - 190,343
     - 0.862
     - 1.224
     - 0.002
     - 0.002
   * - Added buffers
     - 53,681
     - 27,967
     - 0.692
     - 0.347
     - 0.001
     - 0.000
   * - Hold cells
     - 27,684
     - 20,699
     - 0.155
     - 0.132
     - 0.001
     - 0.001
   * - Clock tree
     - 23,164
     - 20,292
     - 12.786
     - 11.704
     - 2.402
     - 2.352
   * - Spare cells and ties
     - 32,173
     - 32,162
     - 0.596
     - 0.588
     - 0.143
     - 0.141
   * - Standard cells
     - 613,900
     - 592,329
     - 35.302
     - 34.191
     - 3.716
     - 3.665

Revision B has 34,178 cells against 37,123 and 592,329 um2 against 613,900
(3.5% less), short of the goal of 583,205 by 9,124 um2. Its logic is 14,174
um2 larger than revision A's, because revision A's timed placement took out
2,248 buffers and inverters of synthesis and sized the logic down, and
revision B keeps them. At full load it draws 34.191 mW, 3.1% less than
revision A; its added buffers and hold cells draw 0.368 mW less and its
clock tree 1.082 mW less, its logic 0.362 mW more. Idle is 10.7% of full
load.

Attempts
--------

Each attempt is a full layout from the same netlist, in a folder of its
own, on settings read over revision B's. Area and cells are the final
layout's, the count is ``make diagnosis``'s, power is the idle power check's
full load at 137.5 MHz.

.. list-table::
   :header-rows: 1

   * - Settings
     - Area (um2)
     - Count
     - Signal wire (m)
     - Full load (mW)
   * - Revision A
     - 613,900
     - 9,679
     - 2.592
     - 35.302
   * - No timed placement repair or gain buffering, designed trees, scan
       order, margins (first revision B)
     - 595,335
     - 5,795
     - 2.753
     - 35.901
   * - The same, no slew repair on global routes
     - 593,808
     - 5,458
     - 2.756
     - 36.184
   * - The same, synthesis's buffers removed before placement
     - 591,090
     - 6,619
     - 2.610
     - 
   * - Global placement keeping its second repair pass only
     - 594,544
     - 6,512
     - 2.597
     - 
   * - Hold with the largest delay cell only, setup repair behind the tree
       by removal and sizing
     - 594,829
     - 4,913
     - 2.757
     - 36.408
   * - The same, lighter clock-tree leaves
     - 591,846
     - 4,836
     - 2.746
     - 36.080
   * - The same, synthesis's buffers removed
     - 592,668
     - 5,992
     - 2.606
     - 35.928
   * - The same, area recovery on global routes
     - 591,979
     - 
     - 2.746
     - 
   * - Lighter leaves, the nets ahead of the trees kept, no setup repair
       behind the tree
     - 595,043
     - 4,660
     - 2.789
     - 36.010
   * - The same, wires of at most 1,100 um
     - 594,815
     - 4,660
     - 2.771
     - 
   * - The same, branches balanced with ``buf_4`` and ``buf_8`` only
     - 591,924
     - 4,708
     - 2.770
     - 34.344
   * - The same, branches balanced with ``buf_2`` to ``buf_8``
     - 591,542
     - 4,729
     - 2.773
     - 33.900
   * - The same, leaf buffers over the slew limit sized up after the
       balance (commit 528e6a2)
     - 591,282
     - 4,667
     - 2.773
     - 34.155
   * - The same, SRAMs leading by 0.15 ns (this run)
     - 592,329
     - 4,705
     - 2.773
     - 34.191

Removing synthesis's buffers shortens the wires by 5%, as revision A's timed
placement does, but each buffer that repair then puts back counts as added,
so the count rises by about 1,200, and power falls by only 0.15 mW. Area
recovery (``repair_timing -recover_power``) found nothing to give: setup
repair already sizes down. One delay cell in front of each SRAM input at the
clock-tree stage (three attempts, one to three cells a pin) left the later
repairs adding as many small cells as before and raised the area by 1,000 to
3,000 um2. The clock tree's balance, which sped slow branches up with
``buf_16``, held 2 mW of the full load. Balanced with ``buf_2`` to ``buf_8``
alone, three leaves of a write gate's tree read 157 ps at typical in
sign-off, over its 150 ps, so the leaf buffers that the balance leaves over
the slew limit are sized up again, for 0.255 mW.

Sign-off and own checks
-----------------------

The sign-off command ran on the four configurations of this build, without
``--record`` (a development run). Each passed every check but ``goals``,
which is open under the area row of the list of open items, and
``record``, which fails without a recorded row::

  kalymnos_vlc_b          28 passed; failed: record; open: goals
  kalymnos_vlc_b_160      28 passed; failed: record; open: goals
  kalymnos_vlc_b_eco      29 passed; failed: record; open: goals
  kalymnos_vlc_b_eco_160  29 passed; failed: record; open: goals

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - Revision A (release 1.4)
     - Revision B
   * - Setup, ``func``, slow, 137.5 / 160 MHz (ns)
     - +1.166 / +0.144
     - +1.130 / +0.108
   * - Setup, ``shift``, slow, 137.5 / 160 MHz (ns)
     - +2.526 / +1.504
     - +3.544 / +2.521
   * - Recovery, ``shift``, slow, 137.5 / 160 MHz (ns)
     - +2.136 / +1.113
     - +2.741 / +1.718
   * - Hold, fast (ns)
     - +0.107
     - +0.088
   * - Standard-cell power, 137.5 / 160 MHz (mW)
     - 28.203 / 32.729
     - 27.337 / 31.717
   * - Clock-pin slew at typical (ps)
     - 109
     - 136
   * - IR drop, 137.5 / 160 MHz
     - 0.103% / 0.120%
     - 0.100% / 0.117%
   * - ECO's share of the base's cells
     - 0.25%
     - 0.27%

Sign-off's power, with its own reading of the workload, puts revision B
3.1% under revision A at both grades. The worst paths are those of revision
A's kind. In ``func`` at both grades the read data of lane 3's first ring
SRAM into the assembler's capture register (``u_asm.capture_data[192]``)
binds, 0.04 ns closer than in revision A, since the SRAMs lead by 0.15 ns
instead of 0.2; in ``shift`` it is ``rst_n`` through the reset tree to a
size-report register's reset (recovery), 0.61 ns better than revision A's
recovery and 0.22 ns better than revision A's worst shift setup, whose
chain led through lane 1's clock gate. (This table gave revision B's shift
recovery on the setup row until release 1.5's clean run, whose report
lists the two apart; the figures are those of this run.) Hold binds at a distributor write register
into a bank SRAM's data input.

The scan shift simulation passed through all eight chains (592 and 591
flops), and the four-state run of the netlist passed. The own checks of
the base passed at both grades on sign-off's parasitics: insertion 2.405
ns and skew 0.452 ns at the slow corner over all 4,732 sinks, the port
registers within 0.081 ns of their mean, the outline and utilization
(52.97%), TopMetal2, the power sources, the scan hops, and idle power at
10.7% (137.5 MHz) and 10.6% (160 MHz). On the ECO revision the same checks
passed, and the ECO changes 0.27% of the cells with every moved pin on the
east half of the north edge. Its moved ports keep positive setup at 160
MHz: the stream outputs +0.522 ns, ``m_axis_tready`` +0.117 ns and the
coefficient inputs +0.643 ns (+1.545, +1.139 and +1.666 ns at 137.5 MHz).
``make REV=b revision-b-count`` passed at 4,705
and its self-test failed revision A's build. The per-layer records of this
build are ``runs/layers_b_base.txt`` and ``runs/layers_b_eco.txt`` (33
layers each).

What failed or went unchecked
-----------------------------

- The area goal: 592,329 um2 against 583,205, open.
- Global routing ends 19 tracks over on 14 edges (13 gcells), at revision
  A's west spot and along the east strip's edge, where revision A has 6 on
  6. No attempt was made on it in this run; run r020 made ten, and none
  reached 0.
- The plan's one tie-low and one tie-high a spare group is not built
  (design review, row R9).
- The views of the base and the ECO revision were written from this build
  and passed the view, pin and spare checks (``make REV=b base-views
  eco-views``); they are not handed off until the clean build of all twelve
  configurations, which was not made.
- Earlier rounds of sign-off on this work: at commit ea02efe it was run
  while make rebuilt revision B's layout under it and was stopped; at
  77c6e5d it failed the clock-pin slew at typical (157 ps on three pins of a
  write gate's tree); at 528e6a2 it passed as here, but the own clock tree
  check read a skew of 0.500 ns at the slow corner between lane 0's first
  bank SRAM clock and a distributor write register, which the smaller SRAM
  lead of this commit mends (0.452 ns).
