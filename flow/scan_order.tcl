# Sourced by the clock-tree stage once the tree is kept, ahead of timing repair

proc driver_of {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return $term
    }
  }
  return NULL
}

# Input of a buffer, delay cell or inverter
set repeater_masters [dict create]
proc repeater_input {inst} {
  global repeater_masters
  set master [[$inst getMaster] getName]
  if {![dict exists $repeater_masters $master]} {
    set cell [lindex [get_lib_cells -quiet */$master] 0]
    dict set repeater_masters $master \
      [expr {$cell ne {} && ([get_property $cell is_buffer] || [get_property $cell is_inverter])}]
  }
  if {[dict get $repeater_masters $master]} {
    foreach term [$inst getITerms] {
      if {[$term isInputSignal]} {
        return $term
      }
    }
  }
  return NULL
}

proc first_stage {flop} {
  string match $::synchronizer_first_stage [$flop getName]
}

proc leaf_of {flop} {
  [[$flop findITerm CLK] getNet] getName
}

proc output_of {inst} {
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal]} {
      return $term
    }
  }
  return NULL
}

proc flop_center {flop} {
  set box [$flop getBBox]
  list [$box xCenter] [$box yCenter]
}

# CHAINS AS PLACED
# Each chain is read back from its scan_out port through the scan inputs of its flops, the lockup latch and
# whatever buffers and inverters repair put on the hops
proc traced_chain {chain} {
  global block scan_lockup_cell
  set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set flops {}
  set visited [dict create]
  while {"scan_in\[$chain\]" ni [lmap port [$net getBTerms] {$port getName}]} {
    if {[dict exists $visited [$net getName]]} {
      error "scan: chain $chain loops at net [$net getName]"
    }
    dict set visited [$net getName] 1
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      error "scan: chain $chain runs into net [$net getName], which has no driver"
    }
    set inst [$driver getInst]
    set input [$inst findITerm SCD]
    if {$input ne "NULL"} {
      set flops [linsert $flops 0 $inst]
    } elseif {[[$inst getMaster] getName] eq $scan_lockup_cell} {
      set input [$inst findITerm D]
    } else {
      set input [repeater_input $inst]
    }
    if {$input eq "NULL"} {
      error "scan: chain $chain runs into [$inst getName], which is no scan flop, latch or buffer"
    }
    if {[$input getNet] eq "NULL"} {
      error "scan: chain $chain breaks at [$inst getName], whose [[$input getMTerm] getName] is unconnected"
    }
    set net [$input getNet]
  }
  return $flops
}

set placed_chains {}
set placed_names {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set flops [traced_chain $chain]
  lappend placed_chains $flops
  lappend placed_names {*}[lmap flop $flops {$flop getName}]
}
if {[llength [lsort -unique $placed_names]] != [llength $placed_names]} {
  error "scan: a flop stands in two chains"
}

# Head and body
set head_names [dict create]
foreach cell [all_registers -clock $scan_head_clock -cells] {
  dict set head_names [[sta::sta_to_db_inst $cell] getName] 1
}
set head_flops {}
set body_flops {}
foreach flop [concat {*}$placed_chains] {
  if {[dict exists $head_names [$flop getName]]} {
    lappend head_flops $flop
  } else {
    lappend body_flops $flop
  }
}
if {[llength $head_flops] == 0} {
  error "scan: no $scan_head_clock flops for the head of chain 0"
}

# ORDER BY LEAF
# The flops are ordered down the clock tree a branch at a time, so that a leaf's flops stay together and the
# leaves driven from one buffer follow each other. On each net the nearest flop or branch to the last flop
# comes next.
proc clock_parent {net} {
  global clock_gate_master
  if {[llength [$net getBTerms]] > 0} {
    return NULL
  }
  set driver [driver_of $net]
  if {$driver eq "NULL"} {
    return NULL
  }
  set inst [$driver getInst]
  if {[[$inst getMaster] getName] eq $clock_gate_master} {
    set input [$inst findITerm CLK]
  } else {
    set input [repeater_input $inst]
  }
  if {$input eq "NULL"} {
    return NULL
  }
  $input getNet
}

proc order_below {net} {
  global leaf_members branch_children branch_sums order_tail
  set items {}
  if {[dict exists $leaf_members $net]} {
    foreach flop [dict get $leaf_members $net] {
      lappend items [list flop $flop {*}[flop_center $flop]]
    }
  }
  if {[dict exists $branch_children $net]} {
    foreach child [dict get $branch_children $net] {
      lassign [dict get $branch_sums $child] x y count
      lappend items [list net $child [expr {$x / $count}] [expr {$y / $count}]]
    }
  }
  set ordered {}
  while {[llength $items] > 0} {
    lassign $order_tail tail_x tail_y
    set nearest 0
    set nearest_distance {}
    for {set index 0} {$index < [llength $items]} {incr index} {
      lassign [lindex $items $index] kind object x y
      set distance [expr {abs($x - $tail_x) + abs($y - $tail_y)}]
      if {$nearest_distance eq {} || $distance < $nearest_distance} {
        set nearest $index
        set nearest_distance $distance
      }
    }
    lassign [lindex $items $nearest] kind object x y
    set items [lreplace $items $nearest $nearest]
    if {$kind eq "flop"} {
      lappend ordered $object
      set order_tail [list $x $y]
    } else {
      lappend ordered {*}[order_below $object]
    }
  }
  return $ordered
}

# A part never ends on a synchronizer's first stage while it holds another flop
proc end_off_first_stage {part} {
  for {set index [expr {[llength $part] - 1}]} {$index >= 0} {incr index -1} {
    if {![first_stage [lindex $part $index]]} {
      return [concat [lreplace $part $index $index] [list [lindex $part $index]]]
    }
  }
  return $part
}

proc order_flops {flops start} {
  global leaf_members branch_children branch_sums order_tail
  set leaf_members [dict create]
  set branch_children [dict create]
  set branch_sums [dict create]
  set parents [dict create]
  set roots {}
  foreach flop $flops {
    set net [[$flop findITerm CLK] getNet]
    if {$net eq "NULL"} {
      error "scan: flop [$flop getName] has no clock"
    }
    dict lappend leaf_members [$net getName] $flop
    while {![dict exists $parents [$net getName]]} {
      set parent [clock_parent $net]
      if {$parent eq "NULL"} {
        dict set parents [$net getName] {}
        lappend roots [$net getName]
        break
      }
      dict set parents [$net getName] [$parent getName]
      dict lappend branch_children [$parent getName] [$net getName]
      set net $parent
    }
  }

  foreach flop $flops {
    lassign [flop_center $flop] x y
    for {set net [leaf_of $flop]} {$net ne {}} {set net [dict get $parents $net]} {
      if {[dict exists $branch_sums $net]} {
        lassign [dict get $branch_sums $net] sum_x sum_y count
        dict set branch_sums $net [list [expr {$sum_x + $x}] [expr {$sum_y + $y}] [incr count]]
      } else {
        dict set branch_sums $net [list $x $y 1]
      }
    }
  }

  set order_tail $start
  dict set branch_children {} $roots
  order_below {}
}

set scan_in_box [[$block findBTerm "scan_in\[0\]"] getBBox]
set head_order [end_off_first_stage [order_flops $head_flops [list [$scan_in_box xCenter] [$scan_in_box yCenter]]]]
set body_order [order_flops $body_flops [flop_center [lindex $head_order end]]]

# CUTS
# The chains take even shares, chain 0 with its head, as placement cut them
set flop_total [expr {[llength $head_order] + [llength $body_order]}]
set new_chains {}
set next 0
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set length [expr {$flop_total / $scan_chain_count + ($chain < $flop_total % $scan_chain_count ? 1 : 0)}]
  if {$chain == 0} {
    set length [expr {$length - [llength $head_order]}]
  }
  if {$length < 1} {
    error "scan: the $scan_head_clock flops leave no room in chain 0"
  }
  set part [end_off_first_stage [lrange $body_order $next [expr {$next + $length - 1}]]]
  incr next $length
  if {$chain == 0} {
    set part [concat $head_order $part]
  }
  lappend new_chains $part
}

# STITCHING
# The port buffers and the clock nets are dont_touch, so a pin on them is moved with that lifted for the moment
proc restitch {term net} {
  global replaced_nets
  set old [$term getNet]
  if {$old ne "NULL" && [$old getName] eq [$net getName]} {
    return
  }
  set held {}
  foreach object [list [$term getInst] $old $net] {
    if {$object ne "NULL" && [$object isDoNotTouch]} {
      $object setDoNotTouch 0
      lappend held $object
    }
  }
  $term disconnect
  $term connect $net
  foreach object $held {
    $object setDoNotTouch 1
  }
  if {$old ne "NULL"} {
    lappend replaced_nets [$old getName]
  }
}

# A net left without a load goes, and so does a buffer or inverter that drove only it
proc drop_unloaded {name} {
  global block removed_cells
  set net [$block findNet $name]
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0 || [$net isDoNotTouch]} {
    return
  }
  set driver NULL
  foreach term [$net getITerms] {
    if {[$term isInputSignal]} {
      return
    }
    if {[$term isOutputSignal]} {
      set driver $term
    }
  }
  odb::dbNet_destroy $net
  if {$driver eq "NULL"} {
    return
  }
  set inst [$driver getInst]
  set input [repeater_input $inst]
  if {$input eq "NULL" || [$inst isDoNotTouch]} {
    return
  }
  set input_net [$input getNet]
  odb::dbInst_destroy $inst
  incr removed_cells
  if {$input_net ne "NULL"} {
    drop_unloaded [$input_net getName]
  }
}

set replaced_nets {}
set removed_cells 0

# Lockup latch
set lockup [$block findInst scan_lockup]
if {$lockup eq "NULL"} {
  error "scan: no lockup latch scan_lockup"
}
# The latch keeps its place and its pclk leaf, which the tree already balanced and whose fanout it counts;
# only its data input follows the new last pclk flop
set head_last [lindex $head_order end]
restitch [$lockup findITerm D] [[$head_last findITerm Q] getNet]

# Chains from port to port
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set port_net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set loads [lmap term [$port_net getITerms] {expr {[$term isInputSignal] ? $term : [continue]}}]
  if {[llength $loads] != 1 || [repeater_input [[lindex $loads 0] getInst]] eq "NULL"} {
    error "scan: scan_in\[$chain\] does not feed exactly one port buffer"
  }
  set previous [[output_of [[lindex $loads 0] getInst]] getNet]
  set members [lindex $new_chains $chain]
  foreach flop $members {
    if {$chain == 0 && $flop eq [lindex $members [llength $head_order]]} {
      set previous [[$lockup findITerm Q] getNet]
    }
    restitch [$flop findITerm SCD] $previous
    set previous [[$flop findITerm Q] getNet]
  }

  set port_driver [driver_of [[$block findBTerm "scan_out\[$chain\]"] getNet]]
  if {$port_driver eq "NULL" || [repeater_input [$port_driver getInst]] eq "NULL"} {
    error "scan: scan_out\[$chain\] is not driven by a port buffer"
  }
  restitch [repeater_input [$port_driver getInst]] $previous
}

# Cells left on the old hops
foreach name $replaced_nets {
  drop_unloaded $name
}

# CHECKS
set lengths {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set members [lindex $new_chains $chain]
  set traced [traced_chain $chain]
  if {[lmap flop $traced {$flop getName}] ne [lmap flop $members {$flop getName}]} {
    error "scan: chain $chain does not trace back as it was stitched"
  }
  if {[first_stage [lindex $members end]]} {
    error "scan: chain $chain ends on the first stage [[lindex $members end] getName]"
  }
  lappend lengths [llength $members]
}
if {[lsort [lmap flop [concat {*}$new_chains] {$flop getName}]] ne [lsort $placed_names]} {
  error "scan: the chains no longer hold the flops that placement stitched"
}
if {[lrange [lindex $new_chains 0] 0 [llength $head_order]-1] ne $head_order || [first_stage $head_last]} {
  error "scan: chain 0 does not start with its $scan_head_clock flops or their part ends on a first stage"
}
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
if {$longest - $shortest > $scan_balance_limit * $longest} {
  error "scan: chains of $shortest to $longest flops are not balanced"
}

# CHAIN LIST
set chain_file [open $layout_dir/scan_chains.txt w]
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set members [lindex $new_chains $chain]
  puts $chain_file "chain $chain scan_in\[$chain\] scan_out\[$chain\] [llength $members]"
  foreach flop $members {
    puts $chain_file "  [$flop getName]"
  }
}
close $chain_file

# SUMMARY
set same_leaf 0
set across_leaves 0
set one_buffer 0
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set members [lindex $new_chains $chain]
  for {set index 1} {$index < [llength $members]} {incr index} {
    if {$chain == 0 && $index == [llength $head_order]} {
      continue
    }
    set leaf [[[lindex $members $index] findITerm CLK] getNet]
    set previous_leaf [[[lindex $members $index-1] findITerm CLK] getNet]
    if {[$leaf getName] eq [$previous_leaf getName]} {
      incr same_leaf
      continue
    }
    incr across_leaves
    set parent [clock_parent $leaf]
    if {$parent ne "NULL" && $parent eq [clock_parent $previous_leaf]} {
      incr one_buffer
    }
  }
}
puts "SCAN ORDER: chains of $lengths flops, [llength $head_order] $scan_head_clock flops at the head of chain 0"
puts "  $same_leaf hops on one leaf net, $across_leaves across leaves ($one_buffer of them below one buffer),\
  one through the lockup latch"
puts "  $removed_cells buffers and inverters taken off the old hops"
