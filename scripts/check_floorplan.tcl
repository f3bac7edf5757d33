source [file join [file dirname [info script]] .. flow settings.tcl]

# TARGETS
set utilization_target 0.53
set utilization_tolerance 0.01
set aspect_target 1.25
set aspect_tolerance 0.01
set top_signal_layer Metal5
set top_supply_layer TopMetal1
set chain_target 8
set chain_balance 0.05
set halo_least 10.0

set check_def $::env(CHECK_DEF)
set check_stage $::env(CHECK_STAGE)

read_lef $tech_lef
read_lef $cell_lef
foreach master $macro_masters {
  read_lef $kit_dir/sg13g2_sram/lef/$master.lef
}
read_def $check_def

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set misses 0

proc miss {message} {
  global misses
  puts "MISS $message"
  incr misses
}

proc begin_section {} {
  set ::section_start $::misses
}

proc pass {message} {
  if {$::misses == $::section_start} {
    puts "pass $message"
  } else {
    puts "FAIL $message"
  }
}

proc um {value} {
  global dbu
  expr {double($value) / $dbu}
}

proc layer_level {name} {
  global tech
  [$tech findLayer $name] getRoutingLevel
}

# FLOW SETTINGS
begin_section
if {$target_utilization != $utilization_target} {
  miss "settings: utilization $target_utilization, the target is $utilization_target"
}
if {$aspect_ratio != $aspect_target} {
  miss "settings: aspect ratio $aspect_ratio, the target is $aspect_target"
}
foreach layers [list $signal_layers $clock_layers] {
  if {[lindex [split $layers -] end] ne $top_signal_layer} {
    miss "settings: routing on $layers, the limit is $top_signal_layer"
  }
}
foreach layer [list $pin_hor_layer $pin_ver_layer] {
  if {[layer_level $layer] > [layer_level $top_signal_layer]} {
    miss "settings: pins on $layer, above $top_signal_layer"
  }
}
if {$scan_chain_count != $chain_target || $scan_balance_limit > $chain_balance} {
  miss "settings: $scan_chain_count chains within $scan_balance_limit, the target is $chain_target within $chain_balance"
}
if {$macro_halo < $halo_least} {
  miss "settings: macro halo $macro_halo um, at least $halo_least um is planned"
}
pass "settings"

# UTILIZATION AND ASPECT
begin_section
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_width [um [$core dx]]
set core_height [um [$core dy]]
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
# The floorplan is sized for the routed cell area, so its cells count at the layout's growth
set routed_utilization [expr {($cell_area * $layout_growth + $macro_area) / ($core_width * $core_height)}]
set aspect [expr {$core_width / $core_height}]
set summary [format "utilization %.4f, core %.2f x %.2f um, aspect %.4f" $utilization $core_width $core_height $aspect]
if {$check_stage eq "floorplan"} {
  set summary [format "utilization %.4f at routed area, %s" $routed_utilization $summary]
  if {abs($routed_utilization - $utilization_target) > $utilization_tolerance} {
    miss "floorplan: $summary"
  } else {
    pass "floorplan: $summary"
  }
} else {
  puts "note placed: $summary"
}
begin_section
if {abs($aspect - $aspect_target) > $aspect_tolerance || $core_width < $core_height} {
  miss "aspect: core $core_width x $core_height um is not $aspect_target:1 east to west"
} else {
  pass "aspect"
}

# MACROS
begin_section
set lane_macros [dict create]
set lanes [dict create]
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    miss "macro $name lies outside the core"
  }
  set x [$box xMin]
  set y [$box yMin]
  if {$x % round($track_pitch_x * $dbu) || $y % round($track_pitch_y * $dbu) || $x % 5 || $y % 5} {
    miss "macro $name at ([um $x], [um $y]) is off the track grid"
  }
  if {![regexp $lane_pattern $name -> lane]} {
    miss "macro $name belongs to no lane"
    continue
  }
  dict lappend lane_macros "[[$inst getMaster] getName] $lane" $inst
  dict set lanes $lane 1
}
set lane_count [dict size $lanes]
foreach master $macro_masters {
  set previous_bottom {}
  for {set lane 0} {$lane < $lane_count} {incr lane} {
    if {![dict exists $lane_macros "$master $lane"] || [llength [dict get $lane_macros "$master $lane"]] != 2} {
      miss "lane $lane does not hold two $master"
      continue
    }
    lassign [lsort -command {apply {{a b} {expr {[[$b getBBox] yMin] - [[$a getBBox] yMin]}}}} \
      [dict get $lane_macros "$master $lane"]] upper lower
    if {[$upper getOrient] ne "R0" || [$lower getOrient] ne "MX"} {
      miss "lane $lane $master: upper [$upper getOrient] and lower [$lower getOrient], planned R0 over MX"
    }
    if {$previous_bottom ne {} && [[$upper getBBox] yMax] > $previous_bottom} {
      miss "lane $lane $master band stands above lane [expr {$lane - 1}]"
    }
    set previous_bottom [[$lower getBBox] yMin]
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  set a [[lindex $macros $i] getBBox]
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      miss "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
    }
  }
}
pass "macros: [llength $macros] checked for place, grid and orientation"

# KEEP-OUTS
begin_section
set halo [expr {round($macro_halo * $dbu) - 1}]
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  foreach macro $macros {
    set keepout [$macro getBBox]
    if {[$box xMin] < [$keepout xMax] + $halo && [$keepout xMin] - $halo < [$box xMax] &&
        [$box yMin] < [$keepout yMax] + $halo && [$keepout yMin] - $halo < [$box yMax]} {
      if {$intruders < 10} {
        miss "keep-out: [$inst getName] within $macro_halo um of [$macro getName]"
      }
      incr intruders
    }
  }
}
set eco_x0 [expr {([$core xMin] + [$core xMax]) / 2}]
set eco_y0 [expr {[$core yMax] - round($eco_strip_height * $dbu)}]
set squatters 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  if {[$box xMax] > $eco_x0 && [$box yMax] > $eco_y0} {
    incr squatters
  }
}
if {$squatters > 0} {
  miss "keep-out: $squatters cells in the whitespace along the north edge's east half"
}
if {$intruders > 10} {
  miss "keep-out: [expr {$intruders - 10}] more cells"
}
pass "keep-outs: macro halos and the north-east whitespace"

# PINS
begin_section
proc bank_band {lane} {
  global lane_macros bank_master core
  set boxes {}
  foreach inst [dict get $lane_macros "$bank_master $lane"] {
    lappend boxes [$inst getBBox]
  }
  set y0 [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]]
  set y1 [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]
  if {$lane == 0} {
    set y1 [$core yMax]
  }
  if {$lane == [expr {$::lane_count - 1}]} {
    set y0 [$core yMin]
  }
  list [expr {$y0 - round($::back_to_back_gap * $::dbu)}] [expr {$y1 + round($::back_to_back_gap * $::dbu)}]
}

set bank_x1 0
set ring_x0 [$die xMax]
foreach inst $macros {
  if {[[$inst getMaster] getName] eq $bank_master} {
    set bank_x1 [expr {max($bank_x1, [[$inst getBBox] xMax])}]
  } else {
    set ring_x0 [expr {min($ring_x0, [[$inst getBBox] xMin])}]
  }
}

set pin_rules [list \
  {coef_*} west [list [expr {[$die yMin] + [$die dy] / 4}] [expr {[$die yMin] + 3 * [$die dy] / 4}]] \
  {m_axis_*} east [list [expr {[$die yMin] + [$die dy] / 2}] [$die yMax]] \
  {apb_* pclk presetn} south [list [$die xMin] [$die xMax]] \
  {scan_* test_mode} south [list [$die xMin] [$die xMax]] \
  {clk rst_n} south [list $bank_x1 $ring_x0]]
for {set lane 0} {$lane < $lane_count} {incr lane} {
  set pins [list "size_valid\\\[$lane\\\]"]
  for {set bit [expr {16 * $lane}]} {$bit < 16 * $lane + 16} {incr bit} {
    lappend pins "size_bytes\\\[$bit\\\]"
  }
  lappend pin_rules $pins west [bank_band $lane]
}

set pin_count 0
foreach term [$block getBTerms] {
  set name [$term getName]
  if {[$term getSigType] in {POWER GROUND}} {
    continue
  }
  set rule {}
  foreach {patterns side range} $pin_rules {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set rule [list $side $range]
      }
    }
  }
  if {$rule eq {}} {
    miss "pin $name has no planned side"
    continue
  }
  lassign $rule side range
  lassign $range low high
  set box [$term getBBox]
  switch $side {
    west {set on_edge [expr {[$box xMin] == [$die xMin]}]; set position [$box yCenter]}
    east {set on_edge [expr {[$box xMax] == [$die xMax]}]; set position [$box yCenter]}
    south {set on_edge [expr {[$box yMin] == [$die yMin]}]; set position [$box xCenter]}
  }
  if {!$on_edge || $position < $low || $position > $high} {
    miss [format "pin %s at (%.2f, %.2f) is not on the %s edge between %.2f and %.2f um" $name \
      [um [$box xCenter]] [um [$box yCenter]] $side [um $low] [um $high]]
  }
  foreach pin [$term getBPins] {
    foreach shape [$pin getBoxes] {
      if {[[$shape getTechLayer] getRoutingLevel] > [layer_level $top_signal_layer]} {
        miss "pin $name is on [[$shape getTechLayer] getName]"
      }
    }
  }
  incr pin_count
}
pass "pins: $pin_count placed by side and range"

# ROUTING LAYERS
begin_section
set banned_level [expr {[layer_level $top_supply_layer] + 1}]
foreach net [$block getNets] {
  set special [$net isSpecial]
  set limit [expr {$special ? [layer_level $top_supply_layer] : [layer_level $top_signal_layer]}]
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      set layer [$shape getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $limit} {
        miss "net [$net getName] has a shape on [$layer getName]"
        break
      }
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    foreach shape [$wire getGeometries] {
      set layer [$shape getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $limit} {
        miss "net [$net getName] is routed on [$layer getName]"
        break
      }
    }
  }
}
pass "routing layers: signals up to $top_signal_layer, supplies up to $top_supply_layer"

# SCAN CHAINS
begin_section
set scan_masters [dict values $scan_cells]
set scan_flops {}
set spare_flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $scan_masters} {
    continue
  }
  if {[string match spare_* [$inst getName]]} {
    lappend spare_flops [$inst getName]
  } else {
    lappend scan_flops [$inst getName]
  }
}

proc clock_source {net} {
  for {set depth 0} {$depth < 20} {incr depth} {
    foreach term [$net getBTerms] {
      return [$term getName]
    }
    set driver NULL
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
      }
    }
    if {$driver eq "NULL"} {
      return {}
    }
    set next NULL
    foreach term [$driver getITerms] {
      if {[$term isInputSignal] && [[$term getMTerm] getName] in {CLK A}} {
        set next [$term getNet]
      }
    }
    if {$next eq "NULL"} {
      return {}
    }
    set net $next
  }
  return {}
}

proc next_in_chain {net} {
  global scan_masters scan_lockup_cell
  set found {}
  foreach term [$net getITerms] {
    set inst [$term getInst]
    set master [[$inst getMaster] getName]
    set pin [[$term getMTerm] getName]
    if {($master in $scan_masters && $pin eq "SCD") || ($master eq $scan_lockup_cell && $pin eq "D")} {
      lappend found $inst
    } elseif {[$term isInputSignal] && [llength [$inst getITerms]] <= 4 && [regexp {buf|dlygate} $master]} {
      set output [[$inst findITerm X] getNet]
      if {$output ne "NULL"} {
        set found [concat $found [next_in_chain $output]]
      }
    }
  }
  return $found
}

proc reaches_port {net port} {
  foreach term [$net getBTerms] {
    if {[$term getName] eq $port} {
      return 1
    }
  }
  foreach term [$net getITerms] {
    set inst [$term getInst]
    if {[$term isInputSignal] && [regexp {buf|dlygate} [[$inst getMaster] getName]]} {
      set output [[$inst findITerm X] getNet]
      if {$output ne "NULL" && [reaches_port $output $port]} {
        return 1
      }
    }
  }
  return 0
}

set chained [dict create]
set lengths {}
set lockups 0
for {set chain 0} {$chain < $chain_target} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    miss "scan: no scan_in\[$chain\]"
    continue
  }
  set net [$port getNet]
  set members {}
  set domains {}
  while 1 {
    set next [next_in_chain $net]
    if {[llength $next] == 0} {
      break
    }
    if {[llength $next] > 1} {
      miss "scan: chain $chain forks after [llength $members] flops"
      break
    }
    set inst [lindex $next 0]
    if {[[$inst getMaster] getName] eq $scan_lockup_cell} {
      incr lockups
      lappend domains lockup
    } else {
      lappend members [$inst getName]
      dict incr chained [$inst getName]
      lappend domains [clock_source [[$inst findITerm CLK] getNet]]
    }
    set net [[$inst findITerm Q] getNet]
  }
  if {[llength $members] == 0} {
    if {$check_stage eq "placed"} {
      miss "scan: chain $chain is not stitched"
    }
    continue
  }
  if {![reaches_port $net "scan_out\[$chain\]"]} {
    miss "scan: chain $chain does not end at scan_out\[$chain\]"
  }
  if {[string match $synchronizer_first_stage [lindex $members end]]} {
    miss "scan: chain $chain ends on the synchronizer stage [lindex $members end]"
  }
  set lockup_at [lsearch $domains lockup]
  set seen [lsort -unique [lsearch -all -inline -not $domains lockup]]
  if {[llength $seen] > 1} {
    set head [lsort -unique [lrange $domains 0 [expr {$lockup_at - 1}]]]
    set tail [lsort -unique [lrange $domains [expr {$lockup_at + 1}] end]]
    if {$lockup_at < 0 || $head ne $scan_head_clock || $scan_head_clock in $tail} {
      miss "scan: chain $chain mixes clocks $seen without $scan_head_clock flops ahead of a lockup latch"
    }
  }
  lappend lengths [llength $members]
}
if {[llength $lengths] > 0} {
  set longest [tcl::mathfunc::max {*}$lengths]
  set shortest [tcl::mathfunc::min {*}$lengths]
  if {[llength $lengths] != $chain_target} {
    miss "scan: [llength $lengths] chains stitched, the target is $chain_target"
  }
  if {$longest - $shortest > $chain_balance * $longest} {
    miss "scan: chains of $shortest to $longest flops differ by more than [expr {100 * $chain_balance}]%"
  }
  set missing [expr {[llength $scan_flops] - [dict size $chained]}]
  if {$missing > 0} {
    miss "scan: $missing scan flops are on no chain"
  }
  dict for {name count} $chained {
    if {$count > 1} {
      miss "scan: $name is on $count chains"
    }
    if {$name in $spare_flops} {
      miss "scan: the spare flop $name is on a chain"
    }
  }
  if {$lockups != 1} {
    miss "scan: $lockups lockup latches, one is planned"
  }
  pass "scan: chains of $lengths flops, [llength $spare_flops] spare flops on none"
} elseif {$check_stage eq "placed"} {
  miss "scan: no chain is stitched"
}

# VERDICT
if {$misses > 0} {
  puts "FLOORPLAN CHECK FAILED: $misses misses in $check_def"
  exit 1
}
puts "FLOORPLAN CHECK PASSED: $check_def"
