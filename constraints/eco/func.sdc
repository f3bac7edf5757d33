# ECO BUDGETS
# The revised top-level floorplan leaves the stream 4.0 ns outside the block
# and the coefficient inputs 3.6 ns.
set coefficient_input_max 3.6
set stream_output_max 4.0

source constraints/func.sdc
