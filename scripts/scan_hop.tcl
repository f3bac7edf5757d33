source [file join [file dirname [info script]] .. flow settings.tcl]

set check_def $::env(CHECK_DEF)
set check_sdc $::env(CHECK_SDC)
set parasitics_dir $::env(CHECK_PARASITICS)
set report_file $::env(CHECK_REPORT)

# CORNERS
# One corner a session, as sign-off times them. The fast SRAM views are characterised at -55 C.
set corner_views [dict create slow_1p08V_125C slow_1p08V_125C fast_1p32V_m40C fast_1p32V_m55C]
set corner $::env(CHECK_CORNER)
if {![dict exists $corner_views $corner]} {
  error "no corner $corner"
}
set spef $parasitics_dir/$corner.spef
foreach path [list $check_def $check_sdc $spef] {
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
read_liberty $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_$corner.lib
foreach master $macro_masters {
  read_liberty $kit_dir/sg13g2_sram/lib/${master}_[dict get $corner_views $corner].lib
}
read_def $check_def
read_spef $spef
set ::clock_tree_built 1
read_sdc $check_sdc
set_propagated_clock [all_clocks]

# SCAN HOP
# The hop into the clk flops and the one into the latch are both read, for setup and for hold
set latch [get_cells -quiet scan_lockup]
if {[llength $latch] != 1} {
  error "no lockup latch scan_lockup"
}
set report [open $report_file w]
set misses 0
foreach {side pins} [list into [get_pins -of_objects $latch -filter "direction == input && is_clock == 0"] \
    out_of [get_pins -of_objects $latch -filter "direction == output"]] {
  foreach {check delay} {setup max hold min} {
    set paths [find_timing_paths -path_delay $delay -through $pins -group_path_count 1]
    if {[llength $paths] != 1} {
      error "no $check path through the lockup latch's [lindex [get_full_name $pins] 0]"
    }
    set path [lindex $paths 0]
    set slack [get_property $path slack]
    set line [format "%s %s %s: %+.3f ns, %s to %s" $corner $check [string map {_ " "} $side] $slack \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    if {$slack < 0} {
      puts "FAIL scan hop $line"
      incr misses
    } else {
      puts "PASS scan hop $line"
    }
    puts $report "$line"
    with_output_to_variable text {report_checks -path_delay $delay -through $pins -digits 3 -format full_clock_expanded}
    puts $report $text
  }
}
close $report
if {$misses > 0} {
  exit 1
}
