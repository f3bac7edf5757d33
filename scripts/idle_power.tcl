source [file join [file dirname [info script]] .. flow settings.tcl]
package require json

# TARGETS
set idle_limit 0.15
set annotation_minimum 0.95

set power_def $::env(POWER_DEF)
set power_sdc $::env(POWER_SDC)
set power_spef $::env(POWER_SPEF)
set simulation_log $::env(POWER_LOG)
set load_vcd $::env(LOAD_VCD)
set idle_vcd $::env(IDLE_VCD)
set vcd_scope $::env(VCD_SCOPE)

foreach path [list $power_def $power_sdc $power_spef $simulation_log $load_vcd $idle_vcd] {
  if {![file readable $path]} {
    error "cannot read $path"
  }
}
if {[file mtime $power_spef] < [file mtime $power_def]} {
  error "parasitics: $power_spef is older than $power_def"
}

# WORKLOAD WINDOWS
set log [open $simulation_log]
set log_text [read $log]
close $log
if {[lindex [split [string trim $log_text] "\n"] end] ne "BENCH PASS"} {
  error "the workload did not end with BENCH PASS in $simulation_log"
}
set windows [dict create]
foreach {line name bound value} [regexp -all -inline -line {^FIGURE (load|idle)_(start|end)_ns ([0-9.]+)$} $log_text] {
  dict set windows $name $bound $value
}
foreach name {load idle} {
  if {![dict exists $windows $name start] || ![dict exists $windows $name end]} {
    error "$simulation_log gives no $name window"
  }
}

# LIBRARIES AND LAYOUT
# Power is judged at the typical corner, as sign-off judges it
set corner typ_1p20V_25C
read_lef $tech_lef
read_lef $cell_lef
foreach master $macro_masters {
  read_lef $kit_dir/sg13g2_sram/lef/$master.lef
}
read_liberty $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_$corner.lib
foreach master $macro_masters {
  read_liberty $kit_dir/sg13g2_sram/lib/${master}_$corner.lib
}
read_def $power_def
read_sdc $power_sdc
set_propagated_clock [all_clocks]

# PARASITICS
# A driver whose net reaches nothing, such as an unused SRAM output or APB address bit, has no parasitics
# and draws no switching power, so only drivers with loads must be annotated.
read_spef $power_spef
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found \d+ unannotated drivers} $annotation] ||
    ![regexp {Found \d+ partially unannotated drivers} $annotation]} {
  error "parasitics: cannot read the annotation report for $power_spef"
}
set missing {}
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} {
    continue
  }
  set driver [get_pins -quiet $name]
  if {[llength $driver] == 1} {
    set net [get_nets -quiet -of_objects $driver]
  } elseif {[llength [get_ports -quiet $name]] == 1} {
    set net [get_nets -quiet $name]
  } else {
    error "parasitics: cannot find the unannotated driver $name"
  }
  if {[llength $net] == 0} {
    continue
  }
  set others [expr {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] - 1}]
  if {$others > 0} {
    lappend missing $name
  }
}
if {[llength $missing] > 0} {
  error "parasitics: [llength $missing] drivers with loads have no parasitics in $power_spef, first [lindex $missing 0]"
}

# WINDOW POWER
# Both dumps come from one run and hold the same signals, so the second window's activity replaces the
# first's on every pin.
proc window_power {name vcd} {
  global vcd_scope annotation_minimum
  read_vcd -scope $vcd_scope $vcd
  with_output_to_variable annotation {report_activity_annotation}
  if {![regexp -line {^unannotated\s+(\d+)$} $annotation -> unannotated]} {
    error "$name: cannot read the activity annotation of $vcd"
  }
  # The report leaves out an origin that annotated nothing
  set annotated 0
  regexp -line {^vcd\s+(\d+)$} $annotation -> annotated
  if {$annotated < $annotation_minimum * ($annotated + $unannotated)} {
    error [format "%s: %d pins take an activity from %s and %d do not, below %.0f%%" $name $annotated $vcd \
      $unannotated [expr {100 * $annotation_minimum}]]
  }

  with_output_to_variable text {report_power -format json -digits 6}
  set groups [json::json2dict $text]
  set figures [dict create internal 0.0 switching 0.0 leakage 0.0 total 0.0]
  foreach group {Sequential Combinational Clock Macro Total} {
    foreach part {internal switching leakage total} {
      if {![dict exists $groups $group $part]} {
        error "$name: the power report has no $part power for $group"
      }
    }
  }
  foreach group {Sequential Combinational Clock} {
    foreach part {internal switching leakage total} {
      dict set figures $part [expr {[dict get $figures $part] + 1e3 * [dict get $groups $group $part]}]
    }
  }
  dict set figures clock [expr {1e3 * [dict get $groups Clock total]}]
  dict set figures macro [expr {1e3 * [dict get $groups Macro total]}]
  dict set figures with_macros [expr {1e3 * [dict get $groups Total total]}]
  if {[dict get $figures total] <= 0.0} {
    error "$name: no standard-cell power"
  }
  return $figures
}

set power [dict create load [window_power load $load_vcd] idle [window_power idle $idle_vcd]]

# REPORT
set ratio [expr {[dict get $power idle total] / [dict get $power load total]}]
puts ""
puts "IDLE POWER ($corner, standard cells, macros left out)"
puts [format "  %-6s %10s %10s %10s %10s %9s %9s %9s %9s" window "from ns" "to ns" internal switching leakage \
  "total mW" "clock mW" share]
foreach name {load idle} {
  set figures [dict get $power $name]
  puts [format "  %-6s %10.1f %10.1f %10.3f %10.3f %10.4f %9.3f %9.3f %8.1f%%" $name \
    [dict get $windows $name start] [dict get $windows $name end] [dict get $figures internal] \
    [dict get $figures switching] [dict get $figures leakage] [dict get $figures total] \
    [dict get $figures clock] [expr {100.0 * [dict get $figures clock] / [dict get $figures total]}]]
}
foreach name {load idle} {
  puts [format "  %s with the SRAMs: %.3f mW, of which SRAMs %.3f mW" $name [dict get $power $name with_macros] \
    [dict get $power $name macro]]
}
set verdict [expr {$ratio <= $idle_limit ? "PASS" : "FAIL"}]
puts [format "%s idle power %.3f mW is %.1f%% of full load %.3f mW (limit %.0f%%)" $verdict \
  [dict get $power idle total] [expr {100.0 * $ratio}] [dict get $power load total] [expr {100.0 * $idle_limit}]]
if {$verdict eq "FAIL"} {
  exit 1
}
