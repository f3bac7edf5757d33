source [file join [file dirname [info script]] settings.tcl]

read_libraries
read_db $layout_dir/4_place.odb
apply_tool_settings
read_constraints
source $wire_rc_script
scale_wire_capacitance

# Nets of the trunk and branches reach no register, so they take the upper layers
set_routing_layers -signal $signal_layers -clock $trunk_layers

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]

proc um {value} {
  expr {double($value) / $::dbu}
}

proc dbu {value} {
  expr {round($value * $::dbu)}
}

# PORT BUFFERS
# Every port that switches gets a buffer of its own, which placement left out where a register stands at the pin
set before [llength [$block getInsts]]
buffer_ports -inputs -outputs

# That command leaves reset inputs as they are, so an input that still reaches more than one buffer gets one here
set clock_ports [lmap clock [all_clocks] {get_full_name [get_property $clock sources]}]
foreach term [$block getBTerms] {
  set net [$term getNet]
  if {[$term getIoType] ne "INPUT" || $net eq "NULL" || [$net isSpecial] || [$term getName] in $clock_ports} {
    continue
  }
  set loads [$net getITerms]
  if {[llength $loads] == 0} {
    continue
  }
  set master_name [[[[lindex $loads 0] getInst] getMaster] getName]
  if {[llength $loads] == 1 && [get_property [lindex [get_lib_cells */$master_name] 0] is_buffer]} {
    continue
  }
  set box [$term getBBox]
  insert_buffer -buffer_cell $port_buffer -net [sta::db_to_sta_net $net] -buffer_name port_buffer \
    -net_name port_buffer -location [list [um [$box xCenter]] [um [$box yCenter]]]
}
set port_buffer_count [expr {[llength [$block getInsts]] - $before}]

# Later repairs would take these buffers out again or hang logic on the port's net
foreach term [$block getBTerms] {
  set net [$term getNet]
  if {$net eq "NULL" || [$net isSpecial] || [$term getName] in $clock_ports} {
    continue
  }
  set_dont_touch [sta::db_to_sta_net $net]
  foreach load [$net getITerms] {
    set_dont_touch [sta::db_to_sta_inst [$load getInst]]
  }
}

# MACRO COLUMNS AND CHANNELS
set column_bounds [dict create]
set lane_banks [dict create]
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
  if {$master_name eq $bank_master && [regexp $lane_pattern [$inst getName] -> lane]} {
    dict lappend lane_banks $lane $box
  }
}
lassign [dict get $column_bounds $bank_master] bank_x0 bank_x1
lassign [dict get $column_bounds $ring_master] ring_x0 ring_x1
set halo [dbu $macro_halo]
set clearance [dbu 5.0]

set channel_y [dict create]
foreach lane [lsort -integer [dict keys $lane_banks]] {
  lassign [lsort -command {apply {{a b} {expr {[$a yMin] - [$b yMin]}}}} [dict get $lane_banks $lane]] lower upper
  dict set channel_y $lane [expr {([$lower yMax] + [$upper yMin]) / 2}]
}

proc nearest_band {y} {
  global channel_y
  set nearest {}
  dict for {lane center} $channel_y {
    if {$nearest eq {} || abs($center - $y) < abs([dict get $channel_y $nearest] - $y)} {
      set nearest $lane
    }
  }
  return $nearest
}

# CLOCK SINKS
# Lane gates and SRAM clock pins go by lane, the assembler's gate and registers to taps of their own, other
# registers to the strip or band that holds them, and other gates to the strip or band of their registers
proc gate_lane {name} {
  foreach pattern $::band_gate_patterns {
    if {[regexp $pattern $name -> lane]} {
      return $lane
    }
  }
  return {}
}

proc gated_registers {gate} {
  set pins {}
  foreach term [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$term isInputSignal]} {
      lappend pins $term
    }
  }
  return $pins
}

proc register_tap {gate} {
  global bank_x0 ring_x1
  set xs {}
  set ys {}
  foreach term [gated_registers $gate] {
    set box [[$term getInst] getBBox]
    lappend xs [$box xCenter]
    lappend ys [$box yCenter]
  }
  if {[llength $xs] == 0} {
    error "clock tree: gate [$gate getName] drives no register"
  }
  set x [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs])}]
  set y [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys])}]
  if {$x <= $bank_x0} {
    return west
  } elseif {$x >= $ring_x1} {
    return east
  }
  return band_[nearest_band $y]
}

set port_register_names [dict create]
foreach cell [port_registers [get_ports $edge_register_ports]] {
  dict set port_register_names [get_full_name $cell] 1
}

set clock_port [$block findBTerm clk]
set clock_net [$clock_port getNet]
set clock_x [[$clock_port getBBox] xCenter]
set middle_y [expr {([$die yMin] + [$die yMax]) / 2}]

set tap_sinks [dict create]
set tap_gates [dict create]
set sram_pins [dict create]
foreach term [$clock_net getITerms] {
  set inst [$term getInst]
  set name [$inst getName]
  set master [$inst getMaster]
  set box [$inst getBBox]
  if {[$master isBlock]} {
    if {![regexp $lane_pattern $name -> lane]} {
      error "clock tree: macro $name belongs to no lane"
    }
    set column [expr {[$master getName] eq $bank_master ? "bank" : "ring"}]
    dict lappend sram_pins "$column $lane" $term
    continue
  }
  if {[$master getName] eq $clock_gate_master} {
    set lane [gate_lane $name]
    if {$lane ne {}} {
      set tap band_$lane
    } elseif {[string match $assembler_gate $name]} {
      set tap assembler
    } else {
      set tap [register_tap $inst]
    }
    dict lappend tap_gates $tap $inst
  } elseif {[string match $assembler_cells $name] || [$box xMin] >= $ring_x1} {
    set tap east
  } elseif {[$box xMax] <= $bank_x0 || ([dict exists $port_register_names $name] && [$box xCenter] < $clock_x)} {
    set tap west
  } else {
    set tap band_[nearest_band [$box yCenter]]
  }
  dict lappend tap_sinks $tap $term
}

# Registers on each SRAM driver's macros, for the driver's lead
set sram_registers [dict create]
dict for {key terms} $sram_pins {
  set cells [dict create]
  foreach term $terms {
    foreach cell [macro_registers [sta::db_to_sta_inst [$term getInst]]] {
      dict set cells [get_full_name $cell] [sta::sta_to_db_pin [clock_pin_of $cell]]
    }
  }
  dict set sram_registers $key [dict values $cells]
}

# TREE CELLS
proc add_buffer {master name x y input} {
  global db block
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm X] connect $output
  $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] $y
  $inst setPlacementStatus PLACED
  return $output
}

# Points at even steps of at most trunk_step along a straight run, the last one at its end
proc run_points {x0 y0 x1 y1} {
  global trunk_step
  set length [um [expr {abs($x1 - $x0) + abs($y1 - $y0)}]]
  set count [expr {max(1, int(ceil($length / $trunk_step - 1e-9)))}]
  set points {}
  for {set step 1} {$step <= $count} {incr step} {
    lappend points [list [expr {$x0 + ($x1 - $x0) * $step / $count}] [expr {$y0 + ($y1 - $y0) * $step / $count}]]
  }
  return $points
}

proc add_chain {master prefix points input} {
  set net $input
  set index 0
  foreach point $points {
    set net [add_buffer $master ${prefix}_$index {*}$point $net]
    incr index
  }
  return $net
}

# TRUNK
foreach term [$clock_net getITerms] {
  $term disconnect
}
set trunk_start [list $clock_x [expr {[$core yMin] + $clearance}]]
set middle_net [add_chain $trunk_buffer clock_trunk \
  [concat [list $trunk_start] [run_points {*}$trunk_start $clock_x $middle_y]] $clock_net]

# TAPS
# Band taps stand in the center strip level with their channels. The strips' taps stand in the strips, west
# at the die's middle height and east at the middle of its registers. A branch crosses a macro column on
# Metal5 in one step, since no cell can stand over the macros.
set taps [dict create]
dict for {lane y} $channel_y {
  dict set taps band_$lane [list $clock_x $y]
}
dict set taps west [list [expr {([$core xMin] + $bank_x0 - $halo) / 2}] $middle_y]
set east_ys [lmap term [dict get $tap_sinks east] {[[$term getInst] getBBox] yCenter}]
dict set taps east [list [expr {($ring_x1 + $halo + [$core xMax]) / 2}] \
  [expr {([tcl::mathfunc::min {*}$east_ys] + [tcl::mathfunc::max {*}$east_ys]) / 2}]]

set center_x0 [expr {$bank_x1 + $halo + $clearance}]
set center_x1 [expr {$ring_x0 - $halo - $clearance}]
dict set taps assembler [list $center_x1 $middle_y]
set tap_nets [dict create]
set branch_heads [dict create]
dict for {tap location} $taps {
  lassign $location x y
  switch -glob $tap {
    band_* {
      set points [run_points $clock_x $middle_y $x $y]
    }
    assembler {
      set points [list [list [expr {($clock_x + $x) / 2}] $y] $location]
    }
    west {
      set points [list [list $center_x0 $y] [list [expr {$bank_x0 - $halo - $clearance}] $y] $location]
    }
    east {
      set points [concat [run_points $clock_x $middle_y $clock_x $y] \
        [list [list $center_x1 $y] [list [expr {$ring_x1 + $halo + $clearance}] $y] $location]]
    }
  }
  set points [concat [list [list $clock_x $middle_y]] $points]
  set input [add_chain $branch_buffer clock_branch_$tap [lrange $points 0 end-1] $middle_net]
  dict set tap_nets $tap [add_buffer $tap_buffer clock_tap_$tap {*}[lindex $points end] $input]
  foreach term [$middle_net getITerms] {
    if {[$term isInputSignal] && [regexp "^clock_(branch|tap)_${tap}(_0)?\$" [[$term getInst] getName]]} {
      dict set branch_heads $tap $term
    }
  }
}

# GROUPS BELOW THE TAPS
# A tap drives its gates, which stand right below it, and one buffer for its free registers. Each of these
# heads a group of registers whose latency is balanced against the others.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set group_heads [dict create]
set group_registers [dict create]
set leaf_nets {}
dict for {tap net} $tap_nets {
  lassign [dict get $taps $tap] x y
  set free_registers {}
  foreach term [dict get $tap_sinks $tap] {
    set inst [$term getInst]
    if {[[$inst getMaster] getName] ne $clock_gate_master} {
      lappend free_registers $term
      continue
    }
    set y [expr {$y - $row_height}]
    $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] $y
    set name [$inst getName]
    $term connect $net

    # A gate whose registers hold port registers and others drives one head buffer for each part, so the
    # port registers are balanced as a group of their own
    set port_part {}
    set other_part {}
    foreach register [gated_registers $inst] {
      if {[dict exists $port_register_names [get_full_name [sta::db_to_sta_inst [$register getInst]]]]} {
        lappend port_part $register
      } else {
        lappend other_part $register
      }
    }
    if {[llength $port_part] == 0 || [llength $other_part] == 0} {
      dict set group_heads $name [$inst findITerm CLK]
      dict set group_registers $name [gated_registers $inst]
      lappend leaf_nets [[$inst findITerm GCLK] getNet]
      continue
    }
    set gated_net [[$inst findITerm GCLK] getNet]
    set box [$inst getBBox]
    foreach part {ports others} registers [list $port_part $other_part] {
      set head_name clock_[string trim [regsub -all {[^A-Za-z0-9]+} [string map {.u_cell {}} $name] _] _]_$part
      set head_net [add_buffer $group_buffer $head_name [$box xCenter] [$box yCenter] $gated_net]
      foreach register $registers {
        $register disconnect
        $register connect $head_net
      }
      dict set group_heads "$name $part" [[$block findInst $head_name] findITerm A]
      dict set group_registers "$name $part" $registers
      lappend leaf_nets $head_net
    }
  }
  if {[llength $free_registers] > 0} {
    lassign [dict get $taps $tap] x y
    set registers_net [add_buffer $group_buffer clock_${tap}_registers $x $y $net]
    foreach term $free_registers {
      $term connect $registers_net
    }
    dict set group_heads $tap [[$block findInst clock_${tap}_registers] findITerm A]
    dict set group_registers $tap $free_registers
    lappend leaf_nets $registers_net
  }
}

# SRAM DRIVERS
# Each band's SRAM clock pins hang off its tap through a driver in the channel between their macros
set sram_drivers [dict create]
dict for {key terms} $sram_pins {
  lassign $key column lane
  set xs [lmap term $terms {[$term getBBox] xCenter}]
  set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
  set net [add_buffer $sram_buffer clock_sram_${column}_$lane $x [dict get $channel_y $lane] \
    [dict get $tap_nets band_$lane]]
  foreach term $terms {
    $term connect $net
  }
  dict set sram_drivers $key [[$block findInst clock_sram_${column}_$lane] findITerm A]
}

# APB CLOCK TAP
set apb_port [$block findBTerm pclk]
set apb_net [$apb_port getNet]
set apb_sinks {}
set apb_gates {}
set xs {}
set ys {}
foreach term [$apb_net getITerms] {
  set inst [$term getInst]
  lappend apb_sinks $term
  lappend xs [[$inst getBBox] xCenter]
  lappend ys [[$inst getBBox] yCenter]
  if {[[$inst getMaster] getName] eq $clock_gate_master} {
    lappend apb_gates $inst
  }
}
foreach term $apb_sinks {
  $term disconnect
}
set apb_x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
set apb_y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
set apb_tap_net [add_buffer $tap_buffer clock_tap_apb $apb_x $apb_y $apb_net]
foreach term $apb_sinks {
  $term connect $apb_tap_net
}
set gate_y $apb_y
foreach gate $apb_gates {
  set gate_y [expr {$gate_y - $row_height}]
  $gate setLocation [expr {$apb_x - [[$gate getMaster] getWidth] / 2}] $gate_y
}

detailed_placement

# LEAF TREES
# Below each gate and group buffer the registers get a tree of our own. Sinks are split by position into
# clusters of at most tree_fanout, each cluster gets a buffer at its centre, and the buffers are clustered
# the same way until one remains. Every cut runs across the longer side of the cluster's box and keeps whole
# clusters of tree_fanout on each side, so a level has the fewest buffers that the fanout limit allows.
proc point_of {term} {
  set box [[$term getInst] getBBox]
  set lib_pin [lindex [get_lib_pins */[[[$term getInst] getMaster] getName]/[[$term getMTerm] getName]] 0]
  list [$box xCenter] [$box yCenter] $term [get_property $lib_pin capacitance]
}

set buffer_input_load [dict create]
foreach {master limit} [concat $tree_buffer_loads $free_tree_buffer_loads] {
  dict set buffer_input_load $master [get_property [lindex [get_lib_pins */$master/A] 0] capacitance]
}

# A cluster's buffer is the smallest whose load limit covers its pins and the wires to them, taken as the
# star from its centre at the wire capacitance of the clock layers
proc cluster_buffer {cluster x y loads} {
  global clock_wire_capacitance dbu
  set load 0.0
  foreach item $cluster {
    lassign $item item_x item_y term capacitance
    set length [expr {(abs($item_x - $x) + abs($item_y - $y)) / double($dbu)}]
    set load [expr {$load + $capacitance + $length * $clock_wire_capacitance}]
  }
  foreach {master limit} $loads {
    if {$load <= $limit} {
      return $master
    }
  }
  return $master
}

proc split_clusters {items count} {
  global tree_fanout
  if {$count == 1} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 0}]
  set ys [lmap item $items {lindex $item 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -integer -index $axis $items]
  set lower_count [expr {$count / 2}]
  set upper_count [expr {$count - $lower_count}]
  set size [llength $items]
  set lower_size [expr {round(double($size) * $lower_count / $count)}]
  set lower_size [expr {max($lower_size, $size - $upper_count * $tree_fanout)}]
  set lower_size [expr {min($lower_size, $lower_count * $tree_fanout)}]
  concat [split_clusters [lrange $sorted 0 [expr {$lower_size - 1}]] $lower_count] \
    [split_clusters [lrange $sorted $lower_size end] $upper_count]
}

# A buffer stands at the center of its loads' box, which makes its longest wire as short as it can be
proc box_center {items} {
  set xs [lmap item $items {lindex $item 0}]
  set ys [lmap item $items {lindex $item 1}]
  list [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}] \
    [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
}

# Buffers of the first level drive registers, the upper ones long wires to other buffers
proc build_leaf_tree {net prefix loads} {
  global tree_fanout tree_root_buffer clock_gate_master block
  set items {}
  foreach term [$net getITerms] {
    if {[$term isInputSignal]} {
      lappend items [point_of $term]
    }
  }
  set level 0
  while {[llength $items] > $tree_fanout || ($level == 0 && [llength $items] > 1)} {
    set count [expr {int(ceil(double([llength $items]) / $tree_fanout))}]
    set next {}
    set index 0
    foreach cluster [split_clusters $items $count] {
      lassign [box_center $cluster] x y
      set master [cluster_buffer $cluster $x $y $loads]
      set name ${prefix}_${level}_$index
      set output [add_buffer $master $name $x $y $net]
      foreach item $cluster {
        set term [lindex $item 2]
        $term disconnect
        $term connect $output
      }
      set input [[$block findInst $name] findITerm A]
      $input disconnect
      lappend next [list $x $y $input [dict get $::buffer_input_load $master]]
      incr index
    }
    set items $next
    incr level
  }

  # A clock gate is too weak for long wires, so a root buffer stands right at its output
  set driver {}
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      set driver [$term getInst]
    }
  }
  if {$driver ne {} && [[$driver getMaster] getName] eq $clock_gate_master && [llength $items] > 1} {
    set box [$driver getBBox]
    set output [add_buffer $tree_root_buffer ${prefix}_root [$box xCenter] [$box yCenter] $net]
    dict set ::gate_roots [$driver getName] [$block findInst ${prefix}_root]
    foreach item $items {
      [lindex $item 2] connect $output
    }
    incr level
  } else {
    foreach item $items {
      [lindex $item 2] connect $net
    }
  }
  return $level
}

set leaf_levels [dict create]
set gate_roots [dict create]
foreach net $leaf_nets {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      set head [string map {.u_cell {} _registers {}} [[$term getInst] getName]]
    }
  }
  set prefix clock_leaf_[string trim [regsub -all {[^A-Za-z0-9]+} [regsub {^clock_} $head {}] _] _]
  # Trees of free registers switch in every cycle, idle or not, so they take smaller buffers
  set loads [expr {[string match clock_*_registers_net [$net getName]] ? $free_tree_buffer_loads : $tree_buffer_loads}]
  dict set leaf_levels $head [build_leaf_tree $net $prefix $loads]
}
dict for {name levels} $leaf_levels {
  puts [format "LEAF TREE %-56s %d levels" $name $levels]
}

# The APB gate's tree comes before its tap's, so that the tap's tree balances against its latency
set apb_gated_nets [lmap gate $apb_gates {[$gate findITerm GCLK] getNet}]
clock_tree_synthesis -buf_list $tree_buffers -sink_clustering_size $tree_fanout -max_skew $tree_skew \
  -clk_nets [lmap net $apb_gated_nets {$net getName}]
clock_tree_synthesis -buf_list $tree_buffers -sink_clustering_size $tree_fanout -max_skew $tree_skew \
  -clk_nets [list [$apb_tap_net getName]]
set_propagated_clock [all_clocks]

# BALANCE
# Latencies are judged on global routes, which come nearer to the routed tree than placement estimates
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

proc estimate_routed_wires {} {
  detailed_placement
  global_route -allow_congestion
  estimate_parasitics -global_routing
}

proc mean_arrival {terms corner} {
  average_arrival [lmap term $terms {sta::db_to_sta_pin $term}] $corner
}

proc add_pads {name term count} {
  global pad_buffer
  set box [[$term getInst] getBBox]
  set location [list [um [$box xCenter]] [um [$box yCenter]]]
  for {set index 0} {$index < $count} {incr index} {
    insert_buffer -buffer_cell $pad_buffer -load_pins [list [sta::db_to_sta_pin $term]] -location $location \
      -buffer_name clock_pad_$name -net_name clock_pad_$name
  }
}

# A gap that has turned negative takes out the pad right in front of the pin, where there is one
proc remove_pad {term} {
  set net [$term getNet]
  foreach driver [$net getITerms] {
    if {[$driver isOutputSignal]} {
      set pad [$driver getInst]
    }
  }
  if {![string match clock_pad_* [$pad getName]]} {
    return 0
  }
  set input [[$pad findITerm A] getNet]
  $term disconnect
  $term connect $input
  odb::dbInst_destroy $pad
  odb::dbNet_destroy $net
  return 1
}

# Each item names a pin, the pins whose mean arrival it sets, and that mean's target. Buffers go in front of the
# pin, a round at a time, until the mean is within half a buffer of its target at the slow corner.
proc balance {items} {
  global pad_buffer pad_delay setup_corner
  set added [dict create]
  for {set round 0} {$round < 4} {incr round} {
    estimate_routed_wires
    set round_count 0
    dict for {name item} $items {
      lassign $item term measured target
      set gap [expr {$target - [mean_arrival $measured $setup_corner]}]
      if {$gap < -$pad_delay / 2 && [remove_pad $term]} {
        dict incr added $name -1
        incr round_count
        continue
      }
      set count [expr {max(0, round($gap / $pad_delay))}]
      add_pads $name $term $count
      dict incr added $name $count
      incr round_count $count
    }
    if {$round_count == 0} {
      break
    }
  }
  return $added
}

# A buffer at the head of an item is then sized for the smallest gap left, each size tried on every item at once.
# Behind a clock gate the root buffer of its tree is sized instead.
proc trim {items masters} {
  global setup_corner gate_roots
  set heads [dict create]
  dict for {name item} $items {
    set inst [[lindex $item 0] getInst]
    if {[dict exists $gate_roots [$inst getName]]} {
      set inst [dict get $gate_roots [$inst getName]]
    }
    if {[[$inst getMaster] getName] in $masters} {
      dict set heads $name [sta::db_to_sta_inst $inst]
    }
  }
  set best [dict create]
  foreach master $masters {
    dict for {name inst} $heads {
      replace_cell $inst [lindex [get_lib_cells */$master] 0]
    }
    estimate_routed_wires
    dict for {name inst} $heads {
      lassign [dict get $items $name] term measured target
      set gap [expr {abs($target - [mean_arrival $measured $setup_corner])}]
      if {![dict exists $best $name] || $gap < [lindex [dict get $best $name] 1]} {
        dict set best $name [list $master $gap]
      }
    }
  }
  dict for {name inst} $heads {
    lassign [dict get $best $name] master gap
    replace_cell $inst [lindex [get_lib_cells */$master] 0]
    if {![string match clock_leaf_* $name]} {
      puts [format "TRIM %-56s %-14s %.3f ns from its target" $name $master $gap]
    }
  }
}

proc highest_mean {groups} {
  global setup_corner
  tcl::mathfunc::max {*}[lmap {name terms} $groups {mean_arrival $terms $setup_corner}]
}

# TREE BUFFER SIZES
# The load estimate misses detours around the macros, so a buffer of the own trees whose output slew is still
# over tree_slew_limit at the slow corner on the global routes takes the next size
proc size_tree_buffers {} {
  global tree_sizes tree_slew_limit block
  set masters $tree_sizes
  set total 0
  for {set round 0} {$round < 3} {incr round} {
    estimate_routed_wires
    set resized 0
    foreach inst [$block getInsts] {
      if {![string match clock_leaf_* [$inst getName]]} {
        continue
      }
      set position [lsearch -exact $masters [[$inst getMaster] getName]]
      if {$position < 0 || $position == [llength $masters] - 1} {
        continue
      }
      if {[get_property [sta::db_to_sta_pin [$inst findITerm X]] slew_max] > $tree_slew_limit} {
        replace_cell [sta::db_to_sta_inst $inst] [lindex [get_lib_cells */[lindex $masters [expr {$position + 1}]]] 0]
        incr resized
      }
    }
    puts "TREE SIZES round $round: $resized buffers up one size"
    incr total $resized
    if {$resized == 0} {
      break
    }
  }
  return $total
}
set upsized_count [size_tree_buffers]

# Taps first, so that every tap sees the clock at the same time
set tap_pins [dict create]
dict for {tap head} $branch_heads {
  dict set tap_pins $tap [list [[$block findInst clock_tap_$tap] findITerm A]]
}
set target [highest_mean $tap_pins]
set items [dict create]
dict for {tap head} $branch_heads {
  dict set items branch_$tap [list $head [dict get $tap_pins $tap] $target]
}
set branch_pads [balance $items]

# Then the groups behind the taps, and each SRAM driver, to lead the registers on its macros' pins
# A group's offset holds its mean that much later than the others', so the common target leaves it out
proc group_offset {group} {
  global group_target_offsets
  expr {[dict exists $group_target_offsets $group] ? [dict get $group_target_offsets $group] : 0.0}
}

# Delay buffers standing in a chain right in front of a pin
proc pads_in_front {term} {
  set count 0
  while 1 {
    set driver {}
    foreach other [[$term getNet] getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq {} || ![string match clock_pad_* [$driver getName]]} {
      return $count
    }
    incr count
    set term [$driver findITerm A]
  }
}

# The target is the latest group's mean without the delay buffers in front of it. A group that took buffers
# in an earlier round and has since become the latest then gives them back, instead of holding every other
# group up to it.
proc group_items {} {
  global group_heads group_registers setup_corner pad_delay
  set target [tcl::mathfunc::max {*}[lmap {group terms} $group_registers {
    expr {[mean_arrival $terms $setup_corner] - [group_offset $group] \
      - $pad_delay * [pads_in_front [dict get $group_heads $group]]}
  }]]
  set items [dict create]
  dict for {group head} $group_heads {
    dict set items group_[regsub -all {[^A-Za-z0-9]+} $group _] \
      [list $head [dict get $group_registers $group] [expr {$target + [group_offset $group]}]]
  }
  return $items
}

proc sram_items {} {
  global sram_drivers sram_registers sram_pins sram_clock_lead setup_corner
  set items [dict create]
  dict for {key term} $sram_drivers {
    set target [expr {[mean_arrival [dict get $sram_registers $key] $setup_corner] - $sram_clock_lead}]
    dict set items sram_[join $key _] [list $term [dict get $sram_pins $key] $target]
  }
  return $items
}

# Inside each tree, the buffers of one level are sized so that every branch's mean comes nearest the mean of
# its group, the upper level first
proc tree_buffers_below {inst} {
  set found {}
  foreach term [$inst getITerms] {
    if {![$term isOutputSignal] || [$term getNet] eq "NULL"} {
      continue
    }
    foreach load [[$term getNet] getITerms] {
      set child [$load getInst]
      if {[$load isInputSignal] && [string match clock_leaf_* [$child getName]]} {
        lappend found $child
        lappend found {*}[tree_buffers_below $child]
      }
    }
  }
  return $found
}

proc registers_below {inst} {
  set found {}
  foreach term [$inst getITerms] {
    if {![$term isOutputSignal] || [$term getNet] eq "NULL"} {
      continue
    }
    foreach load [[$term getNet] getITerms] {
      if {![$load isInputSignal]} {
        continue
      }
      if {[string match clock_leaf_* [[$load getInst] getName]]} {
        lappend found {*}[registers_below [$load getInst]]
      } else {
        lappend found $load
      }
    }
  }
  return $found
}

proc branch_items {level} {
  global group_heads group_registers setup_corner
  set items [dict create]
  dict for {group head} $group_heads {
    set target [mean_arrival [dict get $group_registers $group] $setup_corner]
    foreach inst [tree_buffers_below [$head getInst]] {
      if {[regexp "_${level}_\\d+\$" [$inst getName]]} {
        dict set items [$inst getName] [list [$inst findITerm A] [registers_below $inst] $target]
      }
    }
  }
  return $items
}

proc trim_branches {} {
  global branch_trim_buffers
  foreach level {1 0} {
    set items [branch_items $level]
    if {[dict size $items] > 0} {
      trim $items $branch_trim_buffers
    }
  }
}

trim_branches
if {$tree_sizes_after_trim} {
  size_tree_buffers
}
set group_pads [balance [group_items]]
set sram_pads [balance [sram_items]]

# CLOCK NETWORK
# The tree is kept out of timing repair, which would otherwise size and move its cells
proc clock_network {nets} {
  global clock_gate_master
  set insts {}
  set seen {}
  while {[llength $nets] > 0} {
    set next {}
    foreach net $nets {
      lappend seen $net
      foreach term [$net getITerms] {
        set inst [$term getInst]
        set pin [[$term getMTerm] getName]
        if {![$term isInputSignal]} {
          continue
        }
        if {$pin eq "A" || ($pin eq "CLK" && [[$inst getMaster] getName] eq $clock_gate_master)} {
          lappend insts $inst
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next [$output getNet]
            }
          }
        }
      }
    }
    set nets $next
  }
  list $insts $seen
}

proc keep_tree {command} {
  global clock_net apb_net
  lassign [clock_network [list $clock_net $apb_net]] insts nets
  foreach inst $insts {
    $command [sta::db_to_sta_inst $inst]
  }
  foreach net $nets {
    $command [sta::db_to_sta_net $net]
  }
  return $insts
}

keep_tree set_dont_touch
if {$scan_order_by_leaf} {
  source [file join [file dirname [info script]] scan_order.tcl]
}

# PROPAGATED TIMING
# The constraints are read again now that the tree stands, so the port budgets count from the registers'
# mean clock arrival
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_design
set before [llength [$block getInsts]]
if {$cts_setup_repair} {
  repair_timing -setup {*}$cts_setup_options
}
set setup_count [expr {[llength [$block getInsts]] - $before}]
set before [llength [$block getInsts]]
repair_hold $hold_margin
set hold_count [expr {[llength [$block getInsts]] - $before}]
detailed_placement

# SECOND BALANCE
# The repairs move registers and so the clock wires to them. The groups and SRAM clocks are balanced again and
# trimmed, and hold is repaired once more.
keep_tree unset_dont_touch
trim_branches
if {$tree_sizes_after_trim} {
  size_tree_buffers
}
dict for {name count} [balance [group_items]] {
  dict incr group_pads $name $count
}
trim [group_items] $group_trim_buffers
dict for {name count} [balance [sram_items]] {
  dict incr sram_pads $name $count
}
trim [sram_items] $sram_trim_buffers
set tree_insts [keep_tree set_dont_touch]
set tree_count [llength [lsearch -all -not -exact [lmap inst $tree_insts {[$inst getMaster] getName}] $clock_gate_master]]

estimate_parasitics -placement
set before [llength [$block getInsts]]
repair_hold $hold_margin
incr hold_count [expr {[llength [$block getInsts]] - $before}]
detailed_placement
check_placement
estimate_parasitics -placement
set report_dir $layout_dir/reports
file mkdir $report_dir
set corners [dict keys $corner_libs]

# TIMING REPORTS
tee -quiet -file $report_dir/5_cts_setup.rpt \
  {report_checks -path_delay max -corner slow -group_path_count 20 -sort_by_slack -fields {slew cap fanout} -digits 3}
tee -quiet -file $report_dir/5_cts_hold.rpt \
  {report_checks -path_delay min -corner fast -group_path_count 20 -sort_by_slack -digits 3}

set sram_inputs {}
foreach term [concat {*}[dict values $sram_pins]] {
  foreach pin [get_pins -of_objects [sta::db_to_sta_inst [$term getInst]] -filter "direction == input"] {
    lappend sram_inputs $pin
  }
}
foreach corner $corners {
  tee -quiet -file $report_dir/5_cts_sram_hold_$corner.rpt -variable text \
    [list report_checks -path_delay min -corner $corner -to $sram_inputs -group_path_count 20 -digits 3]
  regexp {([-0-9.]+) +slack} $text -> sram_hold($corner)
}

set timing_figures [format "  setup WNS %.3f ns  TNS %.3f ns (slow), hold WNS %.3f ns  TNS %.3f ns (fast)" \
  [worst_slack -max -corner $setup_corner] [total_negative_slack -max -corner $setup_corner] \
  [worst_slack -min -corner $hold_corner] [total_negative_slack -min -corner $hold_corner]]

# CLOCK REPORT
# Taken on global routes, as the balance was
estimate_routed_wires
set clock_figures [report_clock_tree $report_dir/5_cts]
set report [open $report_dir/5_cts_groups.rpt w]
foreach corner $corners {
  dict for {group terms} $group_registers {
    set pins [lmap term $terms {sta::db_to_sta_pin $term}]
    set times [lmap pin $pins {pin_arrival $pin $corner}]
    puts $report [format "%-5s %-52s %4d registers  mean %.3f ns, %.3f to %.3f ns" $corner $group [llength $pins] \
      [average_arrival $pins $corner] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
  }
}
close $report

puts "CLOCK TREE SUMMARY"
puts [join $clock_figures "\n"]
foreach corner $corners {
  puts [format "  %-5s worst hold at SRAM inputs %.3f ns" $corner $sram_hold($corner)]
}
set pad_count [tcl::mathop::+ {*}[dict values $branch_pads] {*}[dict values $group_pads] {*}[dict values $sram_pads]]
puts "  $port_buffer_count port buffers, $tree_count tree cells of which $pad_count pads, [dict size $group_registers] register groups"
puts "  setup repair added $setup_count cells, hold repair $hold_count cells"
puts $timing_figures

# CHECKPOINT
write_db $layout_dir/5_cts.odb
write_def $layout_dir/5_cts.def
write_verilog $layout_dir/5_cts.v
