# GRADE
# The core clock's period is the grade's: 7.2727 ns (137.5 MHz) unless a grade's file under constraints/
# has set core_period before it sources this one. Everything else here is the same at every grade.
if {![info exists core_period]} {
  set core_period 7.2727
}

# CORE CLOCK
create_clock -name clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 0.22 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# APB CLOCK
create_clock -name pclk -period 20.0 [get_ports pclk]
set_clock_uncertainty -setup 0.22 [get_clocks pclk]
set_clock_uncertainty -hold 0.05 [get_clocks pclk]

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# TEST INPUTS
# Functional operation keeps test mode off, so resets pass their synchronizers and clock gates follow their enables.
set_case_analysis 0 [get_ports test_mode]
# Functional operation keeps scan shift off, so every flop loads its functional data.
set_case_analysis 0 [get_ports scan_en]

source constraints/common.tcl

# CLOCK DOMAIN CROSSINGS
# Every signal between clk and pclk is a held word under a handshake or enters a two-flop synchronizer, so
# only its delay needs a bound. It is one core period each way, with no hold check between the clocks.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# SCAN PORTS
# Chain 0 starts on the pclk flops, so its input counts from pclk, as in shift mode
set_input_delay {*}$apb_outside -max 2.9 [get_ports {scan_in[0]}]
set_input_delay {*}$apb_outside -min 0.0 [get_ports {scan_in[0]}]
set clk_scan_inputs [get_ports {scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_input_delay {*}$outside -max 2.9 $clk_scan_inputs
set_input_delay {*}$outside -min 0.0 $clk_scan_inputs
set_output_delay {*}$outside -max 2.9 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]
