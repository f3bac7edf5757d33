source [file join [file dirname [info script]] settings.tcl]

set views_dir $::env(VIEWS_DIR)
set view $::env(VIEW)

read_lef $tech_lef
read_lef $cell_lef
foreach master $macro_masters {
  read_lef $kit_dir/sg13g2_sram/lef/$master.lef
}

# ABSTRACT
if {$view eq "lef"} {
  read_db $layout_dir/6_final.odb
  write_abstract_lef -bloat_occupied_layers $views_dir/$design_name.lef
  exit
}

# TIMING MODEL
# One corner a session, because with several loaded every model takes the slow corner's clock to output.
# The fast SRAM views are characterised at -55 C.
set corner_views [dict create \
  slow_1p08V_125C slow_1p08V_125C \
  typ_1p20V_25C typ_1p20V_25C \
  fast_1p32V_m40C fast_1p32V_m55C]
if {![dict exists $corner_views $view]} {
  error "views: no corner $view"
}
set macro_view [dict get $corner_views $view]
read_liberty $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_$view.lib
foreach master $macro_masters {
  read_liberty $kit_dir/sg13g2_sram/lib/${master}_$macro_view.lib
}
read_db $layout_dir/6_final.odb

# The constraints have no set_driving_cell, which the model would add to every arc
set sdc_file $::env(VIEW_SDC)
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
read_spef $::env(VIEW_SPEF)

write_timing_model -library_name ${design_name}_$view -cell_name $design_name $views_dir/${design_name}_$view.lib
