r018: diagnosis of the cells added to revision A's base
=======================================================

Revision B (design plan, section Revision B) starts from a
diagnosis of revision A's base. This run is that diagnosis. It reads the
base of the release 1.4 clean build of commit 4cdfd49, whose layout is equal
on every layer to release 1.3's per-layer records, so every figure below is
also release 1.3's. The report comes from ``make diagnosis``
(``scripts/diagnosis.mk``), run on that build's folder::

  make diagnosis DIAG_BUILD=BUILD/kalymnos_vlc DIAG_VCD_DIR=BUILD/power

where ``BUILD`` is the clean build's folder. The report takes the synthesis
netlist, every stage DEF from global placement to the final layout, the
final netlist and the stage logs. Its timing part reads the final DEF with
the flow's own extraction, scaled to the slow and fast corners as the stages
read it, under the flow's constraints (``constraints/160/kalymnos_vlc.sdc``).
Its power part takes the typical corner with ``constraints/func.sdc`` and the
load and idle windows of the locked bench's workload, as the idle power check
does. It ran in 1 min 21 s on four cores. A second run with sign-off's
parasitics is compared at the end.

The count
---------

The count takes every buffer, inverter and delay cell of the final layout
that synthesis did not place, the scan-enable tree and the port buffers
included, with the clock network and the spare groups apart (design review,
section Area and power recovery, row R3). The clock network is found from
the clock ports through buffers and gate clock pins; it holds 930 buffers
and 17 gates, each named as a tree cell.
A cell's stage is the first stage DEF that holds it, and its cause comes
from its name prefix, its master and the stage log::

  ADDED CELLS 9679

.. list-table::
   :header-rows: 1

   * - Stage
     - Fan-out or gain
     - Slew, capacitance, wire length
     - Setup
     - Hold
     - Designed tree, port buffers
     - Total
   * - Global placement (timing-driven, with its own repair)
     - 3,725
     - 
     - 
     - 155
     - 
     - 3,880
   * - Placement repair (``repair_design -buffer_gain 4``)
     - 395
     - 315
     - 
     - 16
     - 
     - 726
   * - Placement setup repair
     - 
     - 
     - 293
     - 9
     - 
     - 302
   * - Scan-enable tree
     - 
     - 
     - 
     - 
     - 646
     - 646
   * - Port buffers
     - 
     - 
     - 
     - 
     - 309
     - 309
   * - Clock tree stage, repair and hold
     - 41
     - 3
     - 387
     - 1,257
     - 
     - 1,688
   * - Repair on global routes
     - 909
     - 
     - 92
     - 368
     - 
     - 1,369
   * - Repair after routing
     - 
     - 
     - 
     - 759
     - 
     - 759
   * - Total
     - 5,070
     - 318
     - 772
     - 2,564
     - 955
     - 9,679

The plan's figure of about 12,500 does not hold. Run r015's row of 8,968
"buffers and inverters of repair" took every buffer and inverter of the
final layout outside its other rows, so it also held the 2,765 that
synthesis placed (2,746 of them inverters of the logic) and the 42 buffers
that the APB gate's tree is built from (``clkbuf*``), which belong to the
clock network. Counted as the review defines it, release 1.3's count is
9,679, and revision B's target of at most half of it is 4,839 cells.

The flow also removed 2,298 buffers and inverters of synthesis, 2,248 of them
in timing-driven global placement, so the net growth against synthesis is
7,381. Another 1,671 cells were added and removed again before the final
layout; they are not counted. 171 hold cells were inserted as buffers for
fan-out or slew and made delay cells by a later hold repair, so they count
as hold under the stage that inserted them. No cell was left unclassified.

The added cells take 81,365 um2, 13.3% of the 613,900 um2 of standard cells:
37,482 um2 for fan-out or gain, 27,684 um2 for hold, 6,136 um2 for setup,
4,824 um2 for the scan-enable tree, 2,244 um2 for the port buffers and
2,994 um2 for slew, capacitance and wire length.

Causes
------

The largest single source is timing-driven global placement. Its log
reports ``repair_design delta area: 37746.779 um^2 (+8.36%)``. It removed
2,248 buffers and inverters of synthesis and inserted 5,360 of its own, of
which 3,880 are still placed. Gain buffering at placement and the repair on global routes add
another 1,304 fan-out cells. The route stage's first repair inserted 910
buffers in 910 nets without a slew, capacitance or fan-out violation in its
log, so those 909 cells are classed by their ``fanout*`` name alone.

Setup repair added 772 cells, 244 of them toward ``u_asm.out_entry[*]/D``.
Hold repair added 2,564, of which 1,703 end at SRAM data inputs.

Two nets carry more than a quarter of all added cells between them::

  _01311_ (_22636_/X, mux2), core reset  1,429  fan-out or gain 1270, slew 153, capacitance 3, setup 3
  scan_en (port), scan_en                1,291  designed tree 646, fan-out or gain 380, setup 263, ...
  u_lane[3].u_lane.u_packer.full            43  fan-out or gain 40, setup 3

No other net has more than 43; 2,545 original nets carry added cells. By
region, 3,852 cells (40%) stand in the center strip and 4,964 in the bank
and ring channels, the lane 1 and lane 2 bank channels holding 925 and 948.
The cells divide evenly over the four lanes (1,434 to 1,675 each), with 1,201
driving the assembler and 564 the distributor.

Hold cells by path class
------------------------

Each hold cell takes the class of its worst hold path at the fast corner.
The skew is the capturing clock pin's arrival less the launching one's at
the fast corner, taken once an endpoint.

.. list-table::
   :header-rows: 1

   * - Path class
     - Cells
     - Endpoints
     - Skew, mean (range), ns
   * - SRAM inputs
     - 1,940
     - 804
     - -0.077 (-0.102 to -0.029)
   * - Scan hops (``SCD``)
     - 397
     - 282
     - +0.006 (-0.052 to +0.091)
   * - Port inputs
     - 94
     - 68
     - +0.033 (+0.025 to +0.054)
   * - Port outputs (``size_bytes``, ``size_valid``)
     - 133
     - 64
     - +0.027 (+0.011 to +0.040)
   * - Crossings, other
     - 0
     - 0
     - 

The SRAMs' clock leads their registers at every SRAM input, so their delay
cells pay for the macros' hold time and not for skew. They average 2.41
cells on each of 804 pins, of 1,016 SRAM input pins that logic drives. No
hold cell sits on a crossing, because the flow's constraints check no hold
between ``clk`` and ``pclk``.

Control networks
----------------

Stages are buffers and inverters from the network's root to a sink; the
arrivals are at the slow corner.

.. list-table::
   :header-rows: 1

   * - Network
     - Sinks
     - Buffers and inverters
     - Most stages to a sink
     - Latest sink, after the root (ns)
   * - Core reset after the test-mode multiplexer
     - 4,492
     - 1,430
     - 31
     - 4.452
   * - ``test_mode``
     - 25
     - 9
     - 6
     - 2.114
   * - ``scan_en``
     - 4,734
     - 1,291
     - 19
     - 3.746
   * - ``m_axis_tready``
     - 3
     - 5
     - 4
     - 0.604

No net of these carries more than 8 loads, but the core reset's 1,430
buffers hold sinks from 5 to 31 stages deep. The lane clock gates are
reached through logic, and each is timed by its worst path through the
root, which starts at ``rst_n``::

  lane  clock gate pin                                         arrival ns  after root  stages
  0     u_lane[0].u_lane.u_clock_gate.u_cell/GATE                   3.737       3.224      20
  1     u_lane[1].u_lane.u_clock_gate.u_cell/GATE                   4.493       3.981      29
  2     u_lane[2].u_lane.u_clock_gate.u_cell/GATE                   4.082       3.569      14
  3     u_lane[3].u_lane.u_clock_gate.u_cell/GATE                   3.804       3.291      13

Lane 1's 29 stages and 4.493 ns are run r017's figures. The distributor's
write gates are reached in 10 to 12 stages. ``test_mode`` reaches the lane
gates' ``GATE`` pins through the same multiplexer and chain (31 stages to
lane 1), and their ``SCE`` pins in 4 to 6 stages. ``scan_en`` and
``m_axis_tready`` reach no lane gate. ``m_axis_tready`` reaches the output
entries' load enable through ``remap8384``, an AND-OR gate that setup repair
rebuilt, whose net carries 34 added cells.

Power by class
--------------

.. list-table::
   :header-rows: 1

   * - Class
     - Full load (mW)
     - Idle (mW)
   * - Registers
     - 20.211
     - 1.167
   * - Logic
     - 0.862
     - 0.002
   * - Added buffers
     - 0.692
     - 0.001
   * - Hold cells
     - 0.155
     - 0.001
   * - Clock tree
     - 12.786
     - 2.402
   * - Spare cells and ties
     - 0.596
     - 0.143
   * - Standard cells
     - 35.302
     - 3.716
   * - SRAMs (apart)
     - 32.949
     - 0.344

The standard-cell totals are those of the idle power check (10.5%). The
added buffers and hold cells draw 0.847 mW at full load, 2.4% of the
standard cells. An added cell's input capacitance is charged by its driver
and counts in the driver's class, so removing cells saves somewhat more than
that, but the report does not measure it. The plan's cut of at least 3% at
full load cannot come from the added cells alone.

Revision B's cell budget
------------------------

The report groups every added cell into one class of the budget. Row R2 of
the same review keeps about one delay cell on each SRAM input pin that logic
drives. A tree of 8 loads a buffer needs 644 buffers for the core reset's
4,492 sinks and 678 for the 4,734 scan enables.

.. list-table::
   :header-rows: 1

   * - Class
     - Release 1.3 (this run)
     - Revision B budget
   * - Hold, SRAM inputs
     - 1,940
     - 1,000
   * - Hold, scan hops
     - 397
     - 100
   * - Hold, port inputs and outputs
     - 227
     - 227
   * - Core reset tree
     - 1,429
     - 650
   * - ``scan_en`` tree
     - 1,291
     - 700
   * - ``test_mode`` and ``m_axis_tready`` trees
     - 13
     - 20
   * - Port buffers
     - 307
     - 307
   * - Other repair (fan-out or gain 3,414, setup 502, slew 122,
       wire length 33, capacitance 4)
     - 4,075
     - 1,835
   * - Total
     - 9,679
     - 4,839

Other repair must fall by 55%; 2,896 of its cells come from timing-driven
global placement. The scan-hop budget rests on the chains being ordered by
leaf branch, and the port paths keep their cells.

Checks and what was not run
---------------------------

``make diagnosis-check DIAG_COUNT_LIMIT=4839`` fails on this build as it
should, and ``make diagnosis-selftest`` passed::

  FAIL added cells 9679 exceed the limit 4839
  FAIL added cells 9679 exceed the limit 1000
  diagnosis: .../selftest/no_count.rpt holds 0 lines ADDED CELLS with a count, one expected
  selftest: the check failed both bad inputs as it should

- The same report with sign-off's parasitics (``DIAG_SPEF`` set to its
  folder) gives the same count. It puts 14 of the hold cells that this run
  puts at SRAM inputs in scan hops (1,926 and 411), lane 1's gate at
  4.561 ns and the standard-cell power at 35.145 mW.
- Placement repair and placement setup repair have no DEF between them and
  are told apart by prefix; their counts agree with the log (858 and 328
  inserted, 726 and 302 still placed).
- The cause of a global placement cell rests on the stage log, since those
  cells are named as rebuffering names its own.
- One setup cell (``rebuffer7947``) reaches no endpoint with a slack.
- The timing parts run in OpenROAD, not in sign-off's timer. Hold classes
  come from the flow's constraints, so scan hops and crossings were not
  looked at under ``shift.sdc``.
- The same script on revision B, and the check of B's count, are in run
  r019.
