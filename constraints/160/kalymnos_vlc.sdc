# 160 MHZ GRADE
# The grade differs from 137.5 MHz only in the core clock's functional period, 6.25 ns, and in what derives
# from it: the bound on the crossings between clk and pclk and on the reset releases, one core period each.
# The pclk and shift clocks, uncertainty, derates and every port budget in ns are those of 137.5 MHz.
set core_period 6.25

# LAYOUT CONSTRAINTS
# The layout is built against this grade, so that one layout signs off at both grades. It serves the ECO
# revision too, which may not move or resize the stream's registers, their fan-out or their clock, so the
# stream is built here for what the ECO needs of it:
# - the stream outputs against the ECO's budget of 4.0 ns and 0.3 ns more, which the ECO's pin buffer takes,
#   with the load of the ECO's wire to the north-east pins, about 0.1 pF;
# - m_axis_tready with 0.3 ns more than its budget of 2.9 ns, which the ECO's pin buffer and the wire from
#   the north-east pins take. Run r012 timed that at 0.22 to 0.25 ns on the release 1.1 layout at 160 MHz.
set stream_output_max 4.3
set stream_ready_input_max 3.2

source constraints/kalymnos_vlc.sdc

set_load 0.1 $stream_outputs
