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

# PIN ORDER
# Signal pins by edge, each edge in ascending coordinate. Supply pins are straps over the core, not on an edge.
if {$view eq "pins"} {
  read_db $layout_dir/6_final.odb
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set rows {}
  foreach term [$block getBTerms] {
    if {[$term getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$term getName]
    set boxes {}
    foreach pin [$term getBPins] {
      lappend boxes {*}[$pin getBoxes]
    }
    if {[llength $boxes] != 1} {
      error "views: pin $name has [llength $boxes] shapes"
    }
    set box [lindex $boxes 0]
    set sides {}
    if {[$box xMin] <= [$die xMin]} { lappend sides west }
    if {[$box xMax] >= [$die xMax]} { lappend sides east }
    if {[$box yMin] <= [$die yMin]} { lappend sides south }
    if {[$box yMax] >= [$die yMax]} { lappend sides north }
    if {[llength $sides] != 1} {
      error "views: pin $name touches [llength $sides] edges"
    }
    set edge [lindex $sides 0]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set position [expr {$edge in {west east} ? $y : $x}]
    lappend rows [list [lsearch {west north east south} $edge] $position $edge $name \
      [string tolower [$term getIoType]] [[$box getTechLayer] getName] $x $y]
  }
  set channel [open $views_dir/${design_name}_pin_order.txt w]
  puts $channel "# pin order of $design_name, written by flow/views.tcl from $layout_dir/6_final.odb"
  puts $channel [format "# die %.3f x %.3f um, pin centers in um; west and east edges run south to north, south and north edges west to east" \
    [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}]]
  puts $channel [format "%-6s %5s  %-24s %-7s %-10s %10s %10s" edge index pin direction layer x y]
  set index 0
  set last_edge ""
  foreach row [lsort -integer -index 0 [lsort -real -index 1 $rows]] {
    lassign $row order position edge name direction layer x y
    set index [expr {$edge eq $last_edge ? $index + 1 : 1}]
    set last_edge $edge
    puts $channel [format "%-6s %5d  %-24s %-7s %-10s %10.3f %10.3f" $edge $index $name $direction $layer $x $y]
  }
  close $channel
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
