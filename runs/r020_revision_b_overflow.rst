r020: revision B's global-route overflow, ten attempts at global route
=====================================================================

Revision B's last global route before detailed routing ends 19 tracks over
the adjusted capacity on 14 gcell edges (run r019), where the target is 0.
Detailed routing has no violation there. This run looks for the cause and
tries ten placements of revision B from commit 86a9c07, each judged at
global route (``make REV=b route``, 8 threads, about two minutes each). It
is a development run: no attempt went further than global route, and none
is in revision B's settings.

The attempts used a scratch change to the floorplan script, kept as
``runs/r020_mouth_blockages.patch`` (apply it to commit 86a9c07; the
environment variables below set each attempt). The patch is a record of
this run and is not part of the flow.

Where and why
-------------

Global placement of revision B ends with no overflow (the placement
stage's global route: 0 tracks; tightest area 91%). The overflow appears
with the clock tree and the hold cells: 28 tracks on 19 edges at the last
global route of the clock-tree stage, 36 on 26 at the first global route of
the routing stage, 19 on 14 after antenna repair (the figure in r019).

The west edges (x 100.8 to 131.2 um, y 720 to 778 um) lie at the top west
corner of lane 2's bank channel, under the bottom west corner of lane 2's
upper bank (x 130.08, y 774.90), beside the west strip's sparse edge (the
last 40 um of the strip held at 15% density, run r006). The nets that cross
them are the skid buffer's outputs to every lane's write registers
(``u_dist.g_lane_write[*].data_register``), the skid registers' own inputs
and outputs, the coefficient inputs with their hold cells, and in revision
B the clock leaves of the skid's clock gate, the west tap's leaves and the
branches of the core reset's and ``scan_en``'s designed trees. At routing,
59 instances stand in x 120 to 135 um, y 703 to 760 um, just east of the
sparse edge: 36 logic cells (most of them the skid's multiplexers,
``a22oi`` and ``inv``), the skid's clock gate, nine clock leaf buffers and
thirteen tree buffers. The 15% zone pushes the
skid's logic to its own east edge, and every bus that turns south into lane
2's channel passes there.

The east edges (x 2109.6 to 2131.2 um) lie at the east mouth of the ring
channels, as revision A's did (release 1.3), where the assembler's nets
cross into the east strip. Between x 2080 and 2120 um in lane 0's ring
channel, 272 instances stand in 40 by 153 um.

The gcell at x 122.4 to 129.6 um, y 770.4 to 777.6 um, which the bank's
corner covers in part, has a horizontal capacity of 13 tracks against 22
beside it, and is over capacity in nine of the ten attempts.

Attempts
--------

``MOUTH`` holds a zone east of the west strip's edge, ``WIDTH`` um wide,
over each bank channel's rows within the coefficient pins' span widened by
``EXTRA`` um, to ``DENSITY`` percent during global placement (as the
channel and strip-edge blockages, it goes before legalization). ``EAST``
holds the last ``WIDTH`` um of each ring channel to ``DENSITY`` percent.
Overflow is tracks over on edges; setup is the worst slack of the 160 MHz
constraints on global routes (revision B at 86a9c07: -0.047 ns there, and
+0.108 ns at sign-off).

.. list-table::
   :header-rows: 1

   * - Attempt
     - Settings
     - Clock-tree stage
     - Routing, first
     - Routing, last
     - Setup on global routes
   * - r019 (86a9c07)
     - none
     - 28 / 19
     - 36 / 26
     - 19 / 14
     - -0.047
   * - m1
     - MOUTH 30, EXTRA 0, 15%
     - 7 / 7
     - 7 / 5
     - 14 / 13
     - -0.067
   * - m2
     - MOUTH 50, EXTRA 30, 15%
     - 15 / 12
     - 8 / 6
     - 2 / 2
     - -0.069
   * - m3
     - MOUTH 50, EXTRA 30, 5%
     - 17 / 16
     - 18 / 14
     - 20 / 19
     - -0.063
   * - m4
     - MOUTH 80, EXTRA 30, 15%
     - 5 / 4
     - 9 / 8
     - 4 / 3
     - -0.048
   * - m5
     - MOUTH 50, EXTRA 60, 15%
     - 17 / 10
     - 22 / 17
     - 13 / 11
     - -0.103
   * - m6
     - MOUTH 50, EXTRA 100, 15%
     - 30 / 23
     - 32 / 24
     - 39 / 26
     - -0.083
   * - e1
     - m2 and EAST 40, 25%
     - 9 / 8
     - 23 / 18
     - 19 / 18
     - -0.048
   * - e2
     - m2 and EAST 40, 15%
     - 35 / 28
     - 28 / 22
     - 26 / 18
     - -0.091
   * - e3
     - m2 and EAST 60, 25%
     - 11 / 8
     - 5 / 4
     - 6 / 5
     - -0.096
   * - e4
     - m4 and EAST 40, 25%
     - 3 / 3
     - 4 / 4
     - 9 / 8
     - -0.063

What the attempts show
----------------------

- A sparse zone at the top west corner of lane 2's channel takes most of
  the west spot away (m2: 2 tracks on 2 edges, one at the bank's corner
  gcell above and one at the top west corner of lane 1's lower bank, x 122.4,
  y 1015.2), but the figure moves over a range of 2 to 39 tracks with small
  changes of the zone (m2 against m3, m5, m6), because global placement
  then moves cells across the die and the last figure depends on where the
  hold cells and the antenna repair's jumpers land. Where the west spot
  clears, the east mouth of lane 0's ring channel takes over (m3).
- The east zone did not clear the east mouth in any attempt (e1 to e4), and
  with it the west spot returned.
- No attempt reached 0. The best, m2, was not carried into revision B: one
  setting that happens to give 2 tracks, where its neighbours give 4 to 39,
  is no cure of the cause, and revision B's own checks, sign-off and
  per-layer records would all have to be made again.
- Detailed routing of revision B has no violation at either spot (r019),
  so the overflow costs no routed result; it stays in the pending list
  with the figure of r019 and this run's cause.

Not done: the attempts were not routed in detail, not extracted and not
signed off; their power, skew and added cells were not measured.
