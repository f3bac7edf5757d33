# PLACEMENT
# The unbuffered scan_en net reads tens of nanoseconds late until its tree is built, and timed placement
# then buffers and sizes every net as if the clock were missed widely
set placement_scan_enable_timed 0
set placement_tool_settings 1
# Buffers and sizes for slew and load are left to the repair after placement, which takes only what a limit needs
set placement_global_options {-keep_resize_below_overflow 0}
set placement_repair_options {-slew_margin 5 -cap_margin 5}

# ROUTING
set slew_margin 5

# CONTROL TREES
# A buffer's load limit, in pF of pins and star wires, keeps its slew at the slow corner near 0.4 ns
set designed_control_trees 1
set control_tree_fanout 8
set control_tree_register_pins {RESET_B SCE}
set control_tree_root_buffer sg13g2_buf_16
set control_tree_pin_capacitance 0.0025
set control_tree_buffer_loads {sg13g2_buf_1 0.06 sg13g2_buf_2 0.12 sg13g2_buf_4 0.25 sg13g2_buf_8 0.5 sg13g2_buf_16 1.0}

# CLOCK TREE
set sram_hold_delay_cell sg13g2_dlygate4sd3_1
set sram_hold_cell_delay 0.30
set sram_hold_least_miss 0.15
set sram_hold_most_cells 3
