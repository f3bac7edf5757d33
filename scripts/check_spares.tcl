source [file join [file dirname [info script]] .. flow settings.tcl]

# TARGETS
set distance_limit 200.0
set tie_fanout_limit 8
set tie_low_cell sg13g2_tielo
set tie_high_cell sg13g2_tiehi
set listed_registers 10
set group_contents [dict create \
  flop {sg13g2_sdfrbpq_1 2} \
  inv {sg13g2_inv_1 2} \
  nand {sg13g2_nand2_1 4} \
  nor {sg13g2_nor2_1 4} \
  mux {sg13g2_mux2_1 2} \
  xor {sg13g2_xor2_1 2} \
  aoi {sg13g2_a21oi_1 2} \
  oai {sg13g2_o21ai_1 2} \
  buf {sg13g2_buf_4 1} \
  delay {sg13g2_dlygate4sd3_1 2} \
  tielo {sg13g2_tielo {}} \
  tiehi {sg13g2_tiehi {}}]

set check_def $::env(CHECK_DEF)
set report [open $::env(CHECK_REPORT) w]
# Spares that a metal revision has taken into the logic: their connections are the revision's, the rest of
# the check holds for them. Each is given as a name or as use:name (lane0:spare_lane0_band2_nand0).
set used_spares {}
set spare_use [dict create]
foreach item [expr {[info exists ::env(CHECK_USED_SPARES)] ? $::env(CHECK_USED_SPARES) : {}}] {
  set fields [split $item :]
  lappend used_spares [lindex $fields end]
  dict set spare_use [lindex $fields end] [expr {[llength $fields] > 1 ? [lindex $fields 0] : {}}]
}

read_lef $tech_lef
read_lef $cell_lef
foreach master $macro_masters {
  read_lef $kit_dir/sg13g2_sram/lef/$master.lef
}
read_liberty [lindex [dict get $corner_libs $setup_corner] 0]
read_def $check_def

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set misses 0
set used_found [dict create]

proc say {line} {
  puts $line
  puts $::report $line
}

proc miss {message} {
  incr ::misses
  say "MISS $message"
}

proc begin_section {} {
  set ::section_start $::misses
}

proc pass {message} {
  say "[expr {$::misses == $::section_start ? "pass" : "FAIL"}] $message"
}

proc um {value} {
  expr {double($value) / $::dbu}
}

proc plain {name} {
  string map {\\ {}} $name
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc area {master} {
  expr {[um [$master getWidth]] * [um [$master getHeight]]}
}

# LIBERTY PIN ROLES
proc pin_roles {master} {
  global pin_role_cache
  if {![info exists pin_role_cache($master)]} {
    set roles [dict create register_clock {} clock {} kind other]
    set cell [get_lib_cells -quiet */$master]
    if {[llength $cell] == 1} {
      if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
        dict set roles kind repeater
      }
      foreach pin [get_lib_pins -of_objects $cell] {
        if {[get_property $pin is_register_clock]} {
          dict lappend roles register_clock [get_property $pin name]
        }
        if {[get_property $pin is_clock] && [get_property $pin direction] eq "input"} {
          dict lappend roles clock [get_property $pin name]
        }
      }
    }
    set pin_role_cache($master) $roles
  }
  return $pin_role_cache($master)
}

proc driver {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return $term
    }
  }
  return NULL
}

proc is_open {term} {
  set net [$term getNet]
  expr {$net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)}
}

proc tie_level {term} {
  set net [$term getNet]
  if {$net eq "NULL"} {
    return open
  }
  set source [driver $net]
  if {$source eq "NULL"} {
    return undriven
  }
  switch [[[$source getInst] getMaster] getName] \
    $::tie_low_cell {return low} \
    $::tie_high_cell {return high}
  return "driven by [plain [[$source getInst] getName]]"
}

proc tie_owner {term} {
  [driver [$term getNet]] getInst
}

# A clock net is followed upstream through buffers and inverters to a port or a clock gate's output, and a
# gate's own clock input the same way. The answer is {clock branch}, or {} with the reason in trace_stop.
proc trace_clock {net} {
  global clock_gate_master trace_stop
  for {set depth 0} {$depth < 40} {incr depth} {
    foreach term [$net getBTerms] {
      return [list [$term getName] [$term getName]]
    }
    set source [driver $net]
    if {$source eq "NULL"} {
      set trace_stop "undriven net [plain [$net getName]]"
      return {}
    }
    set inst [$source getInst]
    set master [[$inst getMaster] getName]
    set roles [pin_roles $master]
    if {$master eq $clock_gate_master} {
      set input [$inst findITerm [lindex [dict get $roles clock] 0]]
      if {$input eq "NULL" || [$input getNet] eq "NULL"} {
        set trace_stop "clock gate [plain [$inst getName]] has no clock"
        return {}
      }
      set root [trace_clock [$input getNet]]
      if {$root eq {}} {
        return {}
      }
      return [list [lindex $root 0] [plain [$inst getName]]]
    }
    if {[dict get $roles kind] ne "repeater"} {
      set trace_stop "[plain [$inst getName]] ($master)"
      return {}
    }
    set next NULL
    foreach term [$inst getITerms] {
      if {[$term isInputSignal]} {
        set next [$term getNet]
      }
    }
    if {$next eq "NULL"} {
      set trace_stop "[plain [$inst getName]] has an open input"
      return {}
    }
    set net $next
  }
  set trace_stop "more than 40 stages above [plain [$net getName]]"
  return {}
}

# GROUPS
begin_section
set groups [dict create]
set spare_count 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match spare_* $name]} {
    continue
  }
  incr spare_count
  if {![regexp {^spare_(.+)_([a-z]+)([0-9]+)$} $name -> group kind index] || ![dict exists $group_contents $kind]} {
    miss "spare $name has no group and role of a known kind"
    continue
  }
  dict lappend groups $group [list $kind $inst]
}
if {[dict size $groups] == 0} {
  miss "no spare group in $check_def"
}

set sites [dict create]
set served [dict create]
set branch_groups [dict create]
foreach group [lsort -dictionary [dict keys $groups]] {
  set members [dict get $groups $group]
  set kinds [dict create]
  set x0 {}
  foreach member $members {
    lassign $member kind inst
    dict lappend kinds $kind $inst
    set box [$inst getBBox]
    if {$x0 eq {}} {
      lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
    }
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]
  }
  set site [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
  dict set sites $group $site

  set counts {}
  dict for {kind expected} $group_contents {
    lappend counts "$kind [expr {[dict exists $kinds $kind] ? [llength [dict get $kinds $kind]] : 0}]"
  }
  say [format "group %-14s at (%7.1f, %7.1f) um: %s, %d cells" $group [um [lindex $site 0]] [um [lindex $site 1]] \
    [join $counts ", "] [llength $members]]
  foreach {kind found} [concat {*}$counts] {
    lassign [dict get $group_contents $kind] master count
    if {$found == 0} {
      miss "group $group has no $kind ($master)"
    } elseif {$count ne {} && $found != $count} {
      miss "group $group has $found $kind, $count planned"
    }
  }

  foreach member $members {
    lassign $member kind inst
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    set planned [lindex [dict get $group_contents $kind] 0]
    if {$master ne $planned} {
      miss "$name is $master, $planned planned"
      continue
    }
    if {![$inst isFixed]} {
      miss "$name is [$inst getPlacementStatus], not fixed"
    }

    # Tie cells
    if {$kind in {tielo tiehi}} {
      foreach term [$inst getITerms] {
        if {![$term isOutputSignal] || [$term getNet] eq "NULL"} {
          continue
        }
        set net [$term getNet]
        set loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
        if {$loads > $tie_fanout_limit} {
          miss "$name drives $loads pins, the limit is $tie_fanout_limit"
        }
      }
      continue
    }

    # Spare flops
    if {$kind eq "flop"} {
      set clock_net [[$inst findITerm CLK] getNet]
      if {$clock_net eq "NULL"} {
        miss "$name CLK is open, not on a clock branch"
      } else {
        set root [trace_clock $clock_net]
        if {$root eq {}} {
          miss "$name CLK does not reach a clock port or gate, it stops at $trace_stop"
        } else {
          lassign $root clock branch
          dict set served $clock $group 1
          dict set branch_groups $branch $group 1
        }
      }
      foreach {pin wanted} {D low SCD low SCE low RESET_B high} {
        set level [tie_level [$inst findITerm $pin]]
        if {$level ne $wanted} {
          miss "$name $pin is $level, tied $wanted is planned"
        } elseif {![string match spare_${group}_tie* [[tie_owner [$inst findITerm $pin]] getName]]} {
          miss "$name $pin is tied from [plain [[tie_owner [$inst findITerm $pin]] getName]], outside its group"
        }
      }
      if {![is_open [$inst findITerm Q]]} {
        miss "$name Q is connected"
      }
      continue
    }

    # Spare gates
    if {$name in $used_spares} {
      set use [dict get $spare_use $name]
      say "used $name by the metal revision[expr {$use eq {} ? {} : " for $use"}]"
      dict set used_found $name 1
      continue
    }
    foreach term [$inst getITerms] {
      if {[$term getSigType] in {POWER GROUND}} {
        continue
      }
      set pin [[$term getMTerm] getName]
      if {[$term isInputSignal]} {
        set level [tie_level $term]
        if {$level ni {low high}} {
          miss "$name $pin is $level, not tied"
        } elseif {![string match spare_${group}_tie* [[tie_owner $term] getName]]} {
          miss "$name $pin is tied from [plain [[tie_owner $term] getName]], outside its group"
        }
      } elseif {[$term isOutputSignal] && ![is_open $term]} {
        miss "$name $pin is connected"
      }
    }
  }
}
foreach name $used_spares {
  if {![dict exists $used_found $name]} {
    miss "$name is listed as used but is no spare gate of the layout"
  }
}
pass "groups: [dict size $groups] groups of $spare_count cells, contents, ties, clocks and placement"

# REGISTERS BY CLOCK
begin_section
set registers {}
set untraced 0
foreach cell [all_registers -cells] {
  set inst [sta::sta_to_db_inst $cell]
  if {[string match spare_* [$inst getName]]} {
    continue
  }
  set pins [dict get [pin_roles [[$inst getMaster] getName]] register_clock]
  set term [expr {[llength $pins] == 1 ? [$inst findITerm [lindex $pins 0]] : "NULL"}]
  if {$term eq "NULL" || [$term getNet] eq "NULL"} {
    miss "register [plain [$inst getName]] has no connected clock pin"
    continue
  }
  set root [trace_clock [$term getNet]]
  if {$root eq {}} {
    if {$untraced < $listed_registers} {
      miss "register [plain [$inst getName]]: clock not traced, it stops at $trace_stop"
    }
    incr untraced
    continue
  }
  lappend registers [list [plain [$inst getName]] {*}[centre $inst] {*}$root]
}
if {$untraced > $listed_registers} {
  miss "[expr {$untraced - $listed_registers}] more registers with an untraced clock"
}
if {[llength $registers] == 0} {
  miss "no register with a traced clock"
}

proc nearest {x y candidates} {
  global sites
  set best {}
  foreach group $candidates {
    lassign [dict get $sites $group] sx sy
    set distance [um [expr {abs($x - $sx) + abs($y - $sy)}]]
    if {$best eq {} || $distance < [lindex $best 0]} {
      set best [list $distance $group]
    }
  }
  return $best
}

set by_clock [dict create]
set by_branch [dict create]
foreach register $registers {
  lassign $register name x y clock branch
  set candidates [expr {[dict exists $served $clock] ? [dict keys [dict get $served $clock]] : {}}]
  dict lappend by_clock $clock [list $name [nearest $x $y $candidates]]
  set candidates [expr {[dict exists $branch_groups $branch] ? [dict keys [dict get $branch_groups $branch]] : {}}]
  dict lappend by_branch $branch [list $name $clock [nearest $x $y $candidates]]
}

say ""
say "Distance from each register to the nearest group serving its clock (limit $distance_limit um)"
foreach clock [lsort [dict keys $by_clock]] {
  set entries [dict get $by_clock $clock]
  set groups_serving [expr {[dict exists $served $clock] ? [dict size [dict get $served $clock]] : 0}]
  set over 0
  set ordered [lsort -decreasing -real -index {1 0} [lmap entry $entries \
    {expr {[lindex $entry 1] eq {} ? [list [lindex $entry 0] [list Inf none]] : $entry}}]]
  foreach entry $ordered {
    if {[lindex $entry 1 0] > $distance_limit} {
      incr over
    }
  }
  say [format "  %s: %d registers, %d groups serving, %d beyond %.0f um" $clock [llength $entries] $groups_serving \
    $over $distance_limit]
  foreach entry [lrange $ordered 0 [expr {$listed_registers - 1}]] {
    lassign $entry name nearest_group
    lassign $nearest_group distance group
    say [format "    %-10s %-14s %s" [expr {$distance eq "Inf" ? "no group" : [format "%.1f um" $distance]}] $group $name]
  }
  if {$over > 0} {
    miss [format "coverage %s: %d of %d registers beyond %.0f um of a group serving %s%s" $clock $over \
      [llength $entries] $distance_limit $clock [expr {$groups_serving == 0 ? ", no group serves it" : ""}]]
  }
}
pass "coverage: every register within $distance_limit um of a group serving its clock"

say ""
say "Farthest register from a group with a flop on its own branch (information)"
say [format "  %-50s %-5s %9s %10s  %s" branch clock registers "distance" "group, register"]
foreach branch [lsort [dict keys $by_branch]] {
  set entries [dict get $by_branch $branch]
  set farthest {}
  set uncovered 0
  foreach entry $entries {
    lassign $entry name clock found
    if {$found eq {}} {
      set uncovered 1
      set farthest [list $name]
      break
    }
    if {$farthest eq {} || [lindex $found 0] > [lindex $farthest 1]} {
      set farthest [list $name {*}$found]
    }
  }
  if {$uncovered} {
    say [format "  %-50s %-5s %9d %10s" $branch $clock [llength $entries] "no group"]
  } else {
    lassign $farthest name distance group
    say [format "  %-50s %-5s %9d %7.1f um  %s, %s" $branch $clock [llength $entries] $distance $group $name]
  }
}

# AREA
set cell_area 0.0
set spare_area 0.0
set kind_figures [dict create]
set tie_figures [dict create all {0 0.0} spare {0 0.0}]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_SPACER"} {
    continue
  }
  set size [area $master]
  set cell_area [expr {$cell_area + $size}]
  set name [$inst getName]
  set spare [regexp {^spare_.+_([a-z]+)[0-9]+$} $name -> kind]
  if {$spare} {
    set spare_area [expr {$spare_area + $size}]
    lassign [expr {[dict exists $kind_figures $kind] ? [dict get $kind_figures $kind] : {0 0.0}}] count total
    dict set kind_figures $kind [list [incr count] [expr {$total + $size}]]
  }
  if {[$master getName] in [list $tie_low_cell $tie_high_cell]} {
    foreach key [expr {$spare ? {all spare} : {all}}] {
      lassign [dict get $tie_figures $key] count total
      dict set tie_figures $key [list [incr count] [expr {$total + $size}]]
    }
  }
}
say ""
say "Spare cells"
dict for {kind figures} $kind_figures {
  say [format "  %-6s %6d cells %10.1f um2" $kind {*}$figures]
}
set share [expr {$cell_area > 0 ? 100.0 * $spare_area / $cell_area : 0.0}]
say [format "  total  %6d cells %10.1f um2, %.2f%% of %.1f um2 of standard cells without fill" $spare_count \
  $spare_area $share $cell_area]
lassign [dict get $tie_figures all] tie_count tie_area
lassign [dict get $tie_figures spare] spare_tie_count spare_tie_area
say [format "Tie cells: %d cells %.1f um2, of which the spares' %d cells %.1f um2 and the others %d cells %.1f um2" \
  $tie_count $tie_area $spare_tie_count $spare_tie_area [expr {$tie_count - $spare_tie_count}] \
  [expr {$tie_area - $spare_tie_area}]]

# VERDICT
if {$misses > 0} {
  say "SPARE CHECK FAILED: $misses misses in $check_def"
  close $report
  exit 1
}
say "SPARE CHECK PASSED: $check_def"
close $report
