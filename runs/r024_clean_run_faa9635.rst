r024: the clean build of commit faa9635, and revision B's fan-out fix
======================================================================

One ``make signoff`` of commit faa9635, in a fresh checkout with an empty
build folder and the threads pinned as the make file sets them, built
revision A's base and ECO revision and their metal revisions 2 and
revision B's base and ECO revision from the RTL, signed off all twelve
configurations with ``--record``, and ran each revision's own checks,
records and views. It started at 13:48 UTC on 2026-12-27. Two earlier starts
of this run were stopped: the first, at commit c0d234e, still held release
1.5's per-layer records of revision B, and the second, at 6d7fe51, lost
revision B's repair stage when the disk filled with development builds.
From the same build, ``signoff run --release`` ran on the twelve
configurations beside the own checks.

Revision A's eight configurations passed. Revision B's four failed on one
check, ``electrical``, on one pin: the clock-pin twin of commit 20459f6
hung on its leaf's input net, whose driver then had 9 loads against the
fan-out limit of 8 (design review, rows S9 and S10). Every other check of
revision B passed, the area goal (``goals``) among them. Commit e4365ec
mends the twin, and development sign-off runs of revision B's four
configurations at that commit gave SIGNOFF PASS on all four. The clean run
of commit e4365ec, which release 1.6 needs, was not made in this run.

The layouts
-----------

Every layout of the clean build equals the development build of the same
commit (DEF digests compared). Revision A's four layouts equal their
per-layer records, and revision B's two equal the records of commit
faa9635::

  PASS layers: build/kalymnos_vlc/layout/6_final.gds matches runs/layers_base.txt on 34 of 34 layers (declared none)
  PASS layers: build/kalymnos_vlc/eco/6_final.gds matches runs/layers_eco.txt on 34 of 34 layers (declared none)
  PASS layers: build/kalymnos_vlc/metal/6_final.gds matches runs/layers_base.txt on 29 of 34 layers (declared Metal1,Metal2,Metal3,Via1,Via2)
  PASS layers: build/kalymnos_vlc/eco_metal/6_final.gds matches runs/layers_eco.txt on 29 of 34 layers (declared Metal1,Metal2,Metal3,Via1,Via2)

Sign-off
--------

::

  SIGNOFF PASS kalymnos_vlc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  SIGNOFF PASS kalymnos_vlc_160: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  SIGNOFF PASS kalymnos_vlc_eco: 30 passed; not applicable: rebuilt, levels, faults, record
  SIGNOFF PASS kalymnos_vlc_eco_160: 30 passed; not applicable: rebuilt, levels, faults, record
  SIGNOFF PASS kalymnos_vlc_metal: 30 passed; not applicable: rebuilt, levels, faults, record
  SIGNOFF PASS kalymnos_vlc_eco_metal: 30 passed; not applicable: rebuilt, levels, faults, record
  SIGNOFF PASS kalymnos_vlc_metal_160: 30 passed; not applicable: rebuilt, levels, faults, record
  SIGNOFF PASS kalymnos_vlc_eco_metal_160: 30 passed; not applicable: rebuilt, levels, faults, record
  SIGNOFF FAIL kalymnos_vlc_b (not signed off): 28 passed; failed: electrical; not applicable: frozen, rebuilt, levels, faults, record
  SIGNOFF FAIL kalymnos_vlc_b_160 (not signed off): 28 passed; failed: electrical; not applicable: frozen, rebuilt, levels, faults, record
  SIGNOFF FAIL kalymnos_vlc_b_eco (not signed off): 29 passed; failed: electrical; not applicable: rebuilt, levels, faults, record
  SIGNOFF FAIL kalymnos_vlc_b_eco_160 (not signed off): 29 passed; failed: electrical; not applicable: rebuilt, levels, faults, record

  FAIL  electrical   13 of 19 items passed
        fail fanout/func/slow_1p08V_125C: 1 pins over; worst clock_leaf_u_lane_0_u_lane_u_clock_gate_1_0/X 9 (at most 8)

The same line stands for each mode and corner. ``--release`` from the same
build passed revision A's eight configurations (30 checks for each base,
31 for each other) and failed revision B's four on ``electrical`` alone
(29 of 30 checks passed for each base, 30 of 31 for each ECO revision).

.. list-table::
   :header-rows: 1

   * - Figure (sign-off, slow corner unless named)
     - Revision A
     - Revision B at faa9635
   * - Setup and recovery, the worse, ``func``, 137.5 / 160 MHz (ns)
     - +1.166 / +0.144
     - +1.139 / +0.116
   * - Setup and recovery, the worse, ``shift``, 137.5 / 160 MHz (ns)
     - +2.136 / +1.113
     - +3.228 / +2.205
   * - Hold, fast corner (ns)
     - +0.107
     - +0.067
   * - Clock-pin slew at typical (ps)
     - 109
     - 146
   * - Routed standard-cell area, base / ECO revision (um2)
     - 613,900 / 614,726
     - 581,836 / 582,662 (goal 583,205)
   * - Standard-cell power, sign-off's reading, 137.5 / 160 MHz (mW)
     - 28.203 / 32.729
     - 27.335 / 31.716 (3.1% under revision A at both)
   * - Static IR drop, worst rail, 137.5 / 160 MHz
     - 0.103% / 0.120%
     - 0.120% / 0.140%
   * - Utilization, routed cells and macros over the core
     - 53.51%
     - 52.70%; 52.72% for the ECO revision
   * - Wire, signal layers (m)
     - 2.591
     - 2.730

The own checks
--------------

Revision B's own checks at 137.5 MHz, on sign-off's parasitics::

  PASS slow_1p08V_125C: insertion delay 2.457 ns (limit 2.5), skew 0.480 ns (limit 0.5) over 4734 sinks
  PASS typ_1p20V_25C: insertion delay 1.618 ns (limit 2.5), skew 0.354 ns (limit 0.5) over 4734 sinks
  PASS fast_1p32V_m40C: insertion delay 1.125 ns (limit 2.5), skew 0.266 ns (limit 0.5) over 4734 sinks
  PASS slow_1p08V_125C: 231 port registers, mean arrival 2.165 ns, worst offset -0.097 ns (limit 0.1)
  PASS utilization 52.70% (target 53%, band 52% to 54%): 33175 cells 581836 um2, macros 1515577 um2
  PASS idle power 3.702 mW is 10.8% of full load 34.176 mW (limit 15%)
  PASS cells added, moved or removed: 91 of 33175 is 0.27% (limit 5%)

Revision B's full-load power of 34.176 mW is 3.2% under revision A's
35.302 mW at 137.5 MHz. Its skew over every sink (0.480 ns) and its port
registers' worst offset (0.097 ns) are each within 0.02 ns of their
limits, against 0.452 and 0.081 ns in release 1.5: the SRAMs lead by the
same 0.15 ns, and the port registers of lane 0's size report arrive
earliest.

The make run ended with status 2, from revision B's four sign-off runs
alone: every own check of the six layouts at both grades passed, with the
ECO's equivalence, the scan shift and four-state simulations, the spare
reports and the hand-off views of both revisions. Revision B's layouts
equal their records on all 34 layers. The measurements that release 1.6
adds, for both revisions:

.. list-table::
   :header-rows: 1

   * - Figure
     - Revision A, base / ECO revision
     - Revision B, base / ECO revision
   * - Global-route overflow, routed again from the final placement
       (``make route-overflow``)
     - 4 tracks on 4 edges / 4 on 4
     - 30 tracks on 17 edges / 34 on 20
   * - Stages from the test-mode multiplexer to the core reset's sinks
       (``make eco-networks`` for the ECO revision)
     - 31 / 31
     - 7 / 7
   * - Buffers, inverters and delay cells by cell function
     - 12,444 / 12,535
     - 8,412 / 8,503

::

  PASS function count 8412 within the limit 9538
  FAIL function count 12444 exceeds the limit 9538
  selftest: revision B's count check failed revision A's build as it should

The routing stage's own last global route reads 6 tracks on 6 edges for
revision A (run r015) and 34 on 23 for revision B; the fresh route of the
final placement is a different measure and reads revision A lower. In
revision B it reports 16 entries at the west mouths and 1 at the east
edge for the base, and 15 and 4 for the ECO revision, whose extra east
entries lie at the east mouth of lane 0's ring channel (x 2117 to 2131 um,
y 1598 to 1634 um), where the ECO's moved stream nets pass.

After the make run, the nineteen self-tests of the own checks ran on the
clean build (checks, eco-checks, views, idle-power, spares, base-digest,
metal-compare, layer-digest, metal-layers-list, metal-paths,
metal-long-net, revision2-sources, scan-shift, four-state, packer-test,
cases, floorplan, and revision B's diagnosis and count), and each failed
its bad input as it should.

The fan-out fix
---------------

Commit e4365ec hangs the twin of a leaf of the largest size on the nearest
net above it with room for one more load under the limit, through one
buffer for each level climbed, so the far pins keep their number of stages
(two ``buf_4`` at lane 0's ``bank_free`` registers). The base is 581,851
um2 and the ECO revision 582,676 um2, 15 um2 more than at faa9635; the flow
reads +0.012 ns of setup at 160 MHz and +0.039 ns of hold, and no net of
the netlist has more than 8 loads. A development sign-off of revision B's
four configurations from the development build of commit e4365ec, 3
threads each, without ``--record``:

::

  SIGNOFF PASS kalymnos_vlc_b: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS kalymnos_vlc_b_160: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS kalymnos_vlc_b_eco: 31 passed; not applicable: rebuilt, levels, faults
  SIGNOFF PASS kalymnos_vlc_b_eco_160: 31 passed; not applicable: rebuilt, levels, faults

At e4365ec sign-off reads 581,851 um2 for the base and 582,676 um2 for the
ECO revision, +1.138 / +0.115 ns of setup at 137.5 / 160 MHz, +0.069 ns of
hold and 143 ps of clock-pin slew at typical. The first runs of the three
configurations beside the clean build passed ``electrical`` and ``clocks``
before the kernel stopped them for memory, with the clean build's own
checks and ``--release`` runs on the same 47 GB; the runs above were made
again after the clean build. A first run of ``kalymnos_vlc_b`` beside the
clean build passed every check but ``record``, which compared with release
1.5's rows of ``runs/signoff.csv`` before the clean build's rows of
revision B were committed; the run above, with 8 threads, was made after.

``record`` compares with the clean build's rows of commit faa9635, which
the figures at e4365ec meet within 2%. These are development runs on a
development build, without ``--record``: they show the fix, and do not
stand in for the clean build that release 1.6 needs.

What failed or went unchecked
-----------------------------

- Revision B's four configurations failed sign-off in this clean run, on
  the fan-out of one clock net. The mended commit is signed off only in
  development runs; its clean run, and the ``--release`` runs and
  self-tests from that build, were not made.
- Revision B's skew and port registers stand within 0.02 ns of their
  limits.
- The overflow stays open (run r023): 34 tracks on 23 edges at the routing
  stage, 30 on 17 and 34 on 20 routed again from the base's and the ECO
  revision's final placement.
