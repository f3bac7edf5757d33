source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] endpoint_classes.tcl]

# REPAIR ON EXTRACTED PARASITICS
# After detailed routing, the layout is extracted and read at each corner as sign-off reads it. Setup and
# hold are repaired on that extraction, with the nets that the repair changes estimated from their global
# routes, and only the changed nets are routed again.

read_libraries
read_db $layout_dir/6_route.odb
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

proc extract_and_read {spef} {
  global extraction_rules
  extract_parasitics -ext_model_file $extraction_rules
  write_spef $spef
  read_corner_parasitics $spef
}

proc timing_line {label} {
  global setup_corner hold_corner
  format "  %-16s setup WNS %.3f ns  TNS %.3f ns (slow), hold WNS %.3f ns  TNS %.3f ns (fast)" $label \
    [worst_slack -max -corner $setup_corner] [total_negative_slack -max -corner $setup_corner] \
    [worst_slack -min -corner $hold_corner] [total_negative_slack -min -corner $hold_corner]
}

# Cells by kind, for the stage's count of what each repair added
proc cell_kinds {} {
  global fill_cells
  set kinds [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] || $master in $fill_cells} {
      continue
    }
    dict incr kinds $master
  }
  return $kinds
}

# BEFORE
extract_and_read $layout_dir/6_repair_before.spef
report_endpoint_classes $report_dir/6_repair_before_setup.rpt max $setup_corner $routed_class_limit
report_endpoint_classes $report_dir/6_repair_before_hold.rpt min $hold_corner $routed_class_limit
set before_line [timing_line "extracted"]
puts $before_line

# STATE OF THE ROUTED LAYOUT
# Each instance's master and place, and each net's pins, so that what the repair changes can be found
set before_cells [cell_kinds]
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [list [[$inst getMaster] getName] [$inst getPlacementStatus] [$inst getLocation]]
}
proc net_pins {net} {
  lsort [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]
}
set net_signatures [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set net_signatures [$net getName] [net_pins $net]
  }
}

# REPAIR
# Changed nets are estimated from their global routes; the others keep the extraction, read after the estimate
global_route -start_incremental
estimate_parasitics -global_routing
read_corner_parasitics $layout_dir/6_repair_before.spef
set before_count [llength [$block getInsts]]
repair_timing -setup -setup_margin $routed_setup_margin
set setup_cells [cell_kinds]
repair_hold $routed_hold_margin

# AREA RECOVERY
set recovery_kept 0
if {$routed_area_recovery} {
  set kept_size {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst isDoNotTouch]} {
      continue
    }
    foreach term [$inst getITerms] {
      if {[$term isOutputSignal] && [$term getNet] ne "NULL" &&
          [get_property [sta::db_to_sta_net [$term getNet]] capacitance] > $recovery_load_limit} {
        lappend kept_size $inst
        $inst setDoNotTouch 1
        break
      }
    }
  }
  set recovery_kept [llength $kept_size]
  repair_timing -recover_power 100 -setup_margin [expr {$routed_setup_margin + $hold_downsize_guard}]
  foreach inst $kept_size {
    $inst setDoNotTouch 0
  }
  repair_hold $routed_hold_margin
}
set recovered_cells [cell_kinds]

# HOLD CELL SIZES
# A largest delay cell gives 0.24 ns at the fast corner, so a pin that needed a little hold took far more. With
# hold_downsize_cells set, each one whose hold slack is above the margin by more than hold_downsize_step is
# tried at the sizes of that list in turn, and the first that keeps the margin and hold_downsize_guard at both
# corners stays. The guard covers the wires of the changed cells, which are estimated until they are routed.
set hold_downsized 0
if {$hold_downsize_cells ne {}} {
  set large $hold_downsize_from
  set candidates {}
  foreach cell [get_cells -filter "ref_name == $large"] {
    if {[string match spare_* [get_full_name $cell]]} {
      continue
    }
    set slack [get_property [get_pins -of_objects $cell -filter "direction == output"] slack_min]
    if {[string is double -strict $slack] && $slack < 10 && $slack > $routed_hold_margin + $hold_downsize_step} {
      lappend candidates [list $cell $slack]
    }
  }
  # A smaller cell also lightens its driver, which speeds the driver's other paths, so the design's worst hold
  # may not fall under where it stood
  set hold_floor [expr {min([worst_slack -min], $routed_hold_margin)}]
  foreach candidate [lsort -real -decreasing -index 1 $candidates] {
    set cell [lindex $candidate 0]
    set output [get_pins -of_objects $cell -filter "direction == output"]
    set kept 0
    foreach master $hold_downsize_cells {
      replace_cell $cell [lindex [get_lib_cells */$master] 0]
      if {[get_property $output slack_min] >= $routed_hold_margin + $hold_downsize_guard &&
          [get_property $output slack_max] >= 0 && [worst_slack -min] >= $hold_floor} {
        set kept 1
        break
      }
    }
    if {$kept} {
      incr hold_downsized
    } else {
      replace_cell $cell [lindex [get_lib_cells */$large] 0]
    }
  }
}
set hold_cells [cell_kinds]

# CLOCK PIN SLEW
# Routing can lengthen a leaf's wires past what the tree's sizing read on global routes, so a leaf buffer whose
# farthest clock pin reads above routed_clock_slew takes the next size. A leaf of the largest size gets a twin
# at the middle of the pins over the limit, which then hang on the twin.
set clock_resized {}
set clock_split 0
if {$routed_clock_slew > 0} {
  set dbu [$block getDbUnitsPerMicron]
  foreach inst [$block getInsts] {
    set position [lsearch -exact $tree_sizes [[$inst getMaster] getName]]
    if {![string match clock_leaf_* [$inst getName]] || $position < 0} {
      continue
    }
    set net [[$inst findITerm X] getNet]
    set slow_pins {}
    foreach term [$net getITerms] {
      if {[$term getIoType] eq "INPUT" && ![string match clock_* [[$term getInst] getName]] &&
          [get_property [sta::db_to_sta_pin $term] slew_max] > $routed_clock_slew} {
        lappend slow_pins $term
      }
    }
    if {[llength $slow_pins] == 0} {
      continue
    }
    set leaf [sta::db_to_sta_inst $inst]
    if {$position < [llength $tree_sizes] - 1} {
      unset_dont_touch $leaf
      replace_cell $leaf [lindex [get_lib_cells */[lindex $tree_sizes [expr {$position + 1}]]] 0]
      set_dont_touch $leaf
      lappend clock_resized [$inst getName]
      continue
    }
    set x 0.0
    set y 0.0
    foreach term $slow_pins {
      set box [[$term getInst] getBBox]
      set x [expr {$x + [$box xCenter]}]
      set y [expr {$y + [$box yCenter]}]
    }
    # The twin hangs on the nearest net above the leaf with room for one more load under the fan-out limit,
    # through one buffer for each level it climbs, so the pins keep their number of stages
    set source_net [[$inst findITerm A] getNet]
    set climbed 0
    while {[llength [$source_net getITerms]] > $tree_fanout} {
      set driver NULL
      foreach term [$source_net getITerms] {
        if {[$term isOutputSignal]} {
          set driver [$term getInst]
        }
      }
      if {$driver eq "NULL" || ![string match clock_* [$driver getName]] || [$driver findITerm A] eq "NULL"} {
        set source_net NULL
        break
      }
      set source_net [[$driver findITerm A] getNet]
      incr climbed
    }
    if {$source_net eq "NULL"} {
      puts "CLOCK PIN SLEW: no net above [$inst getName] has room for a twin"
      continue
    }
    set x [expr {round($x / [llength $slow_pins])}]
    set y [expr {round($y / [llength $slow_pins])}]
    unset_dont_touch [sta::db_to_sta_net $source_net]
    unset_dont_touch [sta::db_to_sta_net $net]
    set input_net $source_net
    set twin_nets {}
    for {set step 0} {$step <= $climbed} {incr step} {
      set twin [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $tree_sizes 1]] [$inst getName]_twin$step]
      set twin_net [odb::dbNet_create $block [$inst getName]_twin${step}_net]
      $twin_net setSigType CLOCK
      [$twin findITerm A] connect $input_net
      [$twin findITerm X] connect $twin_net
      $twin setLocation $x $y
      $twin setPlacementStatus PLACED
      set_dont_touch [sta::db_to_sta_inst $twin]
      lappend twin_nets $twin_net
      set input_net $twin_net
    }
    foreach term $slow_pins {
      $term disconnect
      $term connect $input_net
    }
    foreach kept [concat [list $source_net $net] $twin_nets] {
      set_dont_touch [sta::db_to_sta_net $kept]
    }
    incr clock_split
  }
}

# PLACEMENT OF THE NEW CELLS
# Every cell that was there before keeps its site, so only new cells and clock leaves sized up move
foreach inst [$block getInsts] {
  if {[dict exists $masters [$inst getName]] && [$inst getName] ni $clock_resized} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name]} {
    $inst setPlacementStatus [lindex [dict get $masters $name] 1]
  }
}
check_placement
connect_supplies

# WIRES TO ROUTE AGAIN
# A net is routed again if its pins changed, or if it reaches a new or resized cell, whose pins lie elsewhere
set changed_nets [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name] && [lindex [dict get $masters $name] 0] eq [[$inst getMaster] getName] &&
      [lindex [dict get $masters $name] 2] eq [$inst getLocation]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set changed_nets [$net getName] $net
    }
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {![dict exists $net_signatures $name] || [dict get $net_signatures $name] ne [net_pins $net]} {
    dict set changed_nets $name $net
  }
}
set destroyed 0
dict for {name net} $changed_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "REPAIR: [expr {[llength [$block getInsts]] - $before_count}] cells more, [dict size $changed_nets] nets changed, $destroyed wires taken out"
global_route -end_incremental -congestion_report_file $report_dir/6_repair_congestion.rpt

# DETAILED ROUTE OF THE CHANGED NETS
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -output_drc $report_dir/6_repair_drc.rpt -bottom_routing_layer $bottom_layer \
  -top_routing_layer $top_layer -verbose 1
set antenna_count [check_antennas -report_file $report_dir/6_repair_antenna.rpt]
set violation_count 0
if {[file exists $report_dir/6_repair_drc.rpt]} {
  set report [open $report_dir/6_repair_drc.rpt]
  set violation_count [regexp -all -line {^violation type} [read $report]]
  close $report
}

# AFTER
extract_and_read $layout_dir/6_repair_after.spef
report_endpoint_classes $report_dir/6_repair_after_setup.rpt max $setup_corner $routed_class_limit
report_endpoint_classes $report_dir/6_repair_after_hold.rpt min $hold_corner $routed_class_limit
set after_line [timing_line "after repair"]

# CELLS ADDED, BY KIND AND BY REPAIR
proc kind_changes {from to} {
  set lines {}
  foreach master [lsort -unique [concat [dict keys $from] [dict keys $to]]] {
    set a [expr {[dict exists $from $master] ? [dict get $from $master] : 0}]
    set b [expr {[dict exists $to $master] ? [dict get $to $master] : 0}]
    if {$a != $b} {
      lappend lines [format "    %-24s %+5d" $master [expr {$b - $a}]]
    }
  }
  return $lines
}
set report [open $report_dir/6_repair_cells.rpt w]
puts $report "setup repair, cells by kind"
puts $report [join [kind_changes $before_cells $setup_cells] "\n"]
puts $report "hold repair and area recovery, cells by kind"
puts $report [join [kind_changes $setup_cells $recovered_cells] "\n"]
puts $report "hold cell sizes, cells by kind"
puts $report [join [kind_changes $recovered_cells $hold_cells] "\n"]
close $report

puts "REPAIR SUMMARY"
puts $before_line
puts $after_line
puts "  setup repair: [join [kind_changes $before_cells $setup_cells] {, }]"
puts "  hold repair and area recovery: [join [kind_changes $setup_cells $recovered_cells] {, }]"
puts "  area recovery: drivers of more than $recovery_load_limit pF kept at their size: $recovery_kept"
puts "  hold cell sizes: [join [kind_changes $recovered_cells $hold_cells] {, }]"
puts "  hold cells made smaller: $hold_downsized"
puts "  clock leaf buffers for pin slew: [llength $clock_resized] sized up, $clock_split twinned"
puts "  router violations $violation_count, antenna violations $antenna_count"

# CHECKPOINT
write_db $layout_dir/6_repair.odb
write_def $layout_dir/6_repair.def
write_verilog $layout_dir/6_repair.v
