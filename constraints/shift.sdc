# GRADE
# The core clock's functional period bounds the reset releases in common.tcl. It is the grade's: 7.2727 ns
# (137.5 MHz) unless a grade's file under constraints/ has set core_period before it sources this one. The
# shift clocks are the same at every grade.
if {![info exists core_period]} {
  set core_period 7.2727
}

# SHIFT CLOCKS
# The tester drives both clock ports from one 25 MHz source, in phase, so the two clocks are timed as one
# synchronous pair with their propagated latency. The scan hop from the pclk flops through the lockup latch
# to the clk flops gets its setup and hold checks there.
create_clock -name clk -period 40.0 [get_ports clk]
set_clock_uncertainty -setup 0.22 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]
create_clock -name pclk -period 40.0 [get_ports pclk]
set_clock_uncertainty -setup 0.22 [get_clocks pclk]
set_clock_uncertainty -hold 0.05 [get_clocks pclk]

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# TEST INPUTS
# Shift mode holds the scan enable high, so every chain shifts one bit a clock.
set_case_analysis 1 [get_ports scan_en]
# Test mode takes both resets from their pins and opens every clock gate, so the tester controls every flop.
set_case_analysis 1 [get_ports test_mode]

source constraints/common.tcl

# SCAN PORTS
# A quarter of the shift period is left to the tester on each side.
# Chain 0 starts on the pclk flops, ahead of its lockup latch, so its input counts from pclk.
set_input_delay {*}$apb_outside -max 10.0 [get_ports {scan_in[0]}]
set_input_delay {*}$apb_outside -min 0.0 [get_ports {scan_in[0]}]
set clk_scan_inputs [get_ports {scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_input_delay {*}$outside -max 10.0 $clk_scan_inputs
set_input_delay {*}$outside -min 0.0 $clk_scan_inputs
set_output_delay {*}$outside -max 10.0 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]

# CROSSING CAPTURE FLOPS
set pclk_capture_pins [get_pins {u_cdc.u_config_request_sync.stage1*/D u_cdc.u_enable_sync.stage1*/D \
  u_cdc.u_snapshot_request_sync.stage1*/D u_cdc.core_slices_per_picture*/D}]
# In shift mode every flop loads its scan input, so the functional inputs of the clk flops that take a
# word or a level from pclk carry nothing that is captured. Their hold check against pclk is dropped, since
# the pclk tree is about 0.7 ns shorter than the clk tree. Setup stays checked.
set_false_path -hold -from [get_clocks pclk] -to $pclk_capture_pins
