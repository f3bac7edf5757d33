r003: clock tree, routing and the first GDS
===========================================

The r002 placement was taken through the new clock-tree, routing and
finishing stages (``make layout``, commit b746d93 and the constraints of
that time), and judged by the sign-off command's timing checks alone
(``--only slack,electrical,clocks``).

The clock is carried up the center strip to the die's middle and fans out
to a tap a band and to the port-register groups. SRAM clock pins are set
about 0.35 ns ahead of their registers by pad buffers, and the tree is
balanced again after timing repair.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS / TNS, slow (ns)
     - Hold WNS, fast (ns)
     - Notes
   * - Placement, ideal clocks
     - +0.620 / 0
     - -0.275
     -
   * - Clock tree
     - +0.865 / 0
     - +0.100
     - 947 hold cells
   * - Global route, after repair
     - +0.867
     - +0.047
     - 942 repair cells
   * - Final, extracted
     - +0.952 / 0
     - +0.020
     - router and antenna violations 0
   * - Sign-off, func
     - +1.011
     - +0.041
     -
   * - Sign-off, shift
     - -5.386
     - +0.028
     - one path, see below

Sign-off's clock figures: mean latency 2.21 ns, skew 0.22 ns, port skew
0.13 ns, clock-pin slew 54 ps at typical.

Three faults followed from this run:

- Shift setup failed by 5.5 ns on ``scan_in[0]`` into the first pclk flop
  of chain 0. The shift constraints gave that input 10 ns against ``clk``,
  so the one-period bound between the clocks could not hold. The input now
  counts from ``pclk``.
- The sign-off run read the flow platform's technology LEF, which lacks the
  TopMetal1 via rule of the power grid (ODB-0421). The sign-off
  configuration now names the kit's own LEFs.
- Utilization ended at 55.5% because the core had been sized from the scan
  netlist. The tree, hold cells and repair had grown the cell area by a
  factor of 1.196, so the floorplan now sizes the core for the routed area
  (run r004).
