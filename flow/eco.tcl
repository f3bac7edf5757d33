source [file join [file dirname [info script]] settings.tcl]

set base_dir $::env(BASE_LAYOUT_DIR)
set report_dir $layout_dir/reports
file mkdir $report_dir

read_libraries
read_db $base_dir/6_final.odb
apply_tool_settings
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
source $wire_rc_script
set_routing_layers -signal $signal_layers -clock $trunk_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]

proc um {value} {
  expr {double($value) / $::dbu}
}

set stream_ports [lsort -dictionary [lmap port [get_ports m_axis_*] {get_full_name $port}]]
set coefficient_ports [get_ports {coef_valid coef_data[*] coef_first coef_comp[*]}]
set stream_outputs [get_ports -filter "direction == output" m_axis_*]

# Worst setup and hold of the stream and coefficient paths, and of the whole design
proc port_slacks {label} {
  global setup_corner hold_corner stream_outputs coefficient_ports
  set lines {}
  foreach {name paths} [list "stream outputs" [list -to $stream_outputs] \
      "m_axis_tready" [list -from [get_ports m_axis_tready]] "coefficient inputs" [list -from $coefficient_ports]] {
    set setup [get_property [lindex [find_timing_paths -path_delay max -corner $setup_corner {*}$paths] 0] slack]
    set hold [get_property [lindex [find_timing_paths -path_delay min -corner $hold_corner {*}$paths] 0] slack]
    lappend lines [format "  %-10s %-20s setup %7.3f ns (slow), hold %7.3f ns (fast)" $label $name $setup $hold]
  }
  lappend lines [format "  %-10s %-20s setup %7.3f ns (slow), hold %7.3f ns (fast)" $label "whole design" \
    [worst_slack -max -corner $setup_corner] [worst_slack -min -corner $hold_corner]]
  return $lines
}

proc report_stream_paths {prefix} {
  global stream_outputs coefficient_ports setup_corner hold_corner
  tee -quiet -file ${prefix}_ports_setup.rpt [list report_checks -path_delay max -corner $setup_corner \
    -to $stream_outputs -group_path_count 5 -fields {slew cap fanout} -digits 3]
  tee -quiet -append -file ${prefix}_ports_setup.rpt [list report_checks -path_delay max -corner $setup_corner \
    -from [get_ports m_axis_tready] -group_path_count 3 -digits 3]
  tee -quiet -append -file ${prefix}_ports_setup.rpt [list report_checks -path_delay max -corner $setup_corner \
    -from $coefficient_ports -group_path_count 3 -digits 3]
  tee -quiet -file ${prefix}_ports_hold.rpt [list report_checks -path_delay min -corner $hold_corner \
    -to $stream_outputs -group_path_count 3 -digits 3]
  tee -quiet -append -file ${prefix}_ports_hold.rpt [list report_checks -path_delay min -corner $hold_corner \
    -from $coefficient_ports -group_path_count 3 -digits 3]
}

# BEFORE THE ECO
# The base layout with its own extraction, timed against the new budgets
read_corner_parasitics $base_dir/6_final.spef $layout_dir/base
report_stream_paths $report_dir/eco_before
set before_figures [port_slacks before]

# BASE STATE
# Standard cells are counted without fill, as sign-off counts placed cells
proc counted {inst} {
  expr {![[$inst getMaster] isBlock] && [[$inst getMaster] getName] ni $::fill_cells}
}

set base_places [dict create]
set base_count 0
foreach inst [$block getInsts] {
  if {[counted $inst]} {
    incr base_count
  }
  dict set base_places [$inst getName] [list [$inst getPlacementStatus] [$inst getLocation] [$inst getOrient]]
}

# ECO STRIP
# The floorplan kept a strip along the east half of the north edge free of cells for this stage
set strip_y0 [expr {[$core yMax] - round($eco_strip_height * $dbu)}]
set strip_blockages 0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$box yMin] == $strip_y0 && [$box yMax] == [$core yMax] && [$box xMax] == [$core xMax]} {
    odb::dbBlockage_destroy $blockage
    incr strip_blockages
  }
}
if {$strip_blockages != 1} {
  error "eco: found $strip_blockages placement blockages along the north edge, expected one"
}

global_route -start_incremental

# STREAM PINS
# The base stacks the stream's registers up the east edge in bus order, so the pins run in bus order
# westward from the north-east corner, and every port gets about the same length of wire.
set pin_x1 [um [$core xMax]]
set pin_x0 [expr {$pin_x1 - $stream_pin_span}]
set pin_step [expr {$stream_pin_span / [llength $stream_ports]}]
set die_top [um [$die yMax]]
set index 0
set pin_x [dict create]
foreach name $stream_ports {
  set x [expr {round(($pin_x1 - ($index + 0.5) * $pin_step) / $track_pitch_x) * $track_pitch_x}]
  place_pin -pin_name $name -layer $pin_ver_layer -location [list $x $die_top] \
    -pin_size [list $pin_width $pin_length] -force_to_die_boundary
  dict set pin_x $name $x
  incr index
}

# PIN BUFFERS
# Each moved port gets a buffer in the strip right below its pin, and its old port buffer drives the long
# wire to it. The clock tree stage had held both ends of every port net, so the hold is lifted for the edit
# and set again on the new port nets.
set pin_buffer sg13g2_buf_2
set row_height [um [[[lindex [$block getRows] 0] getSite] getHeight]]
set buffer_y [expr {[um [$core yMax]] - $row_height}]
set held {}
set added {}
set edited_nets {}
foreach name $stream_ports {
  set term [$block findBTerm $name]
  set net [$term getNet]
  foreach iterm [$net getITerms] {
    lappend held [$iterm getInst]
    unset_dont_touch [sta::db_to_sta_inst [$iterm getInst]]
  }
  unset_dont_touch [sta::db_to_sta_net $net]
  set location [list [dict get $pin_x $name] $buffer_y]
  if {[$term getIoType] eq "INPUT"} {
    set loads [lmap iterm [$net getITerms] {sta::db_to_sta_pin $iterm}]
    set buffer [insert_buffer -buffer_cell $pin_buffer -load_pins $loads -location $location \
      -buffer_name eco_pin_buffer -net_name eco_pin_net]
  } else {
    set buffer [insert_buffer -buffer_cell $pin_buffer -net [sta::db_to_sta_net $net] -location $location \
      -buffer_name eco_pin_buffer -net_name eco_pin_net]
  }
  set inst [sta::sta_to_db_inst $buffer]
  lappend added $inst
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
      lappend edited_nets [$iterm getNet]
    }
  }
}
foreach inst [concat $held $added] {
  set_dont_touch [sta::db_to_sta_inst $inst]
}
foreach name $stream_ports {
  set_dont_touch [sta::db_to_sta_net [[$block findBTerm $name] getNet]]
}

# PLACEMENT
# Every cell of the base is locked, so only the new buffers move to legal sites. The strip holds no fill,
# so the base's fill can stay.
foreach inst [$block getInsts] {
  if {[dict exists $base_places [$inst getName]]} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
dict for {name place} $base_places {
  [$block findInst $name] setPlacementStatus [lindex $place 0]
}
check_placement
connect_supplies

# WIRES OF THE EDITED NETS
set edited_nets [lsort -unique $edited_nets]
foreach net $edited_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file $report_dir/eco_congestion.rpt

# JUDGED AT GLOBAL ROUTE
estimate_parasitics -global_routing
report_stream_paths $report_dir/eco_global_route
set global_route_figures [port_slacks "global"]
puts "ECO AT GLOBAL ROUTE"
puts [join $global_route_figures "\n"]

# The report also holds the base's own congestion markers, so only those on the ECO's nets count
set edited_names [lmap net $edited_nets {$net getName}]
set congested 0
set report [open $report_dir/eco_congestion.rpt]
foreach line [split [read $report] "\n"] {
  if {[regexp {^\s*srcs:(.*)} $line -> sources]} {
    foreach source $sources {
      if {[regsub {^net:} $source {} name] && $name in $edited_names} {
        incr congested
        break
      }
    }
  }
}
close $report
# Global routes read setup 0.2 to 0.5 ns worse than sign-off on these paths (run r012), and the detailed
# router clears single tracks of overflow, so both are reported here and judged by sign-off
puts "  $congested congested gcell edges on the [llength $edited_nets] nets of the ECO"

# DETAILED ROUTE
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -output_drc $report_dir/eco_route_drc.rpt -bottom_routing_layer $bottom_layer \
  -top_routing_layer $top_layer -verbose 1

# FILL
filler_placement $fill_cells
connect_supplies
check_placement

# FINAL CHECKS
check_supply_pins
check_macros
set antenna_count [check_antennas -report_file $report_dir/eco_antenna.rpt]
drt::check_drc -output_file $report_dir/eco_drc.rpt
set violation_count 0
if {[file exists $report_dir/eco_drc.rpt]} {
  set report [open $report_dir/eco_drc.rpt]
  set violation_count [regexp -all -line {^violation type} [read $report]]
  close $report
}

# CHECKPOINT
write_db $layout_dir/6_final.odb
write_def $layout_dir/6_final.def
write_verilog $layout_dir/6_final.v

# EXTRACTED TIMING
extract_parasitics -ext_model_file $extraction_rules
write_spef $layout_dir/6_final.spef
read_corner_parasitics $layout_dir/6_final.spef
report_stream_paths $report_dir/eco_final
set final_figures [port_slacks after]
foreach paths [list [list -to $stream_outputs] [list -from [get_ports m_axis_tready]]] {
  foreach {kind corner} [list max $setup_corner min $hold_corner] {
    set slack [get_property [lindex [find_timing_paths -path_delay $kind -corner $corner {*}$paths] 0] slack]
    if {$slack < 0} {
      puts "eco: a moved port path misses by [expr {-$slack}] ns ($kind, $corner) on the flow's extraction"
    }
  }
}
tee -quiet -file $report_dir/eco_final_setup.rpt \
  {report_checks -path_delay max -corner slow -group_path_count 20 -sort_by_slack -fields {slew cap fanout} -digits 3}
tee -quiet -file $report_dir/eco_final_hold.rpt \
  {report_checks -path_delay min -corner fast -group_path_count 20 -sort_by_slack -digits 3}

# SUMMARY
set added_count 0
set moved_count 0
foreach inst [$block getInsts] {
  if {![counted $inst]} {
    continue
  }
  set name [$inst getName]
  if {![dict exists $base_places $name]} {
    incr added_count
  } elseif {[lrange [dict get $base_places $name] 1 2] ne [list [$inst getLocation] [$inst getOrient]]} {
    incr moved_count
  }
}
puts "ECO SUMMARY"
puts [join $before_figures "\n"]
puts [join $global_route_figures "\n"]
puts [join $final_figures "\n"]
puts "  [llength $stream_ports] pins moved to the north edge, [llength $edited_nets] nets routed again"
puts [format "  %d standard cells in the base, %d added and %d moved (%.2f%%)" $base_count $added_count $moved_count \
  [expr {100.0 * ($added_count + $moved_count) / $base_count}]]
puts "  router violations $violation_count, antenna violations $antenna_count"
