r002: first placement on the designed floorplan
===============================================

The r001 netlist was placed on the designed floorplan (``make place``,
commit 2f7b18c): flops swapped for scan flops after the floorplan, eight
chains stitched by location after global placement, then buffering, setup
repair and detailed placement.

.. image:: pictures/r002_place.png
   :width: 640

The outline follows from 53% utilization at 1.25:1:

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Standard cells before scan
     - 424,588 um2
   * - Scan swap and lockup latch
     - 68,744 um2
   * - Macros
     - 1,515,577 um2
   * - Core (sum / 0.53)
     - 2,176.80 x 1,742.58 um
   * - Utilization at floorplan, aspect
     - 0.530, 1.249

Placement figures (``build/kalymnos_vlc/layout/logs/4_place.log``)::

  setup WNS 0.521 ns  TNS 0.000 ns  (slow, target -0.36 ns)
  before setup repair: WNS -0.642 ns  TNS -19.220 ns
  hold  WNS -0.293 ns  TNS -109.667 ns  (fast)
  32760 cells of 542224 um2, 16 macros
  core utilization 0.5425
  global route: 0 congested gcells

Before setup repair the failing paths were the distributor's ready decision
(``u_dist.lane`` to ``coef_ready``, 18 levels, -0.63 ns), the reset
synchronizer's release into about 4,700 flops (recovery, -0.64 ns) and
``m_axis_tready`` into the 94 load enables of the output buffer (-0.33 ns).
Repair buffered the two high-fanout nets and sized the ready logic, so no
RTL change was needed for placement. The DC difference adder in the lane
classifier (+0.10 ns before repair) is the nearest logic path and is watched
after the clock tree.

Placement density by strip was 10% west, 22% in the bank column, 39% in the
center, 26% in the ring column and 13% east. The hold misses (-0.29 ns) are
the SRAM data inputs, as the review expected, and are left to the repair
after the clock tree. Not run here: detailed routing, DRC and the sign-off
timing with parasitics.
