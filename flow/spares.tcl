# Sourced by the placement stage after global placement and scan stitching, ahead of the first repair

proc center_um {inst} {
  set box [$inst getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

proc output_term {inst} {
  foreach term [$inst getITerms] {
    if {[[$term getMTerm] getIoType] eq "OUTPUT"} {
      return $term
    }
  }
  return NULL
}

proc output_term_of_net {net} {
  foreach term [$net getITerms] {
    if {[[$term getMTerm] getIoType] eq "OUTPUT"} {
      return $term
    }
  }
  return NULL
}

proc place_um {inst x y} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
}

# A constant net's level, traced back through the buffers and inverters that synthesis put behind its tie
proc tie_level {net} {
  set driver [output_term_of_net $net]
  if {$driver eq "NULL"} {
    return {}
  }
  set inst [$driver getInst]
  switch -glob [[$inst getMaster] getName] {
    sg13g2_tielo {return low}
    sg13g2_tiehi {return high}
    sg13g2_buf_* -
    sg13g2_inv_* {
      set level [tie_level [[$inst findITerm A] getNet]]
      if {$level eq {} || [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        return $level
      }
      return [dict get {low high high low} $level]
    }
  }
  return {}
}

# A tie, buffer or inverter left with no load goes, and so do those behind it
proc drop_if_unloaded_tie {net} {
  if {[llength [$net getBTerms]] != 0} {
    return
  }
  set terms [$net getITerms]
  set driver [output_term_of_net $net]
  if {$driver eq "NULL" || [llength $terms] != 1} {
    return
  }
  set inst [$driver getInst]
  set input [$inst findITerm A]
  set input_net [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  if {$input_net ne "NULL"} {
    drop_if_unloaded_tie $input_net
  }
}

# SHARED SRAM TIES
# Synthesis leaves one tie cell of each level for the whole design, which the first repair would split into a
# tie a pin. Here the tied pins of each macro side get shared ties instead: pins of one level, in order along
# the edge, a tie for up to tie_fanout pins within tie_span um, standing just outside the halo in front of them.
set tie_masters [dict create low [$db findMaster sg13g2_tielo] high [$db findMaster sg13g2_tiehi]]
set tie_pins [dict create low L_LO high L_HI]
set shared_ties 0
set tied_pins 0
set old_tie_nets {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set macro_box [$inst getBBox]
  set macro_middle [expr {([$macro_box yMin] + [$macro_box yMax]) / 2}]
  set sides [dict create]
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net eq "NULL" || ![$term isInputSignal]} {
      continue
    }
    set level [tie_level $net]
    if {$level eq {}} {
      continue
    }
    set pin_box [$term getBBox]
    set side [expr {[$pin_box yMin] < $macro_middle ? "south" : "north"}]
    dict lappend sides "$side $level" [list [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] $term]
    if {[$net getName] ni $old_tie_nets} {
      lappend old_tie_nets [$net getName]
    }
  }
  dict for {key pins} $sides {
    lassign $key side level
    set chunks {}
    set chunk {}
    foreach pin [lsort -integer -index 0 $pins] {
      if {[llength $chunk] > 0 && ([llength $chunk] >= $tie_fanout ||
          [lindex $pin 0] - [lindex $chunk 0 0] > $tie_span * $dbu)} {
        lappend chunks $chunk
        set chunk {}
      }
      lappend chunk $pin
    }
    lappend chunks $chunk
    foreach chunk $chunks {
      set name shared_tie_$shared_ties
      set tie [odb::dbInst_create $block [dict get $tie_masters $level] $name]
      set net [odb::dbNet_create $block ${name}_net]
      [$tie findITerm [dict get $tie_pins $level]] connect $net
      foreach pin $chunk {
        set term [lindex $pin 1]
        $term disconnect
        $term connect $net
      }
      set x [lindex $chunk [expr {[llength $chunk] / 2}] 0]
      set height [[$tie getMaster] getHeight]
      set clearance [expr {round(($macro_halo + 1.0) * $dbu)}]
      if {$side eq "south"} {
        set y [expr {[$macro_box yMin] - $clearance - $height}]
      } else {
        set y [expr {[$macro_box yMax] + $clearance}]
      }
      $tie setLocation $x $y
      $tie setPlacementStatus PLACED
      set_dont_touch [sta::db_to_sta_net $net]
      incr shared_ties
      incr tied_pins [llength $chunk]
    }
  }
}
foreach name $old_tie_nets {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    drop_if_unloaded_tie $net
  }
}
puts "SHARED TIES: $tied_pins macro pins on $shared_ties ties"

# REVISION TIES
# Each METAL bit's tie cell and the tie of the other level beside it stand at the read logic that the bit
# enters, and nothing may merge, split or remove them, so that a metal-only change moves one short connection
set revision_ties {}
foreach inst [$block getInsts] {
  if {[string match $revision_tie_cells [$inst getName]] && [[$inst getMaster] getName] in {sg13g2_tielo sg13g2_tiehi}} {
    lappend revision_ties $inst
  }
}
if {[llength $revision_ties] != 2 * $metal_revision_bits} {
  error "spares: [llength $revision_ties] revision tie cells, [expr {2 * $metal_revision_bits}] expected"
}
proc first_load {inst} {
  set net [[output_term $inst] getNet]
  if {$net eq "NULL"} {
    return {}
  }
  foreach term [$net getITerms] {
    if {[$term isInputSignal]} {
      return [$term getInst]
    }
  }
  return {}
}
set revision_sites [dict create]
foreach inst $revision_ties {
  set load [first_load $inst]
  if {$load eq {}} {
    continue
  }
  lassign [center_um $load] x y
  place_um $inst $x $y
  dict set revision_sites [file rootname [$inst getName]] [list $x $y]
  set_dont_touch [sta::db_to_sta_net [[output_term $inst] getNet]]
}
foreach inst $revision_ties {
  set bit [file rootname [$inst getName]]
  if {![dict exists $revision_sites $bit]} {
    error "spares: no driving tie for the revision bit $bit"
  }
  lassign [dict get $revision_sites $bit] x y
  if {[first_load $inst] eq {}} {
    place_um $inst [expr {$x + 2.0}] $y
  }
  set_dont_touch [sta::db_to_sta_inst $inst]
}
if {[dict size $revision_sites] != $metal_revision_bits} {
  error "spares: [dict size $revision_sites] revision bits driven, $metal_revision_bits expected"
}
puts "REVISION TIES: [llength $revision_ties] cells at the read logic"

# SPARE GROUPS
# Sites follow the macro columns: groups evenly along each bank channel and each ring channel, five in each
# lane's band of the center strip, two at each lane's size pins and two at the coefficient pins, a row along
# the east strip below the whitespace kept for the ECO, and one at the APB slave. A register left beyond
# their reach gets a group of its own.
proc net_of_clock {name} {
  global block
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set term [$block findBTerm $name]
    if {$term eq "NULL"} {
      error "spares: no clock source $name"
    }
    return [$term getNet]
  }
  [output_term $inst] getNet
}


set bank_box {}
set ring_box {}
set lane_spans [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ni $macro_masters} {
    continue
  }
  set box [$inst getBBox]
  set coordinates [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {$master eq $bank_master} {
    lappend bank_box $coordinates
  } else {
    lappend ring_box $coordinates
  }
  regexp $lane_pattern [$inst getName] -> lane
  dict lappend lane_spans $lane [$box yMin] [$box yMax]
}
proc column_x {boxes} {
  list [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 0}]] [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 2}]]
}
# The channel of a lane's column lies between its two macros
proc lane_channel {boxes y0 y1} {
  set inside [lsort -integer -index 1 [lmap box $boxes {expr {[lindex $box 1] >= $y0 && [lindex $box 3] <= $y1 ? $box : [continue]}}]]
  list [lindex $inside 0 3] [lindex $inside 1 1]
}
lassign [column_x $bank_box] bank_x0 bank_x1
lassign [column_x $ring_box] ring_x0 ring_x1
set core_box [$block getCoreArea]
set core_x0 [expr {[$core_box xMin] / double($dbu)}]
set core_x1 [expr {[$core_box xMax] / double($dbu)}]
set core_y0 [expr {[$core_box yMin] / double($dbu)}]
set core_y1 [expr {[$core_box yMax] / double($dbu)}]
set halo_um $macro_halo

set groups {}
dict for {lane span} $lane_spans {
  set y0 [tcl::mathfunc::min {*}$span]
  set y1 [tcl::mathfunc::max {*}$span]
  set lane_clock [format $lane_gate_format $lane]
  set write_clock [format $write_gate_format $lane]
  lassign [lane_channel $bank_box $y0 $y1] channel_y0 channel_y1
  set y [expr {($channel_y0 + $channel_y1) / 2.0 / $dbu}]
  for {set k 0} {$k < $bank_channel_groups} {incr k} {
    set x [expr {($bank_x0 + ($bank_x1 - $bank_x0) * (2 * $k + 1) / (2.0 * $bank_channel_groups)) / $dbu}]
    lappend groups [list lane${lane}_bank$k $x $y $lane_clock $write_clock]
  }
  lassign [lane_channel $ring_box $y0 $y1] channel_y0 channel_y1
  set y [expr {($channel_y0 + $channel_y1) / 2.0 / $dbu}]
  for {set k 0} {$k < $ring_channel_groups} {incr k} {
    set x [expr {($ring_x0 + ($ring_x1 - $ring_x0) * (2 * $k + 1) / (2.0 * $ring_channel_groups)) / $dbu}]
    lappend groups [list lane${lane}_ring$k $x $y $lane_clock $assembler_gate_cell]
  }
  set band_x0 [expr {$bank_x1 / double($dbu) + $halo_um}]
  set band_x1 [expr {$ring_x0 / double($dbu) - $halo_um}]
  set band_sites {{0.25 0.25} {0.75 0.25} {0.25 0.75} {0.75 0.75} {0.5 0.5}}
  foreach site $band_sites k {0 1 2 3 4} {
    lassign $site fraction_x fraction_y
    set x [expr {$band_x0 + ($band_x1 - $band_x0) * $fraction_x}]
    set y [expr {($y0 + ($y1 - $y0) * $fraction_y) / $dbu}]
    set second_clock [expr {$k % 2 ? {clk} : {}}]
    if {$second_clock eq {}} {
      set second_clock $lane_clock
    }
    lappend groups [list lane${lane}_band$k $x $y $lane_clock $second_clock]
  }

  # Size registers stand at their pins along the west edge
  set pin_y {}
  foreach port [get_ports [list "size_valid\[$lane\]" "size_bytes\[[expr {16 * $lane}]\]" "size_bytes\[[expr {16 * $lane + 15}]\]"]] {
    set pin_box [[$block findBTerm [get_full_name $port]] getBBox]
    lappend pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu}]
  }
  set low [tcl::mathfunc::min {*}$pin_y]
  set high [tcl::mathfunc::max {*}$pin_y]
  set x [expr {$core_x0 + $west_group_offset}]
  for {set k 0} {$k < 2} {incr k} {
    lappend groups [list lane${lane}_size$k $x [expr {$low + ($high - $low) * (2 * $k + 1) / 4.0}] $lane_clock clk]
  }
}

# The coefficient registers stand at their pins along the west edge too
set pin_y {}
foreach port [get_ports coef_*] {
  set pin_box [[$block findBTerm [get_full_name $port]] getBBox]
  if {[$pin_box xMin] == [[$block getDieArea] xMin]} {
    lappend pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu}]
  }
}
set low [tcl::mathfunc::min {*}$pin_y]
set high [tcl::mathfunc::max {*}$pin_y]
for {set k 0} {$k < 2} {incr k} {
  lappend groups [list coefficient$k [expr {$core_x0 + $west_group_offset}] \
    [expr {$low + ($high - $low) * (2 * $k + 1) / 4.0}] clk $skid_gate_cell]
}

# The east strip's groups keep clear of the whitespace along the north edge that the ECO's buffers take
set east_x [expr {($ring_x1 / double($dbu) + $halo_um + $core_x1) / 2.0}]
set east_y1 [expr {$core_y1 - $eco_strip_height - $spare_eco_clearance}]
for {set k 0} {$k < $east_groups} {incr k} {
  set y [expr {$core_y0 + ($east_y1 - $core_y0) * (2 * $k + 1) / (2.0 * $east_groups)}]
  lappend groups [list east$k $east_x $y $assembler_gate_cell $assembler_output_gate_cell]
}

set apb_x 0.0
set apb_y 0.0
set apb_count 0
foreach inst [$block getInsts] {
  if {[string match $apb_cells [$inst getName]] && [[$inst getMaster] getName] in [dict values $scan_cells]} {
    lassign [center_um $inst] x y
    set apb_x [expr {$apb_x + $x}]
    set apb_y [expr {$apb_y + $y}]
    incr apb_count
  }
}
if {$apb_count == 0} {
  error "spares: no APB registers"
}
lappend groups [list apb [expr {$apb_x / $apb_count}] [expr {$apb_y / $apb_count}] pclk pclk]

set spare_flop_master [$db findMaster [lindex [dict get $spare_contents flop] 0]]
proc tied_inputs {master} {
  set inputs {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {SIGNAL CLOCK} && [$mterm getIoType] eq "INPUT"} {
      lappend inputs [$mterm getName]
    }
  }
  return $inputs
}

# Each group's cells stand in rows around its site, and the legalizer seats them. Ties are added as the
# fanout limit asks, each level apart.
proc add_group {name x y clocks} {
  global block db dbu spare_contents spare_row_width tie_fanout tie_masters tie_pins
  set cells {}
  set kept_nets {}
  set tied [dict create low {} high {}]
  foreach {role spec} $spare_contents {
    lassign $spec master_name count
    set master [$db findMaster $master_name]
    for {set index 0} {$index < $count} {incr index} {
      set inst [odb::dbInst_create $block $master spare_${name}_$role$index]
      lappend cells $inst
      foreach pin [tied_inputs $master] {
        switch $pin {
          CLK {[$inst findITerm CLK] connect [net_of_clock [lindex $clocks $index]]}
          RESET_B {dict lappend tied high [$inst findITerm $pin]}
          default {dict lappend tied low [$inst findITerm $pin]}
        }
      }
    }
  }
  dict for {level terms} $tied {
    set tie_count [expr {([llength $terms] + $tie_fanout - 1) / $tie_fanout}]
    for {set index 0} {$index < $tie_count} {incr index} {
      set role [dict get {low tielo high tiehi} $level]
      set tie [odb::dbInst_create $block [dict get $tie_masters $level] spare_${name}_$role$index]
      set net [odb::dbNet_create $block spare_${name}_$role${index}_net]
      [$tie findITerm [dict get $tie_pins $level]] connect $net
      foreach term [lrange $terms [expr {$index * $tie_fanout}] [expr {($index + 1) * $tie_fanout - 1}]] {
        $term connect $net
      }
      lappend cells $tie
      lappend kept_nets $net
    }
  }
  foreach inst $cells {
    if {[$inst getMaster] ne [$db findMaster [lindex [dict get $spare_contents flop] 0]]} {
      set_dont_touch [sta::db_to_sta_inst $inst]
    }
  }
  foreach net $kept_nets {
    set_dont_touch [sta::db_to_sta_net $net]
  }
  set row_height [expr {[[[lindex $cells 0] getMaster] getHeight] / double($dbu)}]
  set total_width 0.0
  foreach inst $cells {
    set total_width [expr {$total_width + [[$inst getMaster] getWidth] / double($dbu)}]
  }
  set rows [expr {max(1, int(ceil($total_width / $spare_row_width)))}]
  # A site inside a register region joins the region, which else keeps other cells out
  set site_group {}
  foreach group [$block getGroups] {
    set region [$group getRegion]
    if {$region eq "NULL"} {
      continue
    }
    foreach box [$region getBoundaries] {
      if {$x * $dbu >= [$box xMin] && $x * $dbu <= [$box xMax] && $y * $dbu >= [$box yMin] && $y * $dbu <= [$box yMax]} {
        set site_group $group
      }
    }
  }
  if {$site_group ne {}} {
    foreach inst $cells {
      $site_group addInst $inst
    }
  }

  set cursor 0.0
  set row 0
  foreach inst $cells {
    set width [expr {[[$inst getMaster] getWidth] / double($dbu)}]
    if {$cursor + $width > $spare_row_width && $cursor > 0} {
      set cursor 0.0
      incr row
    }
    place_um $inst [expr {$x - $spare_row_width / 2.0 + $cursor}] [expr {$y + ($row - $rows / 2.0) * $row_height}]
    set cursor [expr {$cursor + $width}]
  }
  return $cells
}

# Registers of each clock, and how far each lies along the wire (Manhattan) from the nearest group with a flop
# of that clock
proc root_clock {name} {
  if {$name in {clk pclk}} {
    return $name
  }
  set inst [[ord::get_db_block] findInst $name]
  set input [$inst findITerm CLK]
  if {$input eq "NULL"} {
    set input [$inst findITerm A]
  }
  set net [$input getNet]
  foreach term [$net getBTerms] {
    return [$term getName]
  }
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return [root_clock [[$term getInst] getName]]
    }
  }
  error "spares: no clock behind $name"
}

set group_sites [dict create clk {} pclk {}]
set spare_cells {}
foreach group $groups {
  lassign $group name x y clock0 clock1
  lappend spare_cells {*}[add_group $name $x $y [list $clock0 $clock1]]
  foreach clock [lsort -unique [list [root_clock $clock0] [root_clock $clock1]]] {
    dict lappend group_sites $clock [list $x $y]
  }
}

proc nearest_group {clock x y} {
  global group_sites
  set nearest 1e9
  foreach site [dict get $group_sites $clock] {
    lassign $site site_x site_y
    set nearest [expr {min($nearest, abs($x - $site_x) + abs($y - $site_y))}]
  }
  return $nearest
}

# A register farther than the reach, less a margin for legalization, gets a group of its own clock branch
set extra 0
foreach clock {clk pclk} {
  foreach cell [all_registers -clock [get_clocks $clock] -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {[string match spare_* [$inst getName]] || [[$inst getMaster] isBlock]} {
      continue
    }
    lassign [center_um $inst] x y
    if {[nearest_group $clock $x $y] <= $spare_reach - $spare_reach_margin} {
      continue
    }
    set clock_pin [lindex [lmap pin {CLK GATE_N GATE} {expr {[$inst findITerm $pin] eq "NULL" ? [continue] : $pin}}] 0]
    set branch [[$inst findITerm $clock_pin] getNet]
    set driver [output_term_of_net $branch]
    set source [expr {$driver eq "NULL" ? $clock : [[$driver getInst] getName]}]
    # The group stands a little towards the core's middle, away from the pins and edges at the register
    set x [expr {$x + max(-$spare_extra_shift, min($spare_extra_shift, ($core_x0 + $core_x1) / 2.0 - $x))}]
    set y [expr {$y + max(-$spare_extra_shift, min($spare_extra_shift, ($core_y0 + $core_y1) / 2.0 - $y))}]
    puts [format "  extra%d at %.0f %.0f for [$inst getName] on $source" $extra $x $y]
    lappend spare_cells {*}[add_group extra$extra $x $y [list $source $clock]]
    dict lappend group_sites $clock [list $x $y]
    incr extra
  }
}
puts "SPARE GROUPS: [expr {[llength $groups] + $extra}] groups ($extra added for reach), [llength $spare_cells] cells"
