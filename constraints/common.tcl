# PORT DRIVE AND LOAD
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.015 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set apb_outside [at_mean_arrival pclk]

# BUDGETS
# A revision that moves the stream or the coefficient inputs sets its own budgets before it sources this file
if {![info exists coefficient_input_max]} {
  set coefficient_input_max 2.9
}
if {![info exists stream_output_max]} {
  set stream_output_max 2.9
}
# The layout's own constraints may ask the stream ready for more than its budget, never the sign-off modes
if {![info exists stream_ready_input_max]} {
  set stream_ready_input_max 2.9
}

# COEFFICIENT INPUT
set coefficient_inputs [get_ports {coef_valid coef_data[*] coef_first coef_comp[*]}]
set_input_delay {*}$outside -max $coefficient_input_max $coefficient_inputs
set_input_delay {*}$outside -min 0.0 $coefficient_inputs
set_output_delay {*}$outside -max 2.9 [get_ports coef_ready]
set_output_delay {*}$outside -min 0.0 [get_ports coef_ready]

# SIZE REPORTS
set size_outputs [get_ports {size_valid[*] size_bytes[*]}]
set_output_delay {*}$outside -max 3.3 $size_outputs
set_output_delay {*}$outside -min 0.0 $size_outputs

# OUTPUT STREAM
set stream_outputs [get_ports {m_axis_tvalid m_axis_tdata[*] m_axis_tkeep[*] m_axis_tlast m_axis_tuser[*]}]
set_input_delay {*}$outside -max $stream_ready_input_max [get_ports m_axis_tready]
set_input_delay {*}$outside -min 0.0 [get_ports m_axis_tready]
set_output_delay {*}$outside -max $stream_output_max $stream_outputs
set_output_delay {*}$outside -min 0.0 $stream_outputs

# APB
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$apb_outside -max 8.0 $apb_inputs
set_input_delay {*}$apb_outside -min 0.0 $apb_inputs
set_output_delay {*}$apb_outside -max 8.0 $apb_outputs
set_output_delay {*}$apb_outside -min 0.0 $apb_outputs

# RESETS
# Both resets assert at any time and are released through two-flop synchronizers, so they get no port
# delay. Each is bounded to one core period from its pin instead, which also covers the path to every flop
# that test_mode opens. Hold is not checked, because the synchronizers take a release near a clock edge
# and a tester holds both resets still while it shifts.
set_max_delay $core_period -ignore_clock_latency -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]
