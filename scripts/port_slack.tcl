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

# PORT GROUPS
# The worst setup and hold path of each group, from or to its ports
set groups [dict create \
  "stream outputs" [list -to [get_ports {m_axis_tvalid m_axis_tdata[*] m_axis_tkeep[*] m_axis_tlast m_axis_tuser[*]}]] \
  "m_axis_tready" [list -from [get_ports m_axis_tready]] \
  "coefficient inputs" [list -from [get_ports {coef_valid coef_data[*] coef_first coef_comp[*]}]]]
dict for {name selection} $groups {
  foreach {check delay} {setup max hold min} {
    set paths [find_timing_paths -path_delay $delay {*}$selection -group_path_count 1]
    if {[llength $paths] == 0} {
      error "no $check path for the $name"
    }
    set path [lindex $paths 0]
    puts [format "%-20s %-16s %-5s %+.3f ns  %s to %s" $name $corner $check [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}
