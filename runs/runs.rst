Runs
====

One row a run that decided something. Setup is at the slow corner
(1.08 V, 125 C) with 5% OCV and 0.22 ns uncertainty, hold at the fast corner
(1.32 V, -40 C); clocks are ideal before the clock tree. Area is standard
cells without macros.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Cells
     - Area (um2)
   * - r001
     - 2278a6e
     - synthesis
     - +0.01 (estimate)
     - 0
     - not timed
     - n/a
     - n/a
     - 25,884
     - 404,384 (without buffers)
   * - r002
     - 2f7b18c
     - placement
     - +0.521
     - 0
     - -0.293
     - 0
     - not run
     - 32,760
     - 542,224
   * - r003
     - b746d93
     - GDS, sign-off timing
     - +1.011
     - 0
     - +0.041
     - 6 tracks
     - 0
     - 36,345
     - 590,095
   * - r004
     - 5af7159
     - full sign-off (PASS)
     - +0.778
     - 0
     - +0.049
     - 0
     - 0
     - 36,923
     - 595,849
   * - r005
     - 3220b41
     - full sign-off (PASS)
     - +0.975
     - 0
     - +0.053
     - 6 tracks
     - 0
     - 36,642
     - 595,519
   * - r006
     - 8510ea8
     - full sign-off (PASS), closure of the base
     - +0.661
     - 0
     - +0.078
     - 3 tracks
     - 0
     - 37,538
     - 606,046
   * - r007
     - 8510ea8
     - full sign-off (PASS), ECO on r006
     - +0.661
     - 0
     - +0.078
     - none on the ECO's nets
     - 0
     - 37,629
     - 606,871
   * - r008
     - 8510ea8
     - diagnosis of r006's clock tree (no build)
     - +0.661
     - 0
     - +0.078
     - 3 tracks
     - 0
     - 37,538
     - 606,046
   * - r009
     - c108395
     - clock-tree attempts 1 to 13, sign-off timing on the last
     - +0.910
     - 0
     - +0.068
     - 2 tracks
     - not run
     - 39,526
     - 622,628
   * - r010
     - c108395
     - full sign-off (PASS), release 1.1 base
     - +0.910
     - 0
     - +0.068
     - 2 tracks
     - 0
     - 39,526
     - 622,628
   * - r011
     - c108395
     - full sign-off (PASS), release 1.1 ECO on r010
     - +0.910
     - 0
     - +0.068
     - none on the ECO's nets
     - 0
     - 39,617
     - 623,453
   * - r012
     - c108395
     - release 1.1 timed at 160 MHz (sign-off timing only), correlation of
       the flow's repairs with sign-off
     - -0.113 at 160 MHz
     - -3.453 at 160 MHz
     - +0.068
     - 2 tracks
     - not run
     - 39,526
     - 622,628
   * - r013
     - 1519f96
     - full sign-off (PASS) at 137.5 and 160 MHz, release 1.2 base
     - +1.145 / +0.122
     - 0
     - +0.113
     - 1 track
     - 0
     - 37,688
     - 604,652
   * - r014
     - 1519f96
     - full sign-off (PASS) at 137.5 and 160 MHz, release 1.2 ECO on r013
     - +1.145 / +0.122
     - 0
     - +0.113
     - none on the ECO's nets
     - 0
     - 37,779
     - 605,478
   * - r015
     - 326e205
     - full sign-off (PASS) at 137.5 and 160 MHz, release 1.3 base with
       spare cells and REVISION
     - +1.166 / +0.144
     - 0
     - +0.107
     - 6 tracks
     - 0
     - 37,123
     - 613,900
   * - r016
     - 326e205
     - full sign-off (PASS) at 137.5 and 160 MHz of the release 1.3 ECO and
       of the trial metal revision, both on r015
     - +1.166 / +0.144
     - 0
     - +0.107
     - none on the changed nets
     - 0
     - 37,214 (ECO), 37,123 (trial)
     - 614,726 (ECO), 613,900 (trial)
   * - r017
     - 4cdfd49
     - full sign-off (PASS) at 137.5 and 160 MHz of metal revision 2 on the
       base and on the ECO revision of release 1.3, rebuilt equal to its
       per-layer records
     - +1.166 / +0.144
     - 0
     - +0.107
     - none on the changed nets
     - 0
     - 37,123 (base's), 37,214 (ECO revision's)
     - 613,900, 614,726
   * - r018
     - 4cdfd49
     - diagnosis of release 1.4's rebuilt base (revision A): the cells
       added after synthesis by stage and cause
     - +1.166 / +0.144
     - 0
     - +0.107
     - 6 tracks
     - 0
     - 37,123 (9,679 added)
     - 613,900
   * - r019
     - b3c89fd
     - revision B, base and ECO revision, sign-off at 137.5 and 160 MHz
       (open on the area goal; own check of skew 0.452 ns)
     - +1.130 / +0.108
     - 0
     - +0.088
     - 19 tracks
     - 0
     - 34,178 (4,705 added)
     - 592,329
   * - r020
     - 86a9c07
     - revision B's global-route overflow: ten placements judged at global
       route (none reaches 0; best 2 tracks); none adopted
     - -0.047 to -0.103 (global routes, 160 MHz constraints)
     - n/a
     - +0.027 to +0.071 (global routes)
     - 2 to 39 tracks
     - n/a
     - n/a
     - n/a
   * - r021
     - d49aa71
     - release 1.5: clean ``make signoff`` of both revisions; revision A's
       eight configurations SIGNOFF PASS, revision B's four open on the
       area goal alone
     - A +1.166 / +0.144, B +1.130 / +0.108
     - 0
     - A +0.107, B +0.088
     - A 6 tracks, B 19 tracks
     - 0
     - A 37,123, B 34,178
     - A 613,900, B 592,329
   * - r022
     - 7bdafe8
     - diagnosis of release 1.5's revision A base and revision B: logic
       area by cell function, the count by cell function, SRAM input hold
       by macro, ties, overflow edges by layer
     - not timed here
     - n/a
     - not timed here
     - A 5 tracks, B 19 tracks (route report)
     - n/a
     - by function A 12,444, B 9,538
     - logic A 176,169, B 190,343
   * - r023
     - faa9635
     - revision B's own netlist, hold repair by delay per area and hold
       cells made smaller after routing; 27 layouts judged on the flow's
       figures, the overflow's attempts
     - B +0.013 (160 MHz constraints, flow's extraction)
     - 0
     - B +0.038 (flow's extraction)
     - B 34 tracks
     - 0
     - B 33,175
     - B 581,836 (ECO revision 582,662)
   * - r024
     - faa9635
     - clean ``make signoff`` of both revisions: revision A's eight
       configurations SIGNOFF PASS, revision B's four failed on one clock
       net's fan-out (mended at e4365ec, development sign-off there)
     - A +1.166 / +0.144, B +1.139 / +0.116
     - 0
     - A +0.107, B +0.067
     - A 6 tracks, B 34 tracks
     - 0
     - A 37,123, B 33,175
     - A 613,900, B 581,836 (ECO revision 582,662)
   * - r025
     - 4958bba
     - release 1.6: clean ``make signoff`` of both revisions, all twelve
       configurations SIGNOFF PASS with ``--record`` and ``--release``,
       every own check and self-test passed
     - A +1.166 / +0.144, B +1.137 / +0.115
     - 0
     - A +0.107, B +0.069
     - A 6 tracks, B 34 tracks
     - 0
     - A 37,123, B 33,176
     - A 613,900, B 581,851 (ECO revision 582,676)
   * - r026
     - fd70e5b
     - the APB mends: bench and function checks on the mended RTL,
       development layouts of both revisions (not signed off)
     - A +0.041, B +0.034 (flow's report)
     - 0
     - A +0.101, B +0.025 (flow's report)
     - A 2 tracks, B 18 tracks
     - 0
     - A 36,913, B 33,308
     - A 609,865, B 584,654 (ECO revision 585,480)
   * - r027
     - 54e8d31, 9dd0e03
     - release 1.7: clean builds of every layout from the mended RTL, all
       twelve configurations SIGNOFF PASS with ``--record`` and ``--release``,
       every own check and self-test passed; revision B's area recovery
     - A +1.143 / +0.120, B +1.136 / +0.114
     - 0
     - A +0.106, B +0.080
     - A 2 tracks, B 15 tracks
     - 0
     - A 36,913, B 33,301
     - A 609,865, B 582,375 (ECO revision 583,201)
