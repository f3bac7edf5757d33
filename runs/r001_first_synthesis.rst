r001: first synthesis and the lane count
========================================

The whole RTL at ``LANES = 4`` was synthesized at the slow corner with the
technology LEF for wire estimates and the flow's constraints
(``make synth``, RTL of commit 2278a6e).

.. list-table::
   :header-rows: 1

   * - LANES
     - Cells
     - Without buffers
     - Registers
     - Standard-cell area (um2, without buffers)
   * - 4
     - 25,884
     - 23,624
     - 4,734
     - 404,384
   * - 3 (trial)
     - 20,394
     -
     -
     -

Four lanes come nearer the planned 32,000 cells, and scan, the clock tree
and hold repair add to that count, so we keep ``LANES = 4`` and the
four-band floorplan. The three-lane floorplan was therefore not placed.

The synthesis estimate met the clock with only 0.01 ns in hand. Its worst
paths were the assembler's FIFO read pointer to the TKEEP register, the
lane's DC difference (bank coefficient to ``class_value``) and the encoder's
first shift. The equivalence check of the netlist against the RTL passed.
