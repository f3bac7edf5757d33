r023: revision B's own netlist, hold repair by delay per area, and the overflow's cause
=======================================================================================

Release 1.5's revision B (run r019) missed the locked area goal of
583,205 um2 by 9,124 um2, and its global routing ended 19 tracks over on
14 edges. Run r022 placed the logic gap of 14,174 um2 against revision A in
synthesis's buffers and inverters, which revision B kept and revision A's
timed placement removed, and found that no SRAM leads its registers by more
than 0.093 ns at the fast corner. This run makes revision B's changes from
those findings and records every attempt. The layouts are development
builds in folders of their own (``make REV=b BUILD=... NETLIST=...
LAYOUT_SETTINGS=... final``, four threads, three to four minutes each).
The flow is deterministic: a layout built again with the same inputs, and
with eight threads in place of four, was equal in area and cell count. The
sign-off of the layout this run adopts is in run r024.

.. image:: pictures/r023_b.png
   :width: 600

Revision B's base at commit faa9635 (``make REV=b picture-final``).

Revision B's netlist
--------------------

Revision B now synthesizes the released RTL itself (``make REV=b synth``;
the options stand in ``tools/synth.mk``). Standard-cell area of the
netlist, before the scan swap:

.. list-table::
   :header-rows: 1

   * - Netlist
     - Cells
     - Standard cells (um2)
     - Buffers / inverters
   * - Revision A (release 1.3 on)
     - 26,104
     - 426,754
     - 2,120 / 2,943
   * - Fan-out trees not built of buffers for placement to remove
     - 25,776
     - 418,150
     - 8 / 4,727
   * - The same at high effort
     - 25,229
     - 415,323
     -
   * - The same at the highest effort (adopted)
     - 24,937
     - 414,551
     - 0 / 3,766
   * - Highest effort for area
     - 25,043
     - 414,824
     -
   * - Highest effort at 137.5 MHz
     - 24,641
     - 412,423
     -
   * - Highest effort, fan-out limit 7
     - 25,269
     - 417,306
     -
   * - Highest effort, the crossing reset synchronizers' outputs kept
     - 24,855
     - 414,122
     -

The netlist is proved equivalent to the RTL (``make REV=b equivalence``,
exit 0, 16 macros compared at their pins). Synthesis still builds
fan-out trees, of inverters, where timing asks for them; a fan-out limit
on the design above the library's 8 had no effect. The limit of 7 was
tried because 416 of the fan-out buffers that placement adds sit on
register outputs with 8 logic loads, which the scan chain's ninth load
puts over the library's limit of 8; its netlist is 2,755 um2 larger and
its layout 3,356 um2 larger than the adopted one's, so it was not kept.
The 137.5 MHz netlist was not kept: the layout is built and signed off at
the 160 MHz grade too, and its two layouts came out 950 to 1,430 um2
larger after the repairs than the same settings on the adopted netlist.

Hold at the SRAM inputs
-----------------------

At an SRAM data pin of lane 1 (``u_lane[1]...g_bank[0]`` ``A_DIN[5]``)
the routed layout read +0.243 ns of hold at the fast corner with two
``dlygate4sd3_1``; each gives 0.24 ns there, so one alone would have left
+0.002 ns against the margin. The clock-tree stage read 0.045 ns less hold
there than the extraction after routing. Hold repair now goes to zero with
the largest delay cell and then to the margin with ``buf_1``, ``buf_2``
and ``dlygate4sd1_1``, which give 0.06 to 0.12 ns for half its area
(``repair_hold`` in ``flow/settings.tcl``). Revision B's margin is
0.07 ns at the clock-tree and routing stages and 0.02 ns on the
extraction, against the 0.05 ns target at sign-off and the 0.03 to 0.05 ns
by which the flow's extraction reads hold below sign-off (run r012).

After routing, 764 of the 977 largest delay cells of that layout still
read 0.2 to 0.3 ns of hold slack: a pin that needed a little hold got one
whole cell in the first step. The routed repair now tries each largest
delay cell with more than 0.1 ns to spare as ``buf_1`` and then as
``dlygate4sd1_1``, and keeps the first that leaves its paths the margin
and a guard of 0.05 ns at both corners, their setup positive and the
design's worst hold where it stood. Without the guard the step took 468
cells smaller and the extraction after routing read -0.004 ns, since the
changed cells' wires are estimated until they are routed again; with it,
265 cells (78 to ``buf_1``, 187 to ``dlygate4sd1_1``) and +0.038 ns.

Attempts
--------

Each row is a full layout of revision B. Area is the final layout's
standard cells; setup is at the slow corner under the 160 MHz constraints
and hold at the fast corner, both on the flow's extraction; overflow is
the routing stage's last global route.

.. list-table::
   :header-rows: 1

   * - Netlist and settings
     - Area (um2)
     - Setup / hold (ns)
     - Overflow (tracks / edges)
   * - Release 1.5 (run r019)
     - 592,329
     - +0.031 / +0.042
     - 19 / 14
   * - No buffer trees from synthesis
     - 589,558
     - +0.046 / +0.041
     - 17 / 15
   * - The same, hold margin 0.06 ns
     - 588,883
     - +0.013 / +0.054
     - 20 / 18
   * - The same, small cells to the last 0.05 ns of hold
     - 589,337
     - +0.016 / +0.091
     - 14 / 11
   * - High effort
     - 586,634
     - -0.016 / +0.050
     - 33 / 24
   * - Highest effort
     - 586,254
     - +0.021 / +0.089
     - 38 / 25
   * - Highest effort for area
     - 587,568
     - +0.018 / +0.089
     - 36 / 21
   * - Highest effort, hold repaired only after the second balance
     - 586,049
     - 0.000 / +0.059
     - 38 / 24
   * - Highest effort, small cells to the last 0.1 ns
     - 584,413
     - +0.024 / +0.081
     - 31 / 20
   * - The same, last 0.08 ns
     - 587,468
     - +0.019 / +0.085
     - 30 / 20
   * - The same, last 0.15 ns
     - 586,280
     - +0.010 / +0.080
     - 34 / 23
   * - Small cells to the last 0.1 ns, one SRAM clock driver a macro
     - 586,958
     - +0.012 / +0.089
     - 44 / 28
   * - The same, leads up to 0.3 ns within 0.37 ns of the latest register
     - 585,565
     - +0.049 / +0.087
     - 35 / 24
   * - The same, load enable kept out of repair
     - 587,225
     - +0.023 / +0.076
     - 41 / 27
   * - Margin 0.07 ns, all of it with small cells
     - 583,047
     - +0.014 / +0.078
     - 34 / 23
   * - The same, 0.02 ns on the extraction (adopted)
     - 582,863
     - +0.014 / +0.072
     - 34 / 23
   * - The same margins, placement setup repair to -0.6 ns
     - 584,193
     - -0.001 / +0.056
     - 28 / 15
   * - Margin 0.05 ns, all of it with small cells
     - 584,585
     - +0.016 / +0.081
     - 35 / 24
   * - Margin 0.05 ns, the last 0.1 ns with small cells
     - 587,278
     - +0.017 / +0.070
     - 35 / 23
   * - Margin 0.07 ns, load enable kept out of repair
     - 584,621
     - -0.014 / +0.084
     - 47 / 29
   * - Margin 0.07 ns, placement repair without slew margins
     - 587,153
     - -0.016 / +0.068
     - 39 / 25
   * - Margin 0.07 ns, the 137.5 MHz netlist
     - 584,474
     - +0.038 / +0.074
     - 50 / 38
   * - Margin 0.07 ns, the netlist with fan-out limit 7
     - 586,403
     - -0.039 / +0.078
     - 88 / 46
   * - Adopted settings with the tree sized at its leaves' far pins, the
       netlist with the crossing synchronizers' outputs kept
     - 586,171
     - +0.021 / +0.056
     - 22 / 17
   * - Adopted, macro edges moved onto the gcell lines away from the channels
     - 588,121
     - +0.027 / +0.081
     - 127 / 82
   * - Adopted with commit 20459f6's clock pin slew repair
     - 582,883
     - +0.014 / +0.072
     - 34 / 23
   * - The same, the largest delay cells with hold to spare made smaller
       after routing, guard 0 (commit 2048f0b's step without its guard)
     - 579,668
     - +0.014 / -0.004
     - 34 / 23
   * - The same with a guard of 0.05 ns and the design's worst hold kept
       (commit 2048f0b, this run's layout)
     - 581,836
     - +0.013 / +0.038
     - 34 / 23

Two settings a few hundredths of a nanosecond apart, or a netlist that is
equal in function and 400 um2 smaller, move the area by 1,000 to 3,000
um2, mostly in hold cells and repair buffers, because the placement and
every repair after it change. The adopted settings each rest on a
measurement above, but the 1,500 um2 spread between such neighbours is as
large as revision B's margin under the goal (1,369 um2 for the base and
543 um2 for the ECO revision).

What was not adopted
--------------------

- One SRAM clock driver a macro beside its clock pins, with the lead set
  from the room that the latest register leaves: the leads at the fast
  corner went from 0.054 to 0.082 ns with one driver a band to 0.050 to
  0.087 ns with one a macro, and to 0.069 to 0.105 ns with leads of up to
  0.3 ns at the slow corner, short of the 0.12 ns that one delay cell a
  data pin needs, and the drivers added about 500 um2 of clock tree. The SRAM line of the plan's budget is worth
  what the lead reaches at the fast corner, which is little.
- The output entries' load enable kept out of every repair: the load
  enable reaches the entries through synthesis's inverter tree (19 nets,
  6 stages from ``m_axis_tready``). Kept out of repair, its layouts came
  out 1,500 to 1,700 um2 larger than their neighbours, and one read
  -0.014 ns of setup. In the adopted layout a repair buffer stands on the
  port's net behind its port buffer; design review row S3 stays open.
- Macro edges on gcell lines, and the skid registers held between the two
  bank channels nearest the coefficient pins, for the overflow (below).
- The crossing synchronizers' outputs kept as nets in synthesis: it mends
  the path that sign-off's crossing check found (below) at the netlist,
  but its layout came out 3,300 um2 larger.
- The ECO's pin buffers at ``buf_1``: 160 um2 less, which left the ECO
  revision of the layout before the hold-cell step over the goal, for
  0.04 ns less slack at ``m_axis_tready``.
- A spare group at the middle of the crossings' ``pclk`` registers: the
  reach rule still added the same two groups there.

The patches of these attempts are kept as
``runs/r023_layout_attempts.patch`` and
``runs/r023_floorplan_attempts.patch`` (apply to commit 8b14938; the
variables they add are off by default, and the attempts set them in a
settings file read over ``flow/revision_b.tcl``). They are records of
this run and not part of the flow.

The adopted layout
------------------

Revision B at commit faa9635, by class (``make REV=b diagnosis``'s count),
against release 1.5's revision B (run r019) and revision A (run r018):

.. list-table::
   :header-rows: 1

   * - Class (um2)
     - Revision A
     - Release 1.5's B
     - Revision B
   * - Registers
     - 301,029
     - 300,866
     - 301,027
   * - Logic
     - 176,169
     - 190,343
     - 182,331
   * - Added buffers
     - 53,681
     - 27,967
     - 27,864
   * - Hold cells
     - 27,684
     - 20,699
     - 17,362
   * - Clock tree
     - 23,164
     - 20,292
     - 20,272
   * - Spare groups and ties
     - 32,173
     - 32,162
     - 32,975
   * - Standard cells
     - 613,900
     - 592,329
     - 581,836
   * - Count by cell function
     - 12,444
     - 9,538
     - 8,412

The logic is 8,012 um2 smaller than release 1.5's. It holds 3,760 of
synthesis's inverters (21,236 um2) and no buffer. The spare groups are
73, against 71 in release 1.5: the reach rule added eight groups to the
planned 65 here and six there, three of them for ``pclk`` registers of the
crossings and the APB reset synchronizer (two in release 1.5). The ECO
revision adds its 91 pin buffers (826 um2) for 582,662 um2, 543 under the
goal; it moves the stream ports with +0.165 ns (outputs) and +0.146 ns
(``m_axis_tready``) of setup at the slow corner on the flow's extraction.
The core reset reaches its 4,492 sinks within 7 stages of the test-mode
multiplexer in the base and in the ECO revision (``make REV=b
eco-networks``).

Faults found on the way
-----------------------

- Sign-off's clocks check read 160 ps at typical at two clock pins of a
  lane 0 register pair (``bank_free``) on an earlier build, over the 150 ps
  limit. Their leaf buffer, already the largest, drives them over 400 um to
  where placement put the registers, beside the distributor; the tree's
  sizing reads the leaf's output (0.134 ns), not its far pins (0.175 ns at
  the slow corner). The routed repair now sizes such a leaf up, or, at the
  largest size, gives it a twin on its own input net beside the far pins
  (one leaf sized up and one twinned here, 20 um2; largest clock pin slew
  0.153 ns at the slow corner on the flow's extraction). A second buffer
  behind the leaf instead put those pins 0.18 ns late and the skew at
  0.495 ns. The twin on the leaf's input net gave that net's driver 9
  loads, over the fan-out limit, which sign-off found in the clean run
  (run r024, review row S10); commit e4365ec hangs the twin on the
  nearest net above with room, through one buffer a level climbed (two
  ``buf_4`` here, 15 um2).
- Sign-off's crossing check found ``presetn`` reaching the enables of the
  crossings' copy and snapshot clock gates in func mode. The netlist at the
  highest effort merges the reset synchronizers' test-mode bypass (the
  synchronizer's output multiplexer) into the enable logic, so
  ``presetn`` passes an ``or2`` that the case analysis of ``test_mode``
  does not cut. With ``test_mode`` low the enable does not depend on
  ``presetn``: the RTL's enable reads the synchronizer's output, and the
  netlist is proved equivalent to the RTL. When the ``or2``'s other input
  is 1 its output holds; when it is 0 the gate behind it is held by its
  other inputs; so one change of ``presetn`` cannot move the enable.
  Revision B's four configurations list the path as scheme ``other``,
  which sign-off prints as not verified (design review, row S7).
- The count check's self-test, a make of revision A inside one of
  revision B, took revision B's netlist from the environment and rebuilt
  revision A's layout from it, as review row R16 found for the settings
  file (design review, row S8). Commit c0d234e sets revision A's netlist
  outright; revision A's layout was built again and found equal to its
  records.

Global-route overflow
---------------------

The routing stage's last global route of the adopted layout ends 34
tracks over on 23 edges, reported in 23 entries: 20 at the west mouths of
the lane 1 and lane 2 bank channels (x 108 to 130 um, y 749 to 778 um and
y 1008 to 1066 um) and 3 at the ring channels' east mouths (x 2110 to
2131 um). Routed again from the final placement (``make REV=b
route-overflow``), the base has 24 tracks over on 17 edges and the ECO
revision 27 on 18. The nets that cross the west edges are the coefficient
inputs, the skid buffer's head and tail registers' outputs to every lane's
write registers, the clock leaves of the write gates and the skid's gate,
and the branches of the core reset's and ``scan_en``'s trees; the
coefficient pins span y 703 to 1103 um, between the two channel mouths.

The plan's cure did not remove it:

- The router's gcell is 7.2 um (15 Metal2 pitches from the die's origin)
  and it takes no other grid: a GCELLGRID in the DEF and a grid made in the
  database were both ignored. Macro edges that face the channels moved by
  less than one gcell into the channels gave 28 tracks on 20 edges, against
  17 on 15 for the same netlist and settings without the move; moved onto
  the gcell lines away from the
  channels (with the pair between lanes 1 and 2 kept 7.24 um apart) they
  gave 127 tracks on 82 edges and 135 on 91, against 31 to 38 for the same
  settings without the move. A macro edge on a gcell line leaves the gcells
  of its pins with no capacity of their own; the partly covered gcell at
  the corner (13 tracks against 22) was not the cause.
- The skid's 136 registers held in a region between the two channel
  mouths (x 40 to 120 um, y 795 to 998 um, the strip's sparse edge taken
  out) gave 451 edges and 948 tracks, all in the west strip: the
  coefficient inputs, the skid and its buses then share the same rows.

The overflow stays open with these figures; detailed routing of every
layout has no violation.

What was not done
-----------------

- Only the adopted layout was signed off (run r024). The attempts were
  judged on the flow's own figures, and none but the four rows with an ECO
  area had its ECO revision made.
- Power was not measured on the attempts.
- Before the hold-cell step after routing, no attempt reached revision B's
  area goal on its ECO revision.
