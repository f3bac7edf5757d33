kind = "block"
kit = "ihp-sg13g2"
cells = 64000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[[corner]]
name = "slow_1p08V_125C"
role = "slow"
rc = "max"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
rc = "nom"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
rc = "min"

[timing]
max_delay_ns = 7.2727

# FUNCTIONAL CLOCKS
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 7.2727
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.22]

# SCAN SHIFT CLOCKS
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = "pclk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.22]
optional = true

# FUNCTIONAL PORT BUDGETS
[[timing.port]]
name = "coef_*"
modes = ["func"]
input_ns = [0.0, 2.9]
output_ns = [0.0, 2.9]
driver = "sg13g2_buf_4"
load_ff = 15

[[timing.port]]
name = "size_*"
modes = ["func"]
output_ns = [0.0, 3.3]
driver = "sg13g2_buf_4"
load_ff = 15

[[timing.port]]
name = "m_axis_*"
modes = ["func"]
input_ns = [0.0, 2.9]
output_ns = [0.0, 2.9]
driver = "sg13g2_buf_4"
load_ff = 15

[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]
driver = "sg13g2_buf_4"
load_ff = 15

# THROUGHPUT
[[goal]]
figure = "bench_coefficients_per_cycle"
min = 2.9

[[goal]]
figure = "coefficients_per_lane_cycle"
value = "bench_coefficients_per_cycle / bench_lanes"
min = 0.97

# OUTLINE
# 53% utilization at 1.25:1 from the areas at RTL freeze: core 2230.56 x 1784.16 um, die 2250.72 x 1806.84 um
[[goal]]
figure = "die_area_um2"
max = 4070000

# AREA RECOVERY
# Revision B implements the released RTL again: routed standard cells at least 5% below release 1.3's 613,900 um2
[[goal]]
figure = "cell_area_um2"
max = 583205
