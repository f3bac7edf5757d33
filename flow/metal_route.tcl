source [file join [file dirname [info script]] settings.tcl]
source $::env(METAL_CHANGE)

set report_dir $layout_dir/reports

read_lef $tech_lef
read_lef $cell_lef
foreach master $macro_masters {
  read_lef $kit_dir/sg13g2_sram/lef/$master.lef
}
read_def $layout_dir/metal_edit.def
set block [ord::get_db_block]

set file [open $layout_dir/metal_nets.txt]
set changed [split [string trim [read $file]] "\n"]
close $file

# HELD NETS
# The router moves wires of other nets to make way, even FIXED ones, but never touches special wiring. So
# in this scratch copy every other routed net becomes special, with each of its shapes as a special box,
# and only the changed nets are left to route. Their wires are then put back on the edited database.
set shapes [odb::dbWireShapeItr]
set shape [odb::dbShape]
set held {}
set box_count 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getName] in $changed} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set boxes {}
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      lappend boxes [list via [$shape getTechVia] {*}[$shape getViaXY]]
    } else {
      lappend boxes [list rect [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  foreach iterm [$net getITerms] {
    $iterm setSpecial
  }
  set special_wire [odb::dbSWire_create $net ROUTED]
  foreach box $boxes {
    lassign $box kind object x0 y0 x1 y1
    if {$kind eq "via"} {
      odb::dbSBox_create $special_wire $object $x0 $y0 NONE
    } else {
      odb::dbSBox_create $special_wire $object $x0 $y0 $x1 $y1 NONE
    }
    incr box_count
  }
  lappend held $net
}
puts "held [llength $held] nets as $box_count special boxes"

# ROUTE
set_routing_layers -signal $metal_route_bottom-$metal_route_top
global_route -verbose
# Antennas are mended with metal alone, because a diode would be a new instance
detailed_route -output_drc $report_dir/metal_route_drc.rpt -bottom_routing_layer $metal_route_bottom \
  -top_routing_layer $metal_route_top -bridge_antennas -no_timing -verbose 1

# Only the changed nets' wiring is taken from here, and DEF cannot express the held nets' patch boxes as
# special wiring, so their boxes are dropped before the copy is written
foreach net $held {
  foreach special_wire [$net getSWires] {
    odb::dbSWire_destroy $special_wire
  }
}
write_def $layout_dir/metal_route.def
