# DESIGNED CONTROL TREES
# scan_en, test_mode and each reset net get a buffer tree of their own before any repair: loads are split by
# position into groups of at most control_tree_fanout, a buffer a group at the group's middle, level by level
# up to one root buffer beside the net's driver. Loads that are no register pins (a lane's clock-gate enable,
# the test-mode multiplexers) hang on the root buffer's net, each on a branch of its own. The trees are then
# kept out of every repair, which would otherwise chain their buffers for setup.

proc control_tree_center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Split items {x y payload} by position into groups of at most fanout, halving along the longer side
proc control_tree_split {items fanout} {
  set count [llength $items]
  if {$count <= $fanout} {
    return [list $items]
  }
  set groups [expr {($count + $fanout - 1) / $fanout}]
  set first_groups [expr {$groups / 2}]
  set xs [lmap item $items {lindex $item 0}]
  set ys [lmap item $items {lindex $item 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $items]
  set first_count [expr {int(ceil(double($count) * $first_groups / $groups))}]
  concat [control_tree_split [lrange $sorted 0 [expr {$first_count - 1}]] $fanout] \
    [control_tree_split [lrange $sorted $first_count end] $fanout]
}

# The smallest buffer whose load limit covers the pins and a star of wires from the group's middle. Clock
# gates move to their taps with the clock tree, so a group that holds one takes the root buffer.
proc control_tree_buffer {group x y} {
  global control_tree_buffer_loads control_tree_pin_capacitance clock_wire_capacitance dbu
  global control_tree_root_buffer clock_gate_master
  foreach item $group {
    if {[[[[lindex $item 2] getInst] getMaster] getName] eq $clock_gate_master} {
      return $control_tree_root_buffer
    }
  }
  set wire 0
  foreach item $group {
    incr wire [expr {abs([lindex $item 0] - $x) + abs([lindex $item 1] - $y)}]
  }
  set load [expr {[llength $group] * $control_tree_pin_capacitance + double($wire) / $dbu * $clock_wire_capacitance}]
  foreach {master limit} $control_tree_buffer_loads {
    if {$load <= $limit} {
      return $master
    }
  }
  return $master
}

proc build_control_tree {net name} {
  global block db control_tree_fanout control_tree_root_buffer control_tree_register_pins
  global control_tree_cells control_tree_nets
  set driver NULL
  set items {}
  set branches {}
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      set driver $term
    } elseif {[$term isInputSignal]} {
      lassign [control_tree_center [$term getInst]] x y
      if {[[$term getMTerm] getName] in $control_tree_register_pins} {
        lappend items [list $x $y $term]
      } else {
        lappend branches $term
      }
    }
  }
  if {[llength $branches] >= $control_tree_fanout} {
    foreach term $branches {
      lassign [control_tree_center [$term getInst]] x y
      lappend items [list $x $y $term]
    }
    set branches {}
  }
  if {$driver ne "NULL"} {
    lassign [control_tree_center [$driver getInst]] root_x root_y
  } else {
    set pin_box [[lindex [$net getBTerms] 0] getBBox]
    set root_x [$pin_box xCenter]
    set root_y [$pin_box yCenter]
  }

  set level 0
  set buffers 0
  while {[llength $items] + [llength $branches] > $control_tree_fanout} {
    set next {}
    set index 0
    foreach group [control_tree_split $items $control_tree_fanout] {
      set x 0
      set y 0
      foreach item $group {
        incr x [lindex $item 0]
        incr y [lindex $item 1]
      }
      set x [expr {$x / [llength $group]}]
      set y [expr {$y / [llength $group]}]
      set cell_name ${name}_tree_${level}_$index
      set buffer [odb::dbInst_create $block [$db findMaster [control_tree_buffer $group $x $y]] $cell_name]
      set group_net [odb::dbNet_create $block ${cell_name}_net]
      foreach item $group {
        set term [lindex $item 2]
        $term disconnect
        $term connect $group_net
      }
      [$buffer findITerm X] connect $group_net
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      lappend next [list $x $y [$buffer findITerm A]]
      lappend control_tree_cells $buffer
      lappend control_tree_nets $group_net
      incr index
      incr buffers
    }
    set items $next
    incr level
  }

  # Root buffer beside the driver, with the top of the tree and the branches on its net
  set root [odb::dbInst_create $block [$db findMaster $control_tree_root_buffer] ${name}_tree_root]
  set root_net [odb::dbNet_create $block ${name}_tree_root_net]
  foreach term [concat [lmap item $items {lindex $item 2}] $branches] {
    $term disconnect
    $term connect $root_net
  }
  [$root findITerm X] connect $root_net
  [$root findITerm A] connect $net
  $root setLocation $root_x $root_y
  $root setPlacementStatus PLACED
  lappend control_tree_cells $root
  lappend control_tree_nets $root_net
  incr buffers

  # The net into the root and the buffers and inverters ahead of it, up to the first gate, are kept too, so
  # that no repair adds stages between the source and the tree
  set upstream $net
  while {$upstream ne "NULL"} {
    lappend control_tree_nets $upstream
    set source NULL
    foreach term [$upstream getITerms] {
      if {[$term isOutputSignal]} {
        set source [$term getInst]
      }
    }
    if {$source eq "NULL" || ![regexp {^sg13g2_(buf|inv)_} [[$source getMaster] getName]]} {
      break
    }
    set upstream [[$source findITerm A] getNet]
  }
  puts [format "CONTROL TREE %s: %d buffers, %d stages to the registers, %d branches on the root" \
    [$net getName] $buffers [expr {$level + 1}] [llength $branches]]
}

# Reset nets are found by their loads: mostly reset pins of registers, more than a buffer may drive
proc control_tree_reset_nets {} {
  global block control_tree_fanout
  set nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} {
      continue
    }
    set loads 0
    set resets 0
    foreach term [$net getITerms] {
      if {[$term isInputSignal]} {
        incr loads
        if {[[$term getMTerm] getName] eq "RESET_B"} {
          incr resets
        }
      }
    }
    if {$loads > $control_tree_fanout && $resets >= 0.9 * $loads} {
      lappend nets $net
    }
  }
  return $nets
}

set control_tree_cells {}
set control_tree_nets {}
set control_tree_count 0
foreach net [concat [list [[$block findBTerm scan_en] getNet] [[$block findBTerm test_mode] getNet]] \
    [control_tree_reset_nets]] {
  set name [expr {[$net getBTerms] ne {} ? [[lindex [$net getBTerms] 0] getName] : "reset_$control_tree_count"}]
  build_control_tree $net $name
  incr control_tree_count
}
foreach inst $control_tree_cells {
  set_dont_touch [sta::db_to_sta_inst $inst]
}
foreach net $control_tree_nets {
  set_dont_touch [sta::db_to_sta_net $net]
}
