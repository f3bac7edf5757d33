# SRAM INPUT DELAYS
# An SRAM input holds for about 1.05 ns at the slow corner and 0.41 ns at the fast one, which hold repair
# builds up one small buffer at a time in each stage, three to five to a pin. Delay cells go in front of each
# SRAM input instead, as many as its hold miss and margin take at the cell's delay at the fast corner, where
# the miss is larger than a small buffer mends. The repairs do the rest.
set sram_hold_count 0
set sram_hold_pins 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach term [$inst getITerms] {
    if {![$term isInputSignal] || [$term getNet] eq "NULL"} {
      continue
    }
    set pin [sta::db_to_sta_pin $term]
    set slack [get_property $pin slack_min]
    if {$slack eq "INF" || $hold_margin - $slack < $sram_hold_least_miss} {
      continue
    }
    set cells [expr {min(int(ceil(($hold_margin - $slack) / $sram_hold_cell_delay)), $sram_hold_most_cells)}]
    set box [$term getBBox]
    for {set cell 0} {$cell < $cells} {incr cell} {
      insert_buffer -buffer_cell $sram_hold_delay_cell -load_pins [list $pin] \
        -location [list [um [$box xCenter]] [um [$box yCenter]]] -buffer_name sram_hold -net_name sram_hold_net
    }
    incr sram_hold_count $cells
    incr sram_hold_pins
  }
}
puts "SRAM INPUT DELAYS: $sram_hold_count delay cells at $sram_hold_pins pins"
