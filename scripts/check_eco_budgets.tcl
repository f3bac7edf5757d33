source [file join [file dirname [info script]] .. flow settings.tcl]

# TARGETS
set coefficient_budget 3.6
set stream_budget 4.0
set coefficient_patterns {coef_valid coef_data[*] coef_first coef_comp[*]}
set stream_patterns {m_axis_tvalid m_axis_tdata[*] m_axis_tkeep[*] m_axis_tlast m_axis_tuser[*]}

set check_def $::env(CHECK_DEF)
set base_sdc $::env(CHECK_BASE_SDC)
set eco_sdc $::env(CHECK_ECO_SDC)
set misses 0

proc miss {message} {
  global misses
  puts "FAIL $message"
  incr misses
}

foreach path [list $check_def $base_sdc $eco_sdc] {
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
foreach lib [dict get $corner_libs $setup_corner] {
  read_liberty $lib
}
read_def $check_def

# PORT DELAYS AS THE CONSTRAINTS SET THEM
# Every set_input_delay and set_output_delay is seen as it runs, so delays set in sourced files and through
# variables are found too. A later call for the same port, kind and side replaces an earlier one.
set delays [dict create]
set reading {}
proc record_delay {command operation} {
  global delays reading
  set kind [expr {[lindex $command 0] eq "set_input_delay" ? "input" : "output"}]
  set sides {max min}
  set values {}
  set skip 0
  foreach word [lrange $command 1 end] {
    if {$skip} {
      set skip 0
      continue
    }
    switch -- $word {
      -clock - -reference_pin {set skip 1}
      -max {set sides max}
      -min {set sides min}
      -rise - -fall - -add_delay - -clock_fall - -network_latency_included - -source_latency_included {}
      default {lappend values $word}
    }
  }
  lassign $values delay objects
  foreach port [get_ports $objects] {
    foreach side $sides {
      dict set delays $reading [get_full_name $port] $kind $side $delay
    }
  }
}
trace add execution set_input_delay enter record_delay
trace add execution set_output_delay enter record_delay

# Constraints keep their variables in the global scope, so what one file sets is taken away before the next
# is read, or the base would see the ECO's budgets
set path {}
set globals {}
set globals [info globals]
foreach reading [list base eco] path [list $base_sdc $eco_sdc] {
  read_sdc $path
  foreach name [info globals] {
    if {$name ni $globals} {
      unset ::$name
    }
  }
}

# BUDGETS
# The coefficient inputs and the stream outputs take the ECO's own maximum delays, and every other delay is
# the base's
proc names {patterns} {
  lmap port [get_ports $patterns] {get_full_name $port}
}
set expected [dict create]
foreach name [names $coefficient_patterns] {
  dict set expected "$name input max" $coefficient_budget
}
foreach name [names $stream_patterns] {
  dict set expected "$name output max" $stream_budget
}
if {[dict size $expected] == 0} {
  miss "no coefficient input or stream output in $check_def"
}

set kept 0
set changed 0
set expected_names [lmap key [dict keys $expected] {lindex $key 0}]
foreach name [lsort -unique [concat [dict keys [dict get $delays base]] [dict keys [dict get $delays eco]] $expected_names]] {
  foreach kind {input output} {
    foreach side {max min} {
      set key "$name $kind $side"
      set base_delay [expr {[dict exists $delays base $name $kind $side] ? [dict get $delays base $name $kind $side] : "none"}]
      set eco_delay [expr {[dict exists $delays eco $name $kind $side] ? [dict get $delays eco $name $kind $side] : "none"}]
      if {[dict exists $expected $key]} {
        if {$eco_delay eq "none" || $eco_delay != [dict get $expected $key]} {
          miss "$name $kind delay -$side is $eco_delay ns, the ECO's budget is [dict get $expected $key] ns"
        } else {
          incr changed
        }
      } elseif {$base_delay ne $eco_delay && ($base_delay eq "none" || $eco_delay eq "none" || $base_delay != $eco_delay)} {
        miss "$name $kind delay -$side is $eco_delay ns, the base's is $base_delay ns"
      } elseif {$eco_delay ne "none"} {
        incr kept
      }
    }
  }
}
if {$misses > 0} {
  puts "ECO BUDGET CHECK FAILED: $misses misses in $eco_sdc"
  exit 1
}
puts "PASS $eco_sdc: $changed port delays at the ECO's budgets ($coefficient_budget ns on the coefficient\
  inputs, $stream_budget ns on the stream outputs), $kept others as in $base_sdc"
