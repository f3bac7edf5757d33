# Endpoint classes of a routed database as the flow's repairs see it, for the correlation with sign-off: the
# kit's Liberty at the slow and fast corners, the layer values scaled as the flow scales them, and either
# the global routes that the repair on global routes judges (REPORT_WIRES=global) or the flow's own
# extraction read as the repair after routing reads it (REPORT_WIRES=extracted). A report, not a check.
#   REPORT_DB (a routed database of the flow) REPORT_SDC REPORT_WIRES REPORT_PREFIX REPORT_SETUP_LIMIT
#   REPORT_HOLD_LIMIT
source [file join [file dirname [info script]] .. flow settings.tcl]
source [file join [file dirname [info script]] .. flow endpoint_classes.tcl]

set report_db $::env(REPORT_DB)
set wires $::env(REPORT_WIRES)
set prefix $::env(REPORT_PREFIX)
if {![file readable $report_db]} {
  error "cannot read $report_db"
}
if {$wires ni {global extracted}} {
  error "REPORT_WIRES is global or extracted, not $wires"
}

read_libraries
read_db $report_db
apply_tool_settings
source $wire_rc_script
scale_wire_capacitance
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

if {$wires eq "global"} {
  set_routing_layers -signal $signal_layers -clock $trunk_layers
  foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  global_route
  estimate_parasitics -global_routing
} else {
  extract_parasitics -ext_model_file $extraction_rules
  write_spef ${prefix}.spef
  read_corner_parasitics ${prefix}.spef
}
report_endpoint_classes ${prefix}_setup.txt max $setup_corner $::env(REPORT_SETUP_LIMIT)
report_endpoint_classes ${prefix}_hold.txt min $hold_corner $::env(REPORT_HOLD_LIMIT)
puts "written ${prefix}_setup.txt and ${prefix}_hold.txt"
