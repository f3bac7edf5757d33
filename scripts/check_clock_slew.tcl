source [file join [file dirname [info script]] .. flow settings.tcl]

set check_def $::env(CHECK_DEF)
set check_sdc $::env(CHECK_SDC)
set check_mode $::env(CHECK_MODE)
set parasitics_dir $::env(CHECK_PARASITICS)

# LIBRARIES AND LAYOUT
# Corner names follow the sign-off configuration, so its SPEF files are found by corner. The fast SRAM views
# are characterised at -55 C.
set corner_views [dict create \
  slow_1p08V_125C slow_1p08V_125C \
  typ_1p20V_25C typ_1p20V_25C \
  fast_1p32V_m40C fast_1p32V_m55C]
set corners [dict keys $corner_views]

foreach path [list $check_def $check_sdc] {
  if {![file readable $path]} {
    error "cannot read $path"
  }
}
suppress_message ORD 2056
read_lef $tech_lef
read_lef $cell_lef
foreach master $macro_masters {
  read_lef $kit_dir/sg13g2_sram/lef/$master.lef
}
define_corners {*}$corners
dict for {corner macro_view} $corner_views {
  read_liberty -corner $corner $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_$corner.lib
  foreach master $macro_masters {
    read_liberty -corner $corner $kit_dir/sg13g2_sram/lib/${master}_$macro_view.lib
  }
}
read_def $check_def

# CLOCK-PATH LIMITS
# Every set_max_transition is seen as the constraints run it, so limits set in sourced files, in loops or on
# all_clocks are found too. A limit on a clock without -data_path covers its clock paths. A limit given for
# one transition only is applied to both, which is stricter.
set limits [dict create]
proc record_limit {command operation} {
  global limits
  set clock_path 0
  set data_path 0
  set values {}
  foreach word [lrange $command 1 end] {
    switch -- $word {
      -clock_path {set clock_path 1}
      -data_path {set data_path 1}
      -rise - -fall {}
      default {lappend values $word}
    }
  }
  if {$data_path && !$clock_path} {
    return
  }
  set slew [lindex $values 0]
  foreach object [concat {*}[lrange $values 1 end]] {
    if {![string match *_p_Clock $object]} {
      continue
    }
    set name [get_name $object]
    if {![dict exists $limits $name] || $slew < [dict get $limits $name]} {
      dict set limits $name $slew
    }
  }
}
trace add execution ::sta::set_max_transition enter record_limit
read_sdc $check_sdc
trace remove execution ::sta::set_max_transition enter record_limit

if {[dict size $limits] == 0} {
  puts "PASS $check_mode: $check_sdc sets no clock-path slew limit (set_max_transition -clock_path), so there is nothing to measure"
  puts "CLOCK SLEW CHECK PASSED: $check_mode has no clock-path slew limit"
  exit 0
}
dict for {name slew} $limits {
  puts "$check_mode: clock-path slew limit $slew ns on $name"
}

set_propagated_clock [all_clocks]

# PARASITICS
# The figures depend only on the clock network, so only its drivers must be fully annotated. Other drivers
# without parasitics are counted in a note.
if {[file isdirectory $parasitics_dir]} {
  set clock_drivers [dict create]
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      dict set clock_drivers [get_full_name $source] 1
    }
  }
  foreach pin [get_pins -hierarchical *] {
    if {[sta::is_clock $pin] && [get_property $pin direction] eq "output"} {
      dict set clock_drivers [get_full_name $pin] 1
    }
  }
  suppress_message STA 1652
  foreach corner $corners {
    set spef [file join $parasitics_dir $corner.spef]
    if {![file readable $spef]} {
      error "parasitics: $parasitics_dir has no $corner.spef"
    }
    if {[file mtime $spef] < [file mtime $check_def]} {
      error "parasitics: $spef is older than $check_def"
    }
    # A named read is kept apart from the corner's timing, so the corner gets its own unnamed read, and the
    # named one serves the annotation report alone
    read_spef -corner $corner $spef
    read_spef -name $corner $spef
    with_output_to_variable annotation [list report_parasitic_annotation -name $corner -report_unannotated]
    if {![regexp {Found \d+ unannotated drivers} $annotation] ||
        ![regexp {Found \d+ partially unannotated drivers} $annotation]} {
      error "parasitics: cannot read the annotation report for $spef"
    }
    set drivers [lmap line [lsearch -all -inline -regexp [split $annotation "\n"] {^ \S}] {
      string map {\\ {}} [string trim $line]
    }]
    set clock_net_drivers [lmap driver $drivers {
      if {![dict exists $clock_drivers $driver]} continue
      set driver
    }]
    if {[llength $clock_net_drivers] > 0} {
      error "parasitics: $spef leaves [llength $clock_net_drivers] clock drivers without full parasitics, such as [join [lrange $clock_net_drivers 0 4] {, }]"
    }
    if {[llength $drivers] > 0} {
      puts "note: $spef leaves [llength $drivers] drivers off the clock network without full parasitics, such as [join [lrange $drivers 0 4] {, }]"
    }
  }
  puts "parasitics: extracted, read from $parasitics_dir"
} else {
  source $wire_rc_script
  estimate_parasitics -placement
  puts "parasitics: estimated from placement, since $parasitics_dir does not exist"
}

# CLOCK TREE PINS
# Every pin of the clock network: the tree's buffers, gates and muxes, and the clock pins of registers and SRAMs.
set tree_pins [dict create]
foreach pin [get_pins -hierarchical *] {
  if {![sta::is_clock $pin]} {
    continue
  }
  foreach clock [get_property $pin clocks] {
    dict lappend tree_pins [get_name $clock] $pin
  }
}

# SLEWS
set misses 0
dict for {name limit} $limits {
  if {![dict exists $tree_pins $name]} {
    error "$name reaches no pin"
  }
  set pins [dict get $tree_pins $name]
  foreach corner $corners {
    set worst 0.0
    set worst_pin {}
    set over {}
    foreach pin $pins {
      with_output_to_variable text [list report_slews -scenes $corner -digits 4 $pin]
      if {![regexp {\^ \S+:(\S+) v \S+:(\S+)} $text -> rise fall] ||
          ![string is double -strict $rise] || ![string is double -strict $fall]} {
        error "no slew at [get_full_name $pin] in $corner: [string trim $text]"
      }
      set slew [expr {max($rise, $fall)}]
      if {$slew > $worst} {
        set worst $slew
        set worst_pin [get_full_name $pin]
      }
      if {$slew > $limit} {
        lappend over [list $slew [get_full_name $pin]]
      }
    }
    set summary [format "%s %s %s: worst clock slew %.3f ns (limit %s) over %d pins at %s" \
      $check_mode $corner $name $worst $limit [llength $pins] $worst_pin]
    if {[llength $over] > 0} {
      puts "FAIL $summary, [llength $over] over"
      foreach entry [lrange [lsort -real -decreasing -index 0 $over] 0 9] {
        puts [format "  %.3f ns %s" {*}$entry]
      }
      incr misses
    } else {
      puts "PASS $summary"
    }
  }
}

# VERDICT
if {$misses > 0} {
  puts "CLOCK SLEW CHECK FAILED: $misses misses in $check_mode on $check_def"
  exit 1
}
puts "CLOCK SLEW CHECK PASSED: $check_mode on $check_def"
