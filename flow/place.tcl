source [file join [file dirname [info script]] settings.tcl]

read_libraries
read_db $layout_dir/2_pdn.odb
if {$placement_tool_settings} {
  apply_tool_settings
}
read_constraints
source $wire_rc_script

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# GLOBAL PLACEMENT
# Placement would buffer scan_en before its loads have settled, so its tree is built by location after stitching
set_dont_touch [get_nets scan_en]
if {!$placement_scan_enable_timed} {
  set_false_path -from [get_ports scan_en]
}
global_placement -timing_driven -density $place_density {*}$placement_global_options
if {!$placement_scan_enable_timed} {
  unset_path_exceptions -from [get_ports scan_en]
}

# PORT REGISTERS
# A register that serves one edge pin alone is moved next to it, and legalization seats it later
set core [$block getCoreArea]
set moved 0
foreach port [get_ports $edge_register_ports] {
  set registers [port_registers [list $port]]
  if {[llength $registers] != 1} {
    continue
  }
  set inst [sta::sta_to_db_inst [lindex $registers 0]]
  set pin_box [[$block findBTerm [get_full_name $port]] getBBox]
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  set y [expr {min(max([$pin_box yCenter] - $height / 2, [$core yMin]), [$core yMax] - $height)}]
  if {[$pin_box xMin] == [[$block getDieArea] xMin]} {
    $inst setLocation [$core xMin] $y
  } else {
    $inst setLocation [expr {[$core xMax] - $width}] $y
  }
  incr moved
}
puts "PORT REGISTERS: $moved moved to their pins"

# SRAM READ REGISTERS
# The SRAMs' read data leaves little more than a register's setup at 160 MHz, so a register whose data input
# an SRAM's output pin drives alone, straight or through buffers or inverters that drive nothing else, is moved with
# those buffers right outside the macro's halo at that pin, into the channel that the pins face, and
# legalization seats them later
proc single_load {term} {
  set net [$term getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] != 2 || [llength [$net getBTerms]] != 0} {
    return {}
  }
  lindex [lmap other [$net getITerms] {expr {$other eq $term ? [continue] : $other}}] 0
}
set moved 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set macro_box [$inst getBBox]
  foreach term [$inst getITerms] {
    if {![$term isOutputSignal]} {
      continue
    }
    set chain {}
    set load [single_load $term]
    while {$load ne {} && [regexp {^sg13g2_(buf|inv)_} [[[$load getInst] getMaster] getName]]} {
      lappend chain [$load getInst]
      set output [lsearch -inline -all -not -exact [lmap other [[$load getInst] getITerms] \
        {expr {[$other isOutputSignal] ? $other : {}}}] {}]
      set load [single_load [lindex $output 0]]
    }
    if {$load eq {} || [[$load getMTerm] getName] ne "D" ||
        [llength [get_pins -quiet -of_objects [sta::db_to_sta_inst [$load getInst]] -filter "is_clock == 1"]] != 1} {
      continue
    }
    set register [$load getInst]
    set pin_box [$term getBBox]
    set height [[$register getMaster] getHeight]
    set clearance [expr {round(($macro_halo + 1.0) * $dbu)}]
    if {[$pin_box yCenter] - [$macro_box yMin] < [$macro_box yMax] - [$pin_box yCenter]} {
      set y [expr {[$macro_box yMin] - $clearance - $height}]
    } else {
      set y [expr {[$macro_box yMax] + $clearance}]
    }
    foreach cell [concat $chain [list $register]] {
      $cell setLocation [$pin_box xCenter] $y
    }
    incr moved
  }
}
puts "SRAM READ REGISTERS: $moved moved to their pins"

# SCAN CHAINS
proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc port_net {name} {
  global block
  set term [$block findBTerm $name]
  set net [$term getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $term connect $net
  }
  return $net
}

proc shift_from {inst net} {
  set term [$inst findITerm SCD]
  $term disconnect
  $term connect $net
}

proc serpentine {insts stripe_height} {
  global block dbu
  set core_y0 [[$block getCoreArea] yMin]
  set stripe [expr {round($stripe_height * $dbu)}]
  set keyed {}
  foreach inst $insts {
    lassign [center $inst] x y
    set row [expr {($y - $core_y0) / $stripe}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

# The RTL ties each scan output low, through a port buffer where synthesis added one
proc drop_if_unloaded {net} {
  set terms [$net getITerms]
  if {[llength [$net getBTerms]] == 0 && [llength $terms] == 1 && [[lindex $terms 0] isOutputSignal]} {
    odb::dbInst_destroy [[lindex $terms 0] getInst]
    odb::dbNet_destroy $net
  }
}

proc drive_scan_out {chain net} {
  global block
  set port [$block findBTerm "scan_out\[$chain\]"]
  set old_net [$port getNet]
  set driver NULL
  foreach term [$old_net getITerms] {
    if {[$term isOutputSignal]} {
      set driver $term
    }
  }
  set inputs {}
  if {$driver ne "NULL"} {
    foreach term [[$driver getInst] getITerms] {
      if {[$term isInputSignal]} {
        lappend inputs $term
      }
    }
  }
  if {[llength $inputs] == 1} {
    set input [lindex $inputs 0]
    set tie_net [$input getNet]
    $input disconnect
    $input connect $net
    drop_if_unloaded $tie_net
  } else {
    $port disconnect
    $port connect $net
    drop_if_unloaded $old_net
  }
}

set scan_masters [dict values $scan_cells]
set head_flops {}
foreach cell [all_registers -clock $scan_head_clock -cells] {
  lappend head_flops [[sta::sta_to_db_inst $cell] getName]
}
set head_insts {}
set body_insts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $scan_masters} {
    continue
  }
  if {[$inst getName] in $head_flops} {
    lappend head_insts $inst
  } else {
    lappend body_insts $inst
  }
}
if {[llength $head_insts] == 0} {
  error "scan: no $scan_head_clock flops for the head of chain 0"
}
# No chain, and no head part before the lockup latch, may end on the first stage of a synchronizer
proc end_off_first_stage {part} {
  global synchronizer_first_stage
  for {set i [expr {[llength $part] - 1}]} {$i >= 0} {incr i -1} {
    if {![string match $synchronizer_first_stage [[lindex $part $i] getName]]} {
      return [concat [lreplace $part $i $i] [list [lindex $part $i]]]
    }
  }
  error "scan: a chain part holds only synchronizer first stages"
}

set head_insts [end_off_first_stage [serpentine $head_insts $scan_stripe_height]]
set body_insts [serpentine $body_insts $scan_stripe_height]
set flop_total [expr {[llength $head_insts] + [llength $body_insts]}]

# The first chain starts with the APB flops, so its body part is shorter
set chains {}
set next 0
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set length [expr {$flop_total / $scan_chain_count + ($chain < $flop_total % $scan_chain_count ? 1 : 0)}]
  if {$chain == 0} {
    set length [expr {$length - [llength $head_insts]}]
  }
  set part [lrange $body_insts $next [expr {$next + $length - 1}]]
  incr next $length

  lappend chains [end_off_first_stage $part]
}

set lockup [odb::dbInst_create $block [$db findMaster $scan_lockup_cell] scan_lockup]
set lockup_tie [odb::dbInst_create $block [$db findMaster $scan_tie_high_cell] scan_lockup_tie]
set lockup_reset [odb::dbNet_create $block scan_lockup_reset_n]
set lockup_output [odb::dbNet_create $block scan_lockup_q]
set head_last [lindex $head_insts end]
[$lockup_tie findITerm L_HI] connect $lockup_reset
[$lockup findITerm RESET_B] connect $lockup_reset
[$lockup findITerm D] connect [[$head_last findITerm Q] getNet]
[$lockup findITerm GATE_N] connect [[$head_last findITerm CLK] getNet]
[$lockup findITerm Q] connect $lockup_output
lassign [center $head_last] x y
foreach inst [list $lockup $lockup_tie] {
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

set chain_file [open $layout_dir/scan_chains.txt w]
set chain_lengths {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set members [lindex $chains $chain]
  if {$chain == 0} {
    set members [concat $head_insts $members]
  }
  set previous [port_net "scan_in\[$chain\]"]
  foreach inst $members {
    if {$inst eq [lindex $members [llength $head_insts]] && $chain == 0} {
      set previous $lockup_output
    }
    shift_from $inst $previous
    set previous [[$inst findITerm Q] getNet]
  }

  drive_scan_out $chain $previous

  lappend chain_lengths [llength $members]
  puts $chain_file "chain $chain scan_in\[$chain\] scan_out\[$chain\] [llength $members]"
  foreach inst $members {
    puts $chain_file "  [$inst getName]"
  }
}
close $chain_file

set longest [tcl::mathfunc::max {*}$chain_lengths]
set shortest [tcl::mathfunc::min {*}$chain_lengths]
puts "SCAN: chains of $chain_lengths flops, [llength $head_insts] $scan_head_clock flops at the head of chain 0"
if {($longest - $shortest) > $scan_balance_limit * $longest} {
  error "scan: chains of $shortest to $longest flops are not balanced"
}

write_db $layout_dir/3_global_place.odb
write_def $layout_dir/3_global_place.def

# Scan ports take part in timing only now, so endpoints are checked here
tee -variable setup_check {check_setup -unconstrained_endpoints}
if {[regexp -nocase {unconstrained} $setup_check]} {
  error "placement: unconstrained endpoints"
}

# SCAN ENABLE TREE
# Loads are grouped by location, a buffer a group, level by level up to the port
unset_dont_touch [get_nets scan_en]
if {$designed_control_trees} {
  source [file join [file dirname [info script]] control_trees.tcl]
} else {
  set enable_net [[$block findBTerm scan_en] getNet]
  set loads [dict create]
  foreach term [$enable_net getITerms] {
    if {[$term isInputSignal]} {
      dict set loads [$term getInst] $term
    }
  }
  set stripe $scan_stripe_height
  set tree_level 0
  while {[dict size $loads] > $scan_enable_fanout} {
    set ordered [serpentine [dict keys $loads] $stripe]
    set next_loads [dict create]
    for {set first 0} {$first < [llength $ordered]} {incr first $scan_enable_fanout} {
      set group [lrange $ordered $first [expr {$first + $scan_enable_fanout - 1}]]
      set name scan_enable_${tree_level}_[expr {$first / $scan_enable_fanout}]
      set buffer [odb::dbInst_create $block [$db findMaster $scan_enable_buffer] $name]
      set net [odb::dbNet_create $block ${name}_net]
      set x 0
      set y 0
      foreach inst $group {
        set term [dict get $loads $inst]
        $term disconnect
        $term connect $net
        lassign [center $inst] inst_x inst_y
        incr x $inst_x
        incr y $inst_y
      }
      [$buffer findITerm X] connect $net
      [$buffer findITerm A] connect $enable_net
      $buffer setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
      $buffer setPlacementStatus PLACED
      dict set next_loads $buffer [$buffer findITerm A]
    }
    set loads $next_loads
    set stripe [expr {$stripe * sqrt($scan_enable_fanout)}]
    incr tree_level
  }
}

# SPARES AND TIES
source [file join [file dirname [info script]] spares.tcl]

# REPAIR AND LEGALIZATION
# The legalizer takes the partial channel blockages for hard ones, so they go once global placement has used them
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100} {
    odb::dbBlockage_destroy $blockage
  }
}
estimate_parasitics -placement
repair_design {*}$placement_repair_options
detailed_placement
foreach inst $spare_cells {
  $inst setPlacementStatus FIRM
}

# PATHS OF THE RTL
# Reported ahead of setup repair, which hides logic depth behind sizing
estimate_parasitics -placement
set report_dir $layout_dir/reports
file mkdir $report_dir
foreach group [list asynchronous {*}[lmap clock [all_clocks] {get_name $clock}]] {
  tee -quiet -file $report_dir/4_place_unrepaired_$group.rpt \
    [list report_checks -path_delay max -corner slow -path_group $group -group_path_count 100 \
      -endpoint_path_count 1 -format summary]
}
set unrepaired_wns [worst_slack -max -corner $setup_corner]
set unrepaired_tns [total_negative_slack -max -corner $setup_corner]

# SETUP REPAIR
# The reset, test_mode and m_axis_tready nets each fan out to hundreds of flops, which only this repair buffers for timing.
# It buffers with buffers alone, because the floorplan check traces a chain through buffers and not through inverter pairs.
set_dont_use {sg13g2_inv_*}
repair_timing -setup {*}$placement_setup_options
unset_dont_use {sg13g2_inv_*}
detailed_placement
optimize_mirroring
connect_supplies
check_placement

# REPORTS
estimate_parasitics -placement

tee -quiet -file $report_dir/4_place_setup.rpt \
  {report_checks -path_delay max -corner slow -group_path_count 20 -sort_by_slack -fields {slew cap fanout} -digits 3}
foreach group [list asynchronous {*}[lmap clock [all_clocks] {get_name $clock}]] {
  tee -quiet -file $report_dir/4_place_setup_$group.rpt \
    [list report_checks -path_delay max -corner slow -path_group $group -group_path_count 100 \
      -endpoint_path_count 1 -format summary]
}
tee -quiet -file $report_dir/4_place_hold.rpt \
  {report_checks -path_delay min -corner fast -group_path_count 20 -sort_by_slack -digits 3}

set setup_wns [worst_slack -max -corner $setup_corner]
set setup_tns [total_negative_slack -max -corner $setup_corner]
set hold_wns [worst_slack -min -corner $hold_corner]
set hold_tns [total_negative_slack -min -corner $hold_corner]

set cell_count 0
set macro_count 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    incr macro_count
    set macro_area [expr {$macro_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  } else {
    incr cell_count
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
}

# Strip bounds follow the placed macro columns
set column_bounds [dict create]
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {$master_name ni $macro_masters} {
    continue
  }
  set box [$inst getBBox]
  if {[dict exists $column_bounds $master_name]} {
    lassign [dict get $column_bounds $master_name] x0 x1
    dict set column_bounds $master_name [list [expr {min($x0, [$box xMin])}] [expr {max($x1, [$box xMax])}]]
  } else {
    dict set column_bounds $master_name [list [$box xMin] [$box xMax]]
  }
}
set halo [expr {round($macro_halo * $dbu)}]
lassign [dict get $column_bounds $bank_master] bank_x0 bank_x1
lassign [dict get $column_bounds $ring_master] ring_x0 ring_x1
set strips [list \
  west [list [$core xMin] [expr {$bank_x0 - $halo}]] \
  banks [list [expr {$bank_x0 - $halo}] [expr {$bank_x1 + $halo}]] \
  center [list [expr {$bank_x1 + $halo}] [expr {$ring_x0 - $halo}]] \
  rings [list [expr {$ring_x0 - $halo}] [expr {$ring_x1 + $halo}]] \
  east [list [expr {$ring_x1 + $halo}] [$core xMax]]]

set strip_report {}
foreach {strip bounds} $strips {
  lassign $bounds x0 x1
  set row_area 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set overlap [expr {min($x1, [$box xMax]) - max($x0, [$box xMin])}]
    if {$overlap > 0} {
      set row_area [expr {$row_area + double($overlap) * ([$box yMax] - [$box yMin])}]
    }
  }
  set used 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    set x [lindex [center $inst] 0]
    if {$x >= $x0 && $x < $x1} {
      set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
    }
  }
  lappend strip_report [format "  %-8s %8.1f um wide  %5.1f%% of its rows" $strip \
    [expr {($x1 - $x0) / double($dbu)}] [expr {$row_area > 0 ? 100.0 * $used / $row_area : 0.0}]]
}

# Scan enable tree, walked through its buffers
set level [list [[$block findBTerm scan_en] getNet]]
set tree_depth 0
set tree_buffers 0
set tree_sinks 0
set widest 0
while {[llength $level] > 0} {
  set next {}
  foreach net $level {
    set loads 0
    foreach term [$net getITerms] {
      if {![$term isInputSignal]} {
        continue
      }
      incr loads
      set inst [$term getInst]
      if {[[$inst getMaster] getName] ni $scan_masters} {
        incr tree_buffers
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      } elseif {[[$term getMTerm] getName] eq "SCE"} {
        incr tree_sinks
      }
    }
    set widest [expr {max($widest, $loads)}]
  }
  set level $next
  incr tree_depth
}

# Port registers against their pins
proc farthest_register {patterns} {
  set block [ord::get_db_block]
  set farthest 0
  foreach port [get_ports $patterns] {
    set registers [port_registers [list $port]]
    if {[llength $registers] != 1} {
      continue
    }
    set pin_box [[$block findBTerm [get_full_name $port]] getBBox]
    set box [[sta::sta_to_db_inst [lindex $registers 0]] getBBox]
    set distance [expr {abs([$box xCenter] - [$pin_box xCenter]) + abs([$box yCenter] - [$pin_box yCenter])}]
    set farthest [expr {max($farthest, $distance)}]
  }
  expr {double($farthest) / [$block getDbUnitsPerMicron]}
}

# GLOBAL ROUTE ESTIMATE
file delete $report_dir/4_place_congestion.rpt
global_route -allow_congestion -verbose -congestion_report_file $report_dir/4_place_congestion.rpt
set congested 0
if {[file exists $report_dir/4_place_congestion.rpt]} {
  set report [open $report_dir/4_place_congestion.rpt]
  set congested [regexp -all {violation type} [read $report]]
  close $report
}

puts "PLACEMENT SUMMARY"
puts [format "  setup WNS %.3f ns  TNS %.3f ns  (%s, target %.2f ns)" $setup_wns $setup_tns $setup_corner $setup_target]
puts [format "  before setup repair: WNS %.3f ns  TNS %.3f ns" $unrepaired_wns $unrepaired_tns]
puts [format "  hold  WNS %.3f ns  TNS %.3f ns  (%s)" $hold_wns $hold_tns $hold_corner]
puts [format "  %d cells of %.0f um2, %d macros" $cell_count $cell_area $macro_count]
set core_area [expr {double([[$block getCoreArea] dx]) * [[$block getCoreArea] dy] / $dbu / $dbu}]
puts [format "  core utilization %.4f" [expr {($cell_area + $macro_area) / $core_area}]]
puts "  scan_en tree: $tree_buffers cells in $tree_depth levels, at most $widest loads a net, $tree_sinks of $flop_total enables"
puts [format "  port registers at most %.0f um from coefficient pins, %.0f um from size pins, %.0f um from stream pins" \
  [farthest_register {coef_*}] [farthest_register {size_*}] [farthest_register {m_axis_t*}]]
puts "  global route: $congested congested gcells"
puts "  strips"
puts [join $strip_report "\n"]

# STAGE CHECKS
check_macros
if {$tree_sinks != $flop_total} {
  error "placement: scan_en reaches $tree_sinks of $flop_total scan enables"
}
check_supply_pins

# CHECKPOINT
write_db $layout_dir/4_place.odb
write_def $layout_dir/4_place.def
write_verilog $layout_dir/4_place.v
