r021: release 1.5, the clean build of both revisions
====================================================

One ``make signoff`` of commit d49aa71, in a fresh checkout with an empty
build folder and the threads pinned as the make file sets them, built
revision A's base and ECO revision and their metal revisions 2, and
revision B's base and ECO revision, from the RTL; signed off all twelve
configurations with ``--record``; and ran each revision's own checks,
records and views. It ran from 07:18 to 10:47 UTC on 2026-12-27 (208.5 minutes of wall time on 15
cores) and exited 0. From the same build, ``signoff run --release``
ran on all twelve configurations, two to four cores each beside the own
checks, and then the own checks' self-tests ran.

The first clean run of this release, at commit 86a9c07, was stopped: the
self-test of revision B's count check, started beside its sign-off runs by
a script that waited on the wrong line of the log, rebuilt revision A's
base database with revision B's settings, and revision A's metal revision
failed sign-off's ``frozen`` check against it (design review, row R16).
Commit d49aa71 mends the make file; this run was made from it.

.. image:: pictures/r019_b.png
   :width: 600

Revision B's base, the layout of run r019, which this run rebuilt equal to
its per-layer record on all 33 layers.

The layouts
-----------

Each layout was compared with its per-layer record after the layout stage
(``scripts/layer_digest.py``) and again by ``make layout-records`` at the
end of each revision's checks::

  PASS layers: build/kalymnos_vlc/layout/6_final.gds matches runs/layers_base.txt on 34 of 34 layers (declared none)
  PASS layers: build/kalymnos_vlc/eco/6_final.gds matches runs/layers_eco.txt on 34 of 34 layers (declared none)
  PASS layers: build/kalymnos_vlc/metal/6_final.gds matches runs/layers_base.txt on 29 of 34 layers (declared Metal1,Metal2,Metal3,Via1,Via2)
  PASS layers: build/kalymnos_vlc/eco_metal/6_final.gds matches runs/layers_eco.txt on 29 of 34 layers (declared Metal1,Metal2,Metal3,Via1,Via2)
  PASS base layers: build/kalymnos_vlc/layout/6_final.gds matches runs/base_layers.txt
  PASS base layers: build/kalymnos_vlc/eco/6_final.gds matches runs/base_layers_eco.txt
  PASS layers: build/kalymnos_vlc_b/layout/6_final.gds matches runs/layers_b_base.txt on 33 of 33 layers (declared none)
  PASS layers: build/kalymnos_vlc_b/eco/6_final.gds matches runs/layers_b_eco.txt on 33 of 33 layers (declared none)

Sign-off
--------

``--record``, in make's three batches of four::

  SIGNOFF PASS kalymnos_vlc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  SIGNOFF PASS kalymnos_vlc_eco: 30 passed; not applicable: rebuilt, levels, faults, record
  SIGNOFF PASS kalymnos_vlc_160: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  SIGNOFF PASS kalymnos_vlc_eco_160: 30 passed; not applicable: rebuilt, levels, faults, record
  SIGNOFF PASS kalymnos_vlc_metal: 30 passed; not applicable: rebuilt, levels, faults, record
  SIGNOFF PASS kalymnos_vlc_eco_metal: 30 passed; not applicable: rebuilt, levels, faults, record
  SIGNOFF PASS kalymnos_vlc_metal_160: 30 passed; not applicable: rebuilt, levels, faults, record
  SIGNOFF PASS kalymnos_vlc_eco_metal_160: 30 passed; not applicable: rebuilt, levels, faults, record
  SIGNOFF OPEN kalymnos_vlc_b (not signed off): 28 passed; open: goals; not applicable: frozen, rebuilt, levels, faults, record
  SIGNOFF OPEN kalymnos_vlc_b_eco (not signed off): 29 passed; open: goals; not applicable: rebuilt, levels, faults, record
  SIGNOFF OPEN kalymnos_vlc_b_160 (not signed off): 28 passed; open: goals; not applicable: frozen, rebuilt, levels, faults, record
  SIGNOFF OPEN kalymnos_vlc_b_eco_160 (not signed off): 29 passed; open: goals; not applicable: rebuilt, levels, faults, record

Revision B's four are open on ``goals`` alone::

  OPEN  goals        3 of 4 items passed, 0 s
          fail cell_area_um2: 5.9233e+05 (at most 5.832e+05) [open: revision B's routed standard cells are 592,329 um2 against the goal of 583,205; ...]

``--release`` from the same build::

  SIGNOFF PASS kalymnos_vlc: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS kalymnos_vlc_160: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS kalymnos_vlc_eco: 31 passed; not applicable: rebuilt, levels, faults
  SIGNOFF PASS kalymnos_vlc_eco_160: 31 passed; not applicable: rebuilt, levels, faults
  SIGNOFF PASS kalymnos_vlc_metal: 31 passed; not applicable: rebuilt, levels, faults
  SIGNOFF PASS kalymnos_vlc_metal_160: 31 passed; not applicable: rebuilt, levels, faults
  SIGNOFF PASS kalymnos_vlc_eco_metal: 31 passed; not applicable: rebuilt, levels, faults
  SIGNOFF PASS kalymnos_vlc_eco_metal_160: 31 passed; not applicable: rebuilt, levels, faults
  SIGNOFF FAIL kalymnos_vlc_b (not signed off): 29 passed; failed: goals; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF FAIL kalymnos_vlc_b_160 (not signed off): 29 passed; failed: goals; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF FAIL kalymnos_vlc_b_eco (not signed off): 30 passed; failed: goals; not applicable: rebuilt, levels, faults
  SIGNOFF FAIL kalymnos_vlc_b_eco_160 (not signed off): 30 passed; failed: goals; not applicable: rebuilt, levels, faults

Revision B's figures in sign-off
--------------------------------

The figures of revision A's eight runs equal those recorded at release
1.4: the rows of ``runs/signoff.csv`` that this run rewrote for them are
unchanged. Revision B's, from each run's report:

.. list-table::
   :header-rows: 1

   * - Figure (sign-off, slow corner unless named)
     - Revision A
     - Revision B
   * - Setup, ``func``, 137.5 / 160 MHz (ns)
     - +1.166 / +0.144
     - +1.130 / +0.108
   * - Recovery, ``func``, 137.5 / 160 MHz (ns)
     - +1.738 / +0.716
     - +2.284 / +1.261
   * - Setup, ``shift``, 137.5 / 160 MHz (ns)
     - +2.526 / +1.504
     - +3.544 / +2.521
   * - Recovery, ``shift``, 137.5 / 160 MHz (ns)
     - +2.136 / +1.113
     - +2.741 / +1.718
   * - Hold, fast (ns)
     - +0.107
     - +0.088
   * - Power with the SRAMs, 137.5 / 160 MHz (mW)
     - 54.23 / 62.97
     - 53.37 / 61.96
   * - Standard cells' part of it, from the instance table (mW)
     - 28.203 / 32.729
     - 27.337 / 31.717
   * - Clock-pin slew at typical (ps)
     - 109
     - 135
   * - IR drop, VDD, 137.5 MHz
     - 0.103%
     - 0.100%
   * - Routed standard-cell area, base / ECO revision (um2)
     - 613,900 / 614,726
     - 592,329 / 593,155
   * - ECO's changed share
     - 0.25%
     - 0.27%

The worst ``func`` setup path of revision B runs from lane 3's first ring
SRAM's read data (``B_DOUT[0]``) to ``u_asm.capture_data[192]``; its worst
hold, at the fast corner, from a distributor write register to lane 0's
second bank SRAM's ``A_DIN[60]``; its worst ``shift`` path is ``rst_n``
through the reset tree to a size-report register's reset.

The own checks
--------------

Revision A's own checks gave release 1.4's figures (insertion 2.390 ns and
skew 0.425 ns at slow, port registers within 0.040, 0.034 and 0.043 ns,
idle 10.5% of 35.302 mW and 10.4% of 41.025 mW). Revision B's, at both
grades on sign-off's parasitics::

  PASS slow_1p08V_125C: insertion delay 2.405 ns (limit 2.5), skew 0.452 ns (limit 0.5) over 4732 sinks
  PASS slow_1p08V_125C: 231 port registers, mean arrival 2.206 ns, worst offset +0.081 ns (limit 0.1) at u_dist.input_data[6]$_DFF_PP0_/CLK (coef_data[6])
  PASS typ_1p20V_25C: 231 port registers, mean arrival 1.399 ns, worst offset +0.058 ns (limit 0.1) at u_dist.input_data[4]$_DFF_PP0_/CLK (coef_data[4])
  PASS fast_1p32V_m40C: 231 port registers, mean arrival 0.946 ns, worst offset +0.042 ns (limit 0.1) at u_dist.input_data[4]$_DFF_PP0_/CLK (coef_data[4])
  PASS utilization 52.97% (target 53%, band 52% to 54%): 34178 cells 592329 um2, macros 1515577 um2, core 2230.56 x 1784.16 um
  PASS idle power 3.665 mW is 10.7% of full load 34.191 mW (limit 15%)
  PASS idle power 4.210 mW is 10.6% of full load 39.727 mW (limit 15%)
  SCAN PASS: 8 chains, 2432 shift cycles
  XCHECK PASS: 1532 clk and 552 pclk samples without an unknown control output
  PASS added cells 4705 within the limit 4839
  FAIL added cells 9679 exceed the limit 4839
  selftest: revision B's count check failed revision A's build as it should
  SPARE CHECK PASSED: build/kalymnos_vlc_b/layout/6_final.def

and on its ECO revision, beside the same clock, outline and power checks::

  PASS cells added, moved or removed: 91 of 34178 is 0.27% (limit 5%)
  PASS pins: every moved pin lies on the east half of the north edge, every other pin is as in the base
  stream outputs       slow_1p08V_125C  setup +0.522 ns  u_asm.out_keep[5]$_DFFE_PP0P_/Q to m_axis_tkeep[5]
  m_axis_tready        slow_1p08V_125C  setup +0.117 ns  m_axis_tready to u_asm.out_entry[2]$_DFFE_PP0P_/D
  coefficient inputs   slow_1p08V_125C  setup +0.643 ns  coef_data[34] to u_dist.input_data[34]$_DFF_PP0_/D

(the last three lines are the port slack at 160 MHz), and the ECO
revision's netlist was proved equivalent to the RTL. Full load is 3.1% under revision A at
137.5 MHz and 3.2% at 160 MHz. The farthest register from a spare group
of its clock is 191.8 um (``clk``) and 145.9 um (``pclk``). The views of
both layouts passed the view and pin checks (15 files each; 331 signal
pins and 2 supply pins).

Self-tests
----------

After the run, from the same build, each of the nineteen self-tests failed
its bad input as it should (one ``make`` each, in this order)::

  PASS checks-selftest
  PASS eco-checks-selftest
  PASS views-selftest
  PASS idle-power-selftest
  PASS check-spares-selftest
  PASS base-digest-selftest
  PASS metal-compare-selftest
  PASS layer-digest-selftest
  PASS metal-layers-list-selftest
  PASS metal-paths-selftest
  PASS metal-long-net-selftest
  PASS revision2-sources-selftest
  PASS scan-shift-selftest
  PASS four-state-selftest
  PASS packer-test-selftest
  PASS cases-selftest
  PASS check-floorplan-selftest
  PASS REV=b diagnosis-selftest
  PASS REV=b revision-b-count-selftest

Revision A's and revision B's final databases, DEF and GDS (base, ECO
revision and both metal revisions) had the same content after the run and
the self-tests as when their layout stages wrote them (MD5 sums taken
after the layout stage and again at the end).

What failed or went unchecked
-----------------------------

- Revision B's area goal: 592,329 um2 against 583,205, open, so its four
  configurations are SIGNOFF OPEN and fail ``--release``.
- Global-route overflow, revision A 6 tracks on 6 edges and revision B 19
  on 14, pending (runs r006 and r020); the ECO stages report no overflow,
  so the ECO revisions' was not measured.
- The number of stages on the core reset in the ECO layouts was not
  counted; the diagnosis runs on the bases.
- The full rebuilds of releases 1.0 to 1.3 were not run; the lock check of
  each release's checkout was (README, section Earlier releases).
