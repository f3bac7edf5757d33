source [file join [file dirname [info script]] .. flow settings.tcl]

set check_def $::env(CHECK_DEF)
set check_sdc $::env(CHECK_SDC)
set parasitics_dir $::env(CHECK_PARASITICS)

# CORNERS
# One corner a session, as sign-off times them. The fast SRAM views are characterised at -55 C.
set corner_views [dict create slow_1p08V_125C slow_1p08V_125C fast_1p32V_m40C fast_1p32V_m55C]
set corner $::env(CHECK_CORNER)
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

# CHANGED PATHS
# Every path through a pin of a spare gate that the revision takes, by lane: the worst setup path at the slow
# corner and the worst hold path at the fast corner
set block [ord::get_db_block]
set spares_by_use [dict create]
foreach item $::env(CHECK_USED_SPARES) {
  lassign [split $item :] use name
  dict lappend spares_by_use $use $name
}
if {[dict size $spares_by_use] == 0} {
  error "no used spares given"
}
set failures 0
dict for {use names} $spares_by_use {
  set pins {}
  foreach name $names {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "no spare $name in $check_def"
    }
    foreach term [$inst getITerms] {
      if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
        lappend pins [get_pins [$term getName /]]
      }
    }
  }
  if {[llength $pins] == 0} {
    error "no connected spare output for $use"
  }
  set check [expr {[string match slow* $corner] ? "setup" : "hold"}]
  set delay [expr {$check eq "setup" ? "max" : "min"}]
  set paths [find_timing_paths -path_delay $delay -through $pins -group_path_count 1]
  if {[llength $paths] == 0} {
    error "no $check path through the spares of $use"
  }
  set path [lindex $paths 0]
  set slack [get_property $path slack]
  set limit [expr {$check eq "setup" ? 0.0 : 0.05}]
  set verdict [expr {$slack >= $limit ? "PASS" : "FAIL"}]
  if {$verdict eq "FAIL"} {
    incr failures
  }
  puts [format "%s %-6s %-16s %-5s %+.3f ns (limit %+.2f)  %s to %s" $verdict $use $corner $check $slack $limit \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
if {$failures > 0} {
  error "$failures changed paths miss their limit"
}
