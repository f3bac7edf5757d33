r025: release 1.6, the clean build of commit 4958bba
====================================================

One ``make signoff`` of commit 4958bba, in a fresh checkout with an empty
build folder and the threads pinned as the make file sets them, built
revision A's base and ECO revision and their metal revisions 2 and revision
B's base and ECO revision from the RTL, signed off all twelve
configurations with ``--record``, and ran each revision's own checks,
records and views. It started at 00:19 UTC on 2026-12-28 and exited 0
after 248 minutes on 15 cores. Commit 4958bba holds revision B's fan-out fix
of commit e4365ec (run r024), and the commits after e4365ec change
documents and the per-layer records of revision B only. From the same
build, ``signoff run --release`` ran on the twelve configurations beside
the own checks, and the self-tests of the own checks ran after the make run.
Every part passed, so release 1.6 is commit 4958bba.

The layouts
-----------

Every layout equals its records: revision A's base and ECO revision their
base-layer digests of release 1.3 and their per-layer records, the metal
revisions their start's record on the 29 undeclared layers, and revision
B's base and ECO revision the records of commit e4365ec (committed at
273e261)::

  PASS base layers: build/kalymnos_vlc/layout/6_final.gds matches runs/base_layers.txt
  PASS base layers: build/kalymnos_vlc/eco/6_final.gds matches runs/base_layers_eco.txt
  PASS layers: build/kalymnos_vlc/metal/6_final.gds matches runs/layers_base.txt on 29 of 34 layers (declared Metal1,Metal2,Metal3,Via1,Via2)
  PASS layers: build/kalymnos_vlc/eco_metal/6_final.gds matches runs/layers_eco.txt on 29 of 34 layers (declared Metal1,Metal2,Metal3,Via1,Via2)
  PASS layers: build/kalymnos_vlc_b/layout/6_final.gds matches runs/layers_b_base.txt on 34 of 34 layers (declared none)
  PASS layers: build/kalymnos_vlc_b/eco/6_final.gds matches runs/layers_b_eco.txt on 34 of 34 layers (declared none)

Revision B's base and ECO revision have the routed standard-cell area of
the development build of e4365ec, 581,851 and 582,676 um2.

.. image:: pictures/r025_b.png
   :width: 500

Revision B's base at release 1.6.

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

``record`` wrote each run's figures to ``runs/signoff.csv``. Revision A's
rows are unchanged, and revision B's take the clean build's figures of
e4365ec in place of those of faa9635 (area +15 um2, setup -0.001 ns, hold
+0.002 ns). ``--release`` from the same build::

  kalymnos_vlc rc=0 SIGNOFF PASS kalymnos_vlc: 30 passed; not applicable: frozen, rebuilt, levels, faults
  kalymnos_vlc_eco rc=0 SIGNOFF PASS kalymnos_vlc_eco: 31 passed; not applicable: rebuilt, levels, faults
  kalymnos_vlc_b rc=0 SIGNOFF PASS kalymnos_vlc_b: 30 passed; not applicable: frozen, rebuilt, levels, faults
  kalymnos_vlc_b_eco rc=0 SIGNOFF PASS kalymnos_vlc_b_eco: 31 passed; not applicable: rebuilt, levels, faults

and the same on the other eight (30 checks for each base, 31 for each
other). Revision B's ``goals`` passed on all four, the area goal among them.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off, slow corner unless named)
     - Revision A
     - Revision B
   * - Setup, ``func``, 137.5 / 160 MHz (ns)
     - +1.166 / +0.144
     - +1.137 / +0.115
   * - Setup, ``shift``, 137.5 / 160 MHz (ns)
     - +2.136 / +1.113
     - +3.226 / +2.203
   * - Hold, fast (ns)
     - +0.107
     - +0.069
   * - Clock-pin slew, typical (ps)
     - 109
     - 143
   * - Standard-cell power, 137.5 / 160 MHz (mW)
     - 28.203 / 32.729
     - 27.346 / 31.729 (3.0% and 3.1% under revision A)
   * - Static IR drop, 137.5 / 160 MHz
     - 0.103% / 0.120%
     - 0.120% / 0.140%
   * - Routed standard-cell area, base; ECO revision (um2)
     - 613,900; 614,726
     - 581,851; 582,676 (goal 583,205)
   * - Utilization, base; ECO revision
     - 53.51%; 53.53%
     - 52.70%; 52.72%

The own checks
--------------

Every own check of the six layouts passed at both grades, with the ECO's
equivalence for both revisions. Revision B's figures::

  PASS slow_1p08V_125C: insertion delay 2.416 ns (limit 2.5), skew 0.439 ns (limit 0.5) over 4734 sinks
  PASS slow_1p08V_125C: 231 port registers, mean arrival 2.164 ns, worst offset -0.097 ns (limit 0.1) at u_lane[0].u_lane.u_size_report.size_bytes[2]$_DFFE_PP0P_/CLK (size_bytes[2])
  PASS idle power 3.702 mW is 10.8% of full load 34.190 mW (limit 15%)
  PASS idle power 4.254 mW is 10.7% of full load 39.728 mW (limit 15%)
  PASS cells added, moved or removed: 91 of 33176 is 0.27% (limit 5%)
  FUNCTION COUNT 8412
  ROUTE OVERFLOW .../kalymnos_vlc_b/layout/6_final.odb: 29 tracks over on 20 gcell edges, 32372 nets unwired first
  ROUTE OVERFLOW .../kalymnos_vlc_b/eco/6_final.odb: 27 tracks over on 17 gcell edges, 32463 nets unwired first
  ECO CORE RESET: 4492 sinks, at most 7 stages after the test-mode multiplexer

Revision B's full-load power (own check) is 3.2% under revision A's
35.302 mW. Its ECO revision's port registers stand at 0.098 ns, its count
by cell function at 8,503, and its moved ports at 160 MHz at +0.419 ns
(stream), +0.137 ns (``m_axis_tready``) and +1.017 ns (coefficients).
Revision A's own figures are those of run r024: skew 0.425 ns, port
registers 0.040 ns, idle 10.5%, count 12,444 and 12,535, overflow 4 on 4
routed again in both layouts, 31 core-reset stages in the ECO revision.

After the make run, the nineteen self-tests of the own checks listed in run
r024 ran on the same build, and each failed its bad input as it should
(12 minutes).

What failed or went unchecked
-----------------------------

- Nothing failed. The overflow stays open in both revisions (``tb/pending``):
  revision B has 34 tracks on 23 edges at the routing stage, and 29 on 20
  and 27 on 17 routed again from the final placement of its base and ECO
  revision.
- Revision B's skew over every sink and its port registers stand within
  0.061 and 0.003 ns of their limits.
- Revision B's crossing from ``presetn`` into two clock-gate enables is
  listed as scheme ``other``, which sign-off prints as not verified.
