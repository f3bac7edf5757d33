# 160 MHZ GRADE
# The grade differs from 137.5 MHz only in the core clock's functional period, 6.25 ns, and in what derives
# from it: the bound on the crossings between clk and pclk and on the reset releases, one core period each.
# The pclk and shift clocks, uncertainty, derates and every port budget in ns are those of 137.5 MHz.
set core_period 6.25

source constraints/func.sdc
