r004: core sized for the routed area, first full sign-off
=========================================================

The floorplan now sizes the core for the routed cell area (a growth of 1.20
over the scan netlist, measured in r003). The whole flow was rebuilt
(``make layout``, flow of commit b61a088, RTL of commit 01f29cf) and the
whole sign-off run followed (``signoff run signoff/kalymnos_vlc.toml
--record``, configuration of commit 5af7159).

.. image:: pictures/r004_final.png
   :width: 480

Floorplan derivation (``layout/logs/1_floorplan.log``)::

  standard cells                426085 um2 (4734 flops)
  scan flops and lockup          68744 um2
  macros                       1515577 um2
  routed area at 1.20 growth    2109372 um2
  core at 0.53 utilization     3979946 um2
  core width  sqrt(3979946 x 1.25) = 2230.56 um
  core height 2230.56 / 1.25 = 1784.16 um (472 rows)
  die 2250.72 x 1806.84 um, core utilization 0.5300, aspect 1.2502

Flow summary (``layout/logs/6_final.log``)::

  setup WNS 0.733 ns  TNS 0.000 ns (slow), hold WNS 0.042 ns  TNS 0.000 ns (fast)
  slow  insertion 2.587 ns (limit 3.0), skew 0.525 ns (limit 0.6)
  slow  port registers within 0.038 ns of their mean (limit 0.10), SRAM clocks 0.288 to 0.383 ns ahead
  router violations 0, antenna violations 0
  36923 cells of 595849 um2, macros 1515577 um2, fill 1584450 um2
  die 2250.72 x 1806.84 um, core utilization 0.5306

Sign-off verdict (``build/signoff/kalymnos_vlc``)::

  PASS  slack        39 of 39 items passed
  PASS  clocks       16 of 16 items passed
  PASS  drc          3 of 3 items passed, 1414 s
  PASS  lvs          11 of 11 items passed, 491 s
  PASS  mutants      2 of 2 items passed
  SIGNOFF PASS kalymnos_vlc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, func, slow corner
     - +0.778 ns
   * - Setup slack, shift, slow corner
     - +1.920 ns
   * - Hold slack, fast corner (both modes)
     - +0.049 ns
   * - Clock latency, skew (sign-off)
     - 2.57 ns, 0.31 ns
   * - Port-register spread (sign-off's set, scan ends included)
     - 0.153 ns
   * - Clock-pin slew at typical
     - 54 ps
   * - Static IR drop
     - 0.08%
   * - Power, workload
     - 58.1 mW (26.0 mW of it SRAMs)
   * - Die, core
     - 4,066,691 um2, 3,979,676 um2
   * - Standard cells, utilization
     - 595,849 um2, 53.06%
   * - Wire length, vias
     - 2,508,836 um, 267,115

The project's own checks on the same layout, with sign-off's parasitics:
clock insertion 2.142 / 1.359 / 0.928 ns and skew 0.482 / 0.307 / 0.210 ns
over all 4,596 sinks (slow, typical, fast); the 231 functional port registers
within 0.028 ns of their mean; utilization 53.06% and aspect 1.250; no
TopMetal2 shape; no clock-path slew limit set. The scan shift simulation
passed on all eight chains and the four-state check on the RTL and the
netlist.

The idle-power check failed: idle standard-cell power was 8.05 mW against
39.14 mW at full load, 20.6%, above the 15% limit. The clock tree took
4.17 mW of it, and about 800 flops on ungated branches in the distributor,
assembler and crossings most of the rest. This stands open in
``signoff/pending`` and is the next work.

An earlier whole run on this layout (not recorded) failed structure and
crossings, which had no entries yet, and LVS and DRC, because the GDS had
been streamed from an earlier DEF; the entries were added and the GDS
streamed again before this run.

The bench, coverage and mutant checks of this run read RTL files that were
being edited at the time for run r005, so those three results are
superseded by the run of r005. The layout, timing, crossing and deck checks
judged the layout as built.
