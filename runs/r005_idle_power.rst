r005: idle power, and the areas at RTL freeze
=============================================

Run r004's layout passed sign-off but not the project's idle-power check:
idle standard-cell power at the typical corner was 8.05 mW against 39.14 mW
at full load, 20.6% where the limit is 15%. The check's per-instance figures
put 4.17 mW in the clock tree, mostly in buf_8 and buf_16 buffers, and most
of the rest in about 800 flops still clocked at idle: the distributor's skid
buffer and slice state, the crossing words and the counter snapshot, whose
handshake ran without pause.

Fixes (RTL of commit caef2cb, tree script of commit bd70403):

- clock gates on the distributor's skid buffer and slice registers and on
  each crossing word, each enabled by its load condition or its domain's
  reset;
- the counter snapshot taken only when a counter has changed;
- the always-on trees of the port registers built of buf_4 and buf_8, where
  they had been buf_8 and buf_16 leaves driving eight registers or fewer.

Port registers stay on ungated branches.

.. list-table::
   :header-rows: 1

   * - Step
     - Idle (mW)
     - Load (mW)
     - Ratio
     - Idle clock tree (mW)
   * - r004
     - 8.050
     - 39.136
     - 20.6%
     - 4.165
   * - Gates on the distributor and crossings
     - 5.485
     - 37.461
     - 14.6%
     - 3.180
   * - Smaller free trees (buf_2 to buf_8)
     - 4.954
     - 36.945
     - 13.4%
     - 2.659
   * - Snapshot at rest
     - 4.995
     - 36.912
     - 13.5%
     - 2.801
   * - Free trees of buf_4 and buf_8 only (final)
     - 4.860
     - 36.773
     - 13.2%
     - 2.668

The same placement script gave the east tree between 0.48 and 0.71 mW at
idle on different placements, so the ratio moves by a few tenths of a
percent between builds. The rest of the idle power is mostly the port
registers (about 1.9 mW: stream buffer, coefficient inputs, size and APB read
registers) and their trees.

.. image:: pictures/r005_final.png
   :width: 480

Flow summary of the rebuilt layout (``layout/logs/6_final.log``)::

  setup WNS 0.919 ns  TNS 0.000 ns (slow), hold WNS 0.051 ns  TNS 0.000 ns (fast)
  slow  insertion 2.432 ns (limit 3.0), skew 0.505 ns (limit 0.6)
  slow  port registers within 0.043 ns of their mean (limit 0.10), SRAM clocks 0.317 to 0.423 ns ahead
  router violations 0, antenna violations 0
  36642 cells of 595519 um2, macros 1515577 um2, fill 1584780 um2

``make idle-power``::

  PASS idle power 4.860 mW is 13.2% of full load 36.773 mW (limit 15%)

Sign-off
--------

The whole sign-off run on this layout (``signoff run signoff/kalymnos_vlc.toml
--record``, configuration of commit 3220b41)::

  PASS  slack        39 of 39 items passed
  PASS  clocks       16 of 16 items passed
  PASS  mutants      2 of 2 items passed, 511 s
  PASS  lvs          11 of 11 items passed, 717 s
  PASS  drc          3 of 3 items passed, 1956 s
  SIGNOFF PASS kalymnos_vlc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, slow corner, func and shift
     - +0.975 ns, +2.216 ns
   * - Hold slack, fast corner, both modes
     - +0.053 ns
   * - Clock latency, skew, clock-pin slew (sign-off)
     - 2.45 ns, 0.33 ns, 71 ps
   * - Port-register spread (sign-off's set, scan ends included)
     - 0.155 ns
   * - Static IR drop
     - 0.08%
   * - Power, whole workload run
     - 55.6 mW
   * - Cells, utilization
     - 36,642, 53.05%
   * - Wire length, vias
     - 2,512,433 um, 268,092

The own checks on the same layout, with the run's parasitics: insertion
2.047 / 1.296 / 0.884 ns and skew 0.408 / 0.262 / 0.179 ns over all 4,596
clock sinks (slow, typical, fast); the 231 functional port registers within
0.042 ns of their mean; utilization 53.05%, aspect 1.250; no TopMetal2
shape; the scan shift through all eight chains and the four-state check
pass. The hand-off views were written and checked (``make views``).

Global routing still ends 6 tracks over the adjusted capacity on 5 gcell
edges beside the coefficient input and skid registers, with no edge short
of real tracks; detailed routing has no violation. This stands open. The
overflow sits where the distributor's wires enter the lane 2 bank channel
from the west strip and at the corner of its upper bank. A trial through
routing only, with a 20 um placement blockage at the west mouth of every
bank channel, halved it to 3 tracks on 3 edges at the same places (setup
+0.760 ns, hold +0.046 ns after repair); it was not adopted, since it does
not clear the overflow, and the next step is to spread the skid buffer and
input registers of that band away from the channel's corner.

``make signoff`` was then run as one command at commit ad08834 on the same
layout: the whole sign-off gave ``SIGNOFF PASS kalymnos_vlc: 30 passed``
(the record check now compares with ``runs/signoff.csv``), every own check
passed (clock tree, outline, TM2.bR, clock slew, scan shift, four-state,
idle power at 13.2%), the views were written and checked, and the target
exited 0.

Areas at RTL freeze
-------------------

The RTL is frozen at commit caef2cb. The outline that 53% at 1.25:1 gives,
for the locked limits as a goal on ``die_area_um2``:

.. list-table::
   :header-rows: 1

   * - Item
     - Area
   * - Standard cells after synthesis (without buffers)
     - 406,335 um2
   * - Standard cells after synthesis with buffers, before scan
     - 426,179 um2
   * - Scan flops and lockup latch, added
     - 68,744 um2
   * - Standard cells after scan
     - 494,923 um2
   * - Standard cells routed (tree, hold cells, repair)
     - 595,519 um2 (growth 1.20)
   * - Macros (8 banks, 8 ring macros)
     - 1,515,577 um2
   * - Core at 53% of the routed area, 1.25:1
     - 2,230.56 x 1,784.16 um = 3,979,702 um2
   * - Die (core and margins of 10.08 and 11.34 um)
     - 2,250.72 x 1,806.84 um = 4,066,691 um2
