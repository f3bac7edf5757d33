source [file join [file dirname [info script]] .. flow settings.tcl]

# The ECO's incremental global route stores no congestion of its own, so a layout's overflow is measured the
# same way on every layout: its final placement routed globally again from nothing, with the routing stage's
# layers and adjustments and its timing-driven share of nets.
set route_db $::env(ROUTE_DB)
set route_report $::env(ROUTE_REPORT)
if {![file readable $route_db]} {
  error "route overflow: cannot read $route_db"
}

read_libraries
read_db $route_db
apply_tool_settings
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
source $wire_rc_script

# WIRES
# Signal and clock wires are taken off, so that the route starts from the placement alone
set block [ord::get_db_block]
set stripped 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr stripped
  }
}

# GLOBAL ROUTE
set_routing_layers -signal $signal_layers -clock $trunk_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
file delete $route_report
tee -variable route_log [list global_route -congestion_report_file $route_report -allow_congestion]

# The overflow line names edges and tracks; without it the final congestion table must show 0 tracks in all
set overflow_lines [regexp -all -inline {(\d+) gcell edges exceed the adjusted capacity by (\d+) tracks} $route_log]
if {[llength $overflow_lines] > 0} {
  lassign [lrange $overflow_lines end-2 end] line edges tracks
} elseif {[regexp -line {^Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+ /\s+\d+ /\s+(\d+)\s*$} $route_log -> tracks]} {
  if {$tracks != 0} {
    error "route overflow: $tracks tracks over in the congestion table without an overflow line"
  }
  set edges 0
} else {
  error "route overflow: the global route printed neither an overflow line nor a congestion table"
}
puts "ROUTE OVERFLOW [file normalize $route_db]: $tracks tracks over on $edges gcell edges, $stripped nets unwired first"
