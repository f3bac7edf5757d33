# Endpoint classes of one mode at one corner, timed as sign-off times them: the flow platform's standard-cell
# Liberty (the copy that sign-off reads), the layout's DEF, one corner's SPEF from a sign-off run, and the
# mode's SDC, in a session of its own. A report, not a check.
#   REPORT_DEF REPORT_SDC REPORT_PARASITICS (a sign-off run's parasitics folder) REPORT_CORNER
#   REPORT_DELAY (max or min) REPORT_LIMIT (ns) REPORT_FILE
source [file join [file dirname [info script]] .. flow settings.tcl]
source [file join [file dirname [info script]] .. flow endpoint_classes.tcl]

set report_def $::env(REPORT_DEF)
set report_sdc $::env(REPORT_SDC)
set corner $::env(REPORT_CORNER)
set delay $::env(REPORT_DELAY)
set limit $::env(REPORT_LIMIT)
set report_file $::env(REPORT_FILE)
set spef $::env(REPORT_PARASITICS)/$corner.spef

set corner_views [dict create slow_1p08V_125C slow_1p08V_125C typ_1p20V_25C typ_1p20V_25C \
  fast_1p32V_m40C fast_1p32V_m55C]
set platform_lib_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
foreach path [list $report_def $report_sdc $spef $platform_lib_dir/sg13g2_stdcell_$corner.lib] {
  if {![file readable $path]} {
    error "cannot read $path"
  }
}
if {$delay ni {max min}} {
  error "REPORT_DELAY is max or min, not $delay"
}

suppress_message ORD 2056
read_lef $tech_lef
read_lef $cell_lef
foreach master $macro_masters {
  read_lef $kit_dir/sg13g2_sram/lef/$master.lef
}
read_liberty $platform_lib_dir/sg13g2_stdcell_$corner.lib
foreach master $macro_masters {
  read_liberty $kit_dir/sg13g2_sram/lib/${master}_[dict get $corner_views $corner].lib
}
read_def $report_def
read_spef $spef
set ::clock_tree_built 1
read_sdc $report_sdc
set_propagated_clock [all_clocks]

set rows [report_endpoint_classes $report_file $delay "" $limit]
puts "[llength $rows] classes below $limit ns written to $report_file"
