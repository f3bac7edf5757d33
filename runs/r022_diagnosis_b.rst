r022: diagnosis of revision A and release 1.5's revision B
==========================================================

Release 1.5's revision B misses the area goal by 9,124 um2 and ends its
global route 19 tracks over capacity (runs r019 and r021). Before revision
B is changed again (design plan, section Revision B), we extended the
diagnosis of run r018 with five sections and ran it on both layouts of
release 1.5's clean build of commit d49aa71. That build's revision A base is
equal to its per-layer records, and its revision B was laid out from the
same synthesis netlist. The report was run at commit 7bdafe8 on four cores::

  make diagnosis DIAG_BUILD=BUILD/kalymnos_vlc DIAG_VCD_DIR=BUILD/power \
    DIAG_OUT=OUT/a DIAG_CPUS=11-14 DIAG_THREADS=2
  make REV=b diagnosis DIAG_BUILD=BUILD/kalymnos_vlc_b \
    DIAG_VCD_DIR=BUILD/kalymnos_vlc_b/power DIAG_OUT=OUT/b DIAG_CPUS=11-14 DIAG_THREADS=2

where ``BUILD`` is the clean build's folder and ``OUT`` a folder of our own.
The synthesis netlist of revision B is taken from the revision A folder
beside it, since revision B has none of its own in release 1.5. Each run
took about 1.5 minutes. Sections 1 to 5 of the report are as in run r018
and give the same figures for revision A (9,679 added cells) and for
revision B (4,705).

Logic area by cell function and drive strength
----------------------------------------------

This covers the logic class only. Registers, SRAMs, the clock tree, the
spare groups, ties and the flow's added cells are left out. A synthesis cell
that the flow resized keeps its name and stays in its split.

.. list-table::
   :header-rows: 1

   * - Logic (cells / um2)
     - Synthesis
     - A routed
     - B routed
     - B less A
   * - Synthesis's buffers and inverters
     - 5,063 / 34,695
     - 2,765 / 15,439
     - 4,833 / 30,447
     - +15,008
   * - Other logic
     - 16,264 / 159,558
     - 16,303 / 160,730
     - 16,264 / 159,896
     - -834
   * - Total
     - 21,327 / 194,253
     - 19,068 / 176,169
     - 21,097 / 190,343
     - +14,174

The gap of 14,174 um2 between the logic classes lies entirely in
synthesis's buffers and inverters. Synthesis placed 2,120 buffers (374
``buf_1``, 1,732 ``buf_2``, 14 ``buf_4``). Revision A's flow, mostly its timed
global placement, left 19 of them. Revision B keeps 1,937, most of them
sized down to ``buf_1`` (1,862 ``buf_1``, 72 ``buf_2``). The inverters are about equal
(16,237 um2 in B, 15,299 in A). The other logic of revision B is 338 um2
above its synthesis sizes and 834 um2 below revision A's, whose placement
sized up ``nand2``, ``nor2`` and ``a21oi`` (98, 51 and 26 ``_2`` cells against 20,
20 and 12 in B). So the budget's line of up to 1,900 um2 for drive strength
is not there. Sizing can take at most the 338 um2 that revision B adds
over synthesis. The logic's saving must come from synthesis's 1,937 buffers
(14,210 um2), which revision B's placement keeps.

The count by cell function
--------------------------

This count takes every ``sg13g2_buf_*``, ``sg13g2_inv_*`` and
``sg13g2_dlygate*`` of the routed netlist outside the clock tree and the
spare groups, whether synthesis or the flow made it. Ties are left out::

  A: ADDED CELLS 9679   FUNCTION COUNT 12444
  B: ADDED CELLS 4705   FUNCTION COUNT 9538

.. list-table::
   :header-rows: 1

   * - Maker
     - A (buf / inv / delay)
     - B (buf / inv / delay)
   * - Synthesis
     - 2,765 (19 / 2,746 / 0)
     - 4,833 (1,937 / 2,896 / 0)
   * - Timed global placement
     - 3,880 (2,601 / 1,124 / 155)
     - 0
   * - Placement repair
     - 726
     - 1,209
   * - Placement setup repair
     - 302
     - 511
   * - Scan-enable tree, designed control trees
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
   * - Total
     - 12,444 (7,212 / 4,176 / 1,056), 96,804 um2
     - 9,538 (5,422 / 2,985 / 1,131), 79,113 um2

Revision B's 9,538 is the release 1.5 figure that the count by cell function
holds later revisions to. The check reads the line with
``DIAG_COUNT=function``. On these two reports it behaved as expected::

  make diagnosis-check DIAG_BUILD=BUILD/kalymnos_vlc DIAG_OUT=OUT/a DIAG_COUNT=function DIAG_COUNT_LIMIT=9538
  FAIL function count 12444 exceeds the limit 9538
  make REV=b diagnosis-check DIAG_BUILD=BUILD/kalymnos_vlc_b DIAG_OUT=OUT/b DIAG_COUNT=function DIAG_COUNT_LIMIT=9538
  PASS function count 9538 within the limit 9538

``make diagnosis-selftest`` on revision A's report failed all four bad
inputs as it should. It was given a limit below each count and a report
with each count line taken out::

  FAIL added cells 9679 exceed the limit 1000
  diagnosis: .../selftest/no_count.rpt holds 0 lines ADDED CELLS with a count, one expected
  FAIL function count 12444 exceeds the limit 1000
  diagnosis: .../selftest/no_function_count.rpt holds 0 lines FUNCTION COUNT with a count, one expected
  selftest: the check failed every bad input as it should

Hold cells on the SRAM inputs
-----------------------------

A hold cell counts at an SRAM pin when its worst hold path at the fast
corner ends there, as in section 3. Pins are the inputs that logic drives:
192 address, 768 data and 56 control pins (enables and byte masks) on the
16 macros.

.. list-table::
   :header-rows: 1

   * - Pin class
     - A: pins with cells / cells
     - B: pins with cells / cells
   * - Address
     - 135 / 222
     - 89 / 93
   * - Data
     - 659 / 1,703
     - 576 / 1,051
   * - Control
     - 10 / 15
     - 3 / 3
   * - Total
     - 804 / 1,940 (22,266 um2)
     - 668 / 1,147 (18,474 um2)

In revision B, 1,046 of the 1,147 cells are ``dlygate4sd3_1``. The lane 1
and lane 2 banks carry two cells on nearly every data pin (125 to 128 on 63
or 64 pins). The lane 0 and lane 3 banks need 5 to 33. Every ring macro has
a cell on each of its 32 data pins, and 45 to 65 cells in all.

The clock figure is the arrival at each SRAM port's clock pin less the mean
arrival at the clock pins of the registers that drive that port's inputs
(83 registers for a bank port, 41 and 21 for the ring's ports). A negative
figure means the SRAM leads.

.. list-table::
   :header-rows: 1

   * - Figure
     - A
     - B
   * - SRAM clock less register mean, slow (ns)
     - -0.200 (-0.297 to -0.145)
     - -0.211 (-0.256 to -0.150)
   * - The same, fast (ns)
     - -0.079 (-0.093 to -0.050)
     - -0.077 (-0.089 to -0.050)
   * - Clock pin slew, slow / fast (ns)
     - 0.051 to 0.119 / 0.022 to 0.046
     - 0.050 to 0.124 / 0.021 to 0.048
   * - Hold window, data pins, slow / fast (ns)
     - 0.725 to 1.024 / 0.301 to 0.398
     - 0.685 to 1.038 / 0.286 to 0.403
   * - Hold window, address pins, slow / fast (ns)
     - 0.511 to 0.867 / 0.250 to 0.344
     - 0.462 to 0.887 / 0.210 to 0.350
   * - Hold window, control pins, slow / fast (ns)
     - 0.208 to 0.425 / 0.106 to 0.193
     - 0.196 to 0.449 / 0.103 to 0.198

The hold window is the Liberty hold time of each pin's worst hold path at
the clock and data slews seen there. Revision B's banks in lanes 1 and 2
lead by 0.231 to 0.256 ns at the slow corner, but by only 0.088 to 0.089 ns
at the fast corner. Those banks carry the two cells a data pin. The lanes 0
and 3 banks lead by 0.150 to 0.187 ns at the slow corner and need few
cells. At the fast corner, no macro in either revision leads by more than
0.093 ns, against the 0.12 ns that one cell a data pin needs there.

Ties
----

The ties are the same in both revisions: 1,059 ties, 838 of them tie-low,
taking 7,686 um2.

.. list-table::
   :header-rows: 1

   * - Class
     - Ties
     - Inputs (A / B)
     - Inputs a tie
   * - Spare ties
     - 568
     - 3,621
     - 6.38
   * - Shared SRAM ties
     - 480
     - 3,680
     - 7.67
   * - Other
     - 11
     - 7 / 13
     - 0.6 / 1.2

874 ties drive 8 inputs (426 spare, 448 SRAM). The spare groups hold 71
ties with one input and 71 with two. 24 SRAM ties drive 1, 2 or 4 inputs
(8 each) and 8 drive 5. Four of the other ties drive no input pin in the
netlist. Sharing more gains little beside the 142 spare ties of one or two
inputs (1,030 um2 in all), where the spare group's layout allows it.

Global-route overflow
---------------------

The route stage's report gives each overflowing gcell and direction with
capacity and usage summed over that direction's layers, but no layer. To
get the layers, the report runs the stage's first global route again on
``5_cts.odb`` in the router, with the stage's settings and four threads.
It reproduced the stage log's figures exactly: 6 edges over by 6 tracks on
revision A, and 26 by 36 on revision B. The stage's second global route,
after its repair, is what the report file holds. It is not run again,
since it follows the stage's repair. A trial global route on the routed
database (``6_route.odb``) found no overflow, so that database cannot
stand in for it.

.. list-table::
   :header-rows: 1

   * - Figure
     - A
     - B
   * - Report entries, tracks over
     - 5, 5 (all horizontal)
     - 13, 19 (9 horizontal, 4 vertical)
   * - First route run again: gcell layers, tracks over
     - 6, 6 (all Metal3)
     - 26, 36 (Metal3 16, Metal2 5, Metal5 4, Metal4 1)

Revision B's worst edges share one gcell, (122.4, 770.4) to (129.6, 777.6)
um. Its horizontal capacity is 13 against 17 to 22 beside it, with 4
tracks over (Metal3 at 22 of 17 in the rerun) and 2 vertical (Metal2 and
Metal4). The outline of lane 2's lower bank lies 0.5 um away, and the gcell
holds no cell. Seven more horizontal edges run down the column x = 115.2
to 129.6 um, from y = 720 to 777.6 um. They hold the skid registers
(``u_dist.skid_head``), the west and skid clock leaves, ``load_slew29122``
and branches of the reset and ``scan_en`` trees. The lower four are more
than a gcell from any macro, and the upper three lie within a gcell of that
bank's halo or outline. Two vertical edges share the gcells by the bank's
corner. The rest are on the east side, at (2109.6, 1497.6) with 9 cells and
no macro within a gcell and at (2124.0, 748.8) beside lane 2's ring, and
one is a west gcell at (100.8, 756.0) with two skid registers.

On revision A, four of its five edges sit at the east mouth of lane 0's
ring channel, at x = 2109.6 um, between y = 1576.8 and 1627.2. Three lie
within a gcell of that ring's halo or outline, and two hold the output
entries' clock leaves. The fifth edge is the same gcell by lane 2's bank
as in revision B, 1 track over.

Not measured
------------

- The layer of an edge in the stage's report. It comes from the first
  global route, whose edges mostly coincide with the report's. One of A's
  edges and three of B's are over only after the repair, so they have no
  layer. The stage log counts B's second route as 14 edges by 19 tracks,
  against 13 report entries. One entry merges two layers.
- Timing figures come from OpenROAD with the flow's extraction, scaled to
  the slow and fast corners, under the flow's constraints. They do not come
  from sign-off's timer or parasitics.
- The registers that drive an SRAM port are its timing fan-in startpoints.
  An address pin fed through a counter's logic brings in every register of
  the counter.
- The hold window is taken on each pin's worst path only.
- Revision B of release 1.6 has not been built, so its count by cell
  function is not given.
