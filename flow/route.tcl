source [file join [file dirname [info script]] settings.tcl]

read_libraries
read_db $layout_dir/5_cts.odb
apply_tool_settings
read_constraints
source $wire_rc_script
scale_wire_capacitance
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report_dir $layout_dir/reports
file mkdir $report_dir

set_routing_layers -signal $signal_layers -clock $trunk_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# GLOBAL ROUTE
file delete $report_dir/6_route_congestion.rpt
global_route -congestion_report_file $report_dir/6_route_congestion.rpt -verbose
estimate_parasitics -global_routing
set routed_wns [worst_slack -max -corner $setup_corner]
set routed_tns [total_negative_slack -max -corner $setup_corner]
set routed_hold [worst_slack -min -corner $hold_corner]

# REPAIR ON GLOBAL ROUTES
set before [llength [$block getInsts]]
if {$route_repair_first} {
  repair_design
}
repair_timing -setup -setup_margin $setup_margin {*}$route_setup_options
repair_hold $hold_margin
# Hold buffers come after the first repair and can drive a long wire to an SRAM pin, and sign-off reads
# slews at the maximum RC, so slew and capacitance are repaired again with a margin
if {$route_repair_last} {
  repair_design -slew_margin $slew_margin -cap_margin $slew_margin
}
# That repair can resize the hold buffers' drivers, so hold is repaired once more
repair_hold $hold_margin
if {$route_area_recovery} {
  repair_timing -recover_power 100 -setup_margin $setup_margin
  repair_hold $hold_margin
}
set repair_count [expr {[llength [$block getInsts]] - $before}]
detailed_placement
check_placement

global_route -congestion_report_file $report_dir/6_route_congestion.rpt
estimate_parasitics -global_routing
tee -quiet -file $report_dir/6_route_setup.rpt \
  {report_checks -path_delay max -corner slow -group_path_count 20 -sort_by_slack -fields {slew cap fanout} -digits 3}
tee -quiet -file $report_dir/6_route_hold.rpt \
  {report_checks -path_delay min -corner fast -group_path_count 20 -sort_by_slack -digits 3}
set repaired_wns [worst_slack -max -corner $setup_corner]
set repaired_tns [total_negative_slack -max -corner $setup_corner]
set repaired_hold [worst_slack -min -corner $hold_corner]
set congested 0
if {[file exists $report_dir/6_route_congestion.rpt]} {
  set report [open $report_dir/6_route_congestion.rpt]
  set congested [regexp -all {violation type} [read $report]]
  close $report
}

# ANTENNAS
# Diodes go in on the global routes, so that the detailed router meets them as pins
set before [llength [$block getInsts]]
repair_antennas $antenna_cell -ratio_margin $antenna_margin
set diode_count [expr {[llength [$block getInsts]] - $before}]
detailed_placement
check_placement
connect_supplies

# DETAILED ROUTE
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -output_drc $report_dir/6_route_drc.rpt -bottom_routing_layer $bottom_layer \
  -top_routing_layer $top_layer -verbose 1
set antenna_count [check_antennas -report_file $report_dir/6_route_antenna.rpt]

# ROUTING SUMMARY
set violation_count 0
if {[file exists $report_dir/6_route_drc.rpt]} {
  set report [open $report_dir/6_route_drc.rpt]
  set violation_count [regexp -all -line {^violation type} [read $report]]
  close $report
}
set wire_length 0
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire ne "NULL" && ![$net isSpecial]} {
    incr wire_length [$wire getLength]
  }
}

puts "ROUTING SUMMARY"
puts [format "  global route: setup WNS %.3f ns  TNS %.3f ns (slow), hold WNS %.3f ns (fast)" \
  $routed_wns $routed_tns $routed_hold]
puts [format "  after repair: setup WNS %.3f ns  TNS %.3f ns (slow), hold WNS %.3f ns (fast)" \
  $repaired_wns $repaired_tns $repaired_hold]
puts "  repair added $repair_count cells, antenna repair $diode_count cells, $congested congested gcells"
puts "  router violations $violation_count, antenna violations $antenna_count"
puts [format "  signal wire length %.0f um" [expr {double($wire_length) / $dbu}]]

# CHECKPOINT
write_db $layout_dir/6_route.odb
write_def $layout_dir/6_route.def
write_verilog $layout_dir/6_route.v
