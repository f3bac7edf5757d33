source [file join [file dirname [info script]] settings.tcl]

read_libraries
read_db $layout_dir/6_repair.odb
apply_tool_settings
read_constraints
source $wire_rc_script
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report_dir $layout_dir/reports
file mkdir $report_dir

# FILL
filler_placement $fill_cells
connect_supplies
check_placement

# FINAL CHECKS
check_supply_pins
check_macros
set antenna_count [check_antennas -report_file $report_dir/6_final_antenna.rpt]
drt::check_drc -output_file $report_dir/6_final_drc.rpt
set violation_count 0
if {[file exists $report_dir/6_final_drc.rpt]} {
  set report [open $report_dir/6_final_drc.rpt]
  set violation_count [regexp -all -line {^violation type} [read $report]]
  close $report
}

# CHECKPOINT
# Written ahead of extraction, which drops the router's patches
write_db $layout_dir/6_final.odb
write_def $layout_dir/6_final.def
write_verilog $layout_dir/6_final.v

# EXTRACTED TIMING
# Read at each corner with the capacitance scaled as sign-off scales its own extraction
extract_parasitics -ext_model_file $extraction_rules
write_spef $layout_dir/6_final.spef
read_corner_parasitics $layout_dir/6_final.spef

tee -quiet -file $report_dir/6_final_setup.rpt \
  {report_checks -path_delay max -corner slow -group_path_count 20 -sort_by_slack -fields {slew cap fanout} -digits 3}
tee -quiet -file $report_dir/6_final_hold.rpt \
  {report_checks -path_delay min -corner fast -group_path_count 20 -sort_by_slack -digits 3}
set clock_figures [report_clock_tree $report_dir/6_final]

# AREA
set cell_area 0.0
set macro_area 0.0
set fill_area 0.0
set cell_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getName] in $fill_cells} {
    set fill_area [expr {$fill_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cell_count
  }
}
set core [$block getCoreArea]
set die [$block getDieArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

puts "FINAL SUMMARY"
puts [format "  setup WNS %.3f ns  TNS %.3f ns (slow), hold WNS %.3f ns  TNS %.3f ns (fast)" \
  [worst_slack -max -corner $setup_corner] [total_negative_slack -max -corner $setup_corner] \
  [worst_slack -min -corner $hold_corner] [total_negative_slack -min -corner $hold_corner]]
puts [join $clock_figures "\n"]
puts "  router violations $violation_count, antenna violations $antenna_count"
puts [format "  %d cells of %.0f um2, macros %.0f um2, fill %.0f um2" $cell_count $cell_area $macro_area $fill_area]
puts [format "  die %.2f x %.2f um, core utilization %.4f" [expr {[$die dx] / double($dbu)}] \
  [expr {[$die dy] / double($dbu)}] [expr {($cell_area + $macro_area) / $core_area}]]
