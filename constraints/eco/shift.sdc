# ECO BUDGETS
# The stream leaves from the north edge after the ECO, and the coefficient source sits further away
set coefficient_input_max 3.6
set stream_output_max 4.0

source constraints/shift.sdc
