source [file join [file dirname [info script]] .. flow settings.tcl]

# TARGETS
# Release 1.1 holds insertion delay and skew below the specification's 3.0 and 0.6 ns, because chip
# integration balances to the block's insertion delay
set insertion_target 2.5
set skew_target 0.5
set port_window 0.1
set clock_name clk

set check_def $::env(CHECK_DEF)
set check_sdc $::env(CHECK_SDC)
set parasitics_dir $::env(CHECK_PARASITICS)
set misses 0

proc miss {message} {
  global misses
  puts "FAIL $message"
  incr misses
}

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
read_sdc $check_sdc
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

# CLOCK SINKS
# A cell whose output carries the clock on, such as a clock gate, is part of the tree and not a sink.
set clock [get_clocks $clock_name]
if {[llength $clock] != 1} {
  error "the constraints define no clock $clock_name"
}
set sinks [dict create]
foreach pin [all_registers -clock $clock -clock_pins] {
  set drives_clock 0
  foreach output [get_pins -of_objects [$pin instance] -filter "direction == output"] {
    if {[sta::is_clock $output]} {
      set drives_clock 1
    }
  }
  if {!$drives_clock} {
    dict set sinks [get_full_name $pin] $pin
  }
}
if {[dict size $sinks] == 0} {
  error "$clock_name reaches no register"
}

# CLOCK ARRIVALS
# The late arrival of the rising edge is used, with the constraints' derates, so both figures carry the OCV
# margin. A pin that the report shows without the clock is not reached by it.
proc late_arrival {pin corner} {
  global clock_name
  with_output_to_variable text [list report_arrival -scene $corner -digits 4 $pin]
  set parsed 0
  set late {}
  foreach line [split [string trim $text] "\n"] {
    if {![regexp {^(?:\((\S+) ([\^v])\) )?r (\S+):(\S+) f (\S+):(\S+)$} [string trim $line] -> \
          clock edge rise_early rise_late fall_early fall_late]} {
      error "cannot read the arrival at [get_full_name $pin] in $corner: $line"
    }
    incr parsed
    if {$clock ne $clock_name || $edge ne "^"} {
      continue
    }
    foreach value [list $rise_late $fall_late] {
      if {[string is double -strict $value]} {
        lappend late $value
      }
    }
  }
  if {$parsed == 0} {
    error "no arrival report for [get_full_name $pin] in $corner"
  }
  if {[llength $late] == 0} {
    return {}
  }
  tcl::mathfunc::max {*}$late
}

set arrivals [dict create]
set unreached [dict create]
foreach corner $corners {
  dict for {name pin} $sinks {
    set arrival [late_arrival $pin $corner]
    if {$arrival eq {}} {
      dict set unreached $name 1
    } else {
      dict set arrivals $corner $name $arrival
    }
  }
}
foreach name [lrange [dict keys $unreached] 0 9] {
  miss "clock pin $name is not reached by $clock_name"
}
if {[dict size $unreached] > 10} {
  miss "[expr {[dict size $unreached] - 10}] more clock pins are not reached by $clock_name"
}
foreach name [dict keys $unreached] {
  dict unset sinks $name
  foreach corner $corners {
    dict unset arrivals $corner $name
  }
}

# SRAM CLOCK PINS
set macro_pins 0
set macro_reached 0
foreach inst [get_cells -hierarchical *] {
  if {[get_property $inst ref_name] ni $macro_masters} {
    continue
  }
  foreach pin [get_pins -of_objects $inst] {
    if {![get_property $pin is_register_clock]} {
      continue
    }
    if {[dict exists $sinks [get_full_name $pin]]} {
      incr macro_reached
    } else {
      miss "SRAM clock pin [get_full_name $pin] is not reached by $clock_name"
    }
    incr macro_pins
  }
}
if {$macro_pins == 0} {
  miss "no SRAM clock pin found"
}
puts "sinks: [dict size $sinks] clock pins reached by $clock_name, $macro_reached of the $macro_pins SRAM clock pins among them"

# INSERTION DELAY AND SKEW
foreach corner $corners {
  set ranked [lsort -real -stride 2 -index 1 [dict get $arrivals $corner]]
  lassign [lrange $ranked 0 1] earliest_pin earliest
  lassign [lrange $ranked end-1 end] latest_pin latest
  set skew [expr {$latest - $earliest}]
  set summary [format "%s: insertion delay %.3f ns (limit %.1f), skew %.3f ns (limit %.1f) over %d sinks" \
    $corner $latest $insertion_target $skew $skew_target [dict size $sinks]]
  if {$latest > $insertion_target || $skew > $skew_target} {
    miss $summary
  } else {
    puts "PASS $summary"
  }
  puts [format "  earliest %.3f ns at %s" $earliest $earliest_pin]
  puts [format "  latest   %.3f ns at %s" $latest $latest_pin]
}

# PORT REGISTERS
# Inputs count only where the constraints time them against the clock, so resets and static test pins stay out.
set data_pins [dict create]
foreach pin [all_registers -clock $clock -data_pins] {
  dict set data_pins [get_full_name $pin] 1
}
foreach pin [all_registers -clock $clock -async_pins] {
  dict unset data_pins [get_full_name $pin]
}

# Scan ports carry data only in shift mode, so the chain ends are not port
# registers of the functional interface
set port_registers [dict create]
foreach port [all_inputs -no_clocks] {
  if {[string match scan_* [get_name $port]]} {
    continue
  }
  with_output_to_variable text [list report_arrival -scene [lindex $corners 0] $port]
  if {![regexp "\\($clock_name \[\\^v\]\\)" $text]} {
    continue
  }
  foreach pin [get_fanout -from $port -endpoints_only -flat -trace_arcs enabled] {
    if {[dict exists $data_pins [get_full_name $pin]]} {
      foreach clock_pin [get_pins -of_objects [$pin instance] -filter "is_register_clock == 1"] {
        dict set port_registers [get_full_name $clock_pin] [get_name $port]
      }
    }
  }
}
foreach port [all_outputs] {
  if {[string match scan_* [get_name $port]]} {
    continue
  }
  foreach pin [get_fanin -to $port -startpoints_only -flat -trace_arcs enabled] {
    if {[dict exists $sinks [get_full_name $pin]]} {
      dict set port_registers [get_full_name $pin] [get_name $port]
    }
  }
}
if {[dict size $port_registers] == 0} {
  error "no register found on a port path of $clock_name"
}
foreach name [dict keys $port_registers] {
  if {![dict exists $sinks $name]} {
    miss "port register $name is not a sink of $clock_name"
    dict unset port_registers $name
  }
}

foreach corner $corners {
  set times [lmap name [dict keys $port_registers] {dict get $arrivals $corner $name}]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set outliers {}
  set worst 0.0
  set worst_name {}
  foreach name [dict keys $port_registers] {
    set offset [expr {[dict get $arrivals $corner $name] - $mean}]
    if {abs($offset) > abs($worst)} {
      set worst $offset
      set worst_name $name
    }
    if {abs($offset) > $port_window} {
      lappend outliers [list [expr {abs($offset)}] $offset $name]
    }
  }
  set summary [format "%s: %d port registers, mean arrival %.3f ns, worst offset %+.3f ns (limit %.1f) at %s (%s)" \
    $corner [dict size $port_registers] $mean $worst $port_window $worst_name [dict get $port_registers $worst_name]]
  if {[llength $outliers] > 0} {
    miss "$summary, [llength $outliers] outside"
    foreach outlier [lrange [lsort -real -decreasing -index 0 $outliers] 0 9] {
      lassign $outlier size offset name
      puts [format "  %+.3f ns %s (%s)" $offset $name [dict get $port_registers $name]]
    }
  } else {
    puts "PASS $summary"
  }
}

# VERDICT
if {$misses > 0} {
  puts "CLOCK TREE CHECK FAILED: $misses misses in $check_def"
  exit 1
}
puts "CLOCK TREE CHECK PASSED: $check_def"
