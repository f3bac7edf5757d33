# 160 MHZ GRADE
# The grade differs from 137.5 MHz only in the core clock's functional period, 6.25 ns, and in what derives
# from it: the bound on the crossings between clk and pclk and on the reset releases, one core period each.
# The pclk and shift clocks, uncertainty, derates and every port budget in ns are those of 137.5 MHz.
set core_period 6.25

# ECO BUDGETS
# The revised top-level floorplan leaves the stream 4.0 ns outside the block
# and the coefficient inputs 3.6 ns.
set coefficient_input_max 3.6
set stream_output_max 4.0

source constraints/func.sdc
