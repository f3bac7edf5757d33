# DESIGN AND FILES
set design_name $::env(DESIGN)
set netlist_file $::env(NETLIST)
set sdc_file $::env(SDC)
set layout_dir $::env(LAYOUT_DIR)
set thread_count $::env(THREADS)

set kit_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set tech_lef $kit_dir/sg13g2_stdcell/lef/sg13g2_tech.lef
set cell_lef $kit_dir/sg13g2_stdcell/lef/sg13g2_stdcell.lef
set bank_master RM_IHPSG13_1P_256x64_c2_bm_bist
set ring_master RM_IHPSG13_2P_256x32_c2_bm_bist
set macro_masters [list $bank_master $ring_master]

# Fast SRAM views are characterised at -55 C, the cells at -40 C
set corner_libs [dict create \
  slow [list $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
             $kit_dir/sg13g2_sram/lib/${bank_master}_slow_1p08V_125C.lib \
             $kit_dir/sg13g2_sram/lib/${ring_master}_slow_1p08V_125C.lib] \
  fast [list $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
             $kit_dir/sg13g2_sram/lib/${bank_master}_fast_1p32V_m55C.lib \
             $kit_dir/sg13g2_sram/lib/${ring_master}_fast_1p32V_m55C.lib]]
set setup_corner slow
set hold_corner fast

# FLOORPLAN
# The outline was fixed at RTL freeze from the areas of run r005 (53% at 1.25:1 for the routed area), and
# is an input from then on, so that a later netlist moves the utilization and not the outline
set core_width 2230.56
set core_height 1784.16
set target_utilization 0.53
# The clock tree, hold cells and repair grew the standard-cell area by a
# factor of 1.196 from the scan netlist to the routed layout (run r003), so
# utilization is reported for the routed area
set layout_growth 1.20
set aspect_ratio 1.25
set site_name CoreSite

# Margins are whole sites and rows, so cells and tracks share the die's grid
set core_margin_x 10.08
set core_margin_y 11.34
set track_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set track_pitch_x 0.48
set track_pitch_y 0.42

set lane_pattern {u_lane\\?\[([0-9]+)\\?\]}
set macro_halo 10.0
set back_to_back_gap 7.56
set north_margin 30.24
set south_margin 15.12
set edge_strip_min_width 110.0
set strip_target_density 0.45
set channel_max_density 50
set strip_edge_width 40.0
set strip_edge_density 15

# Instance patterns that decide the width of the edge strips
set west_strip_cells {u_dist*}
set east_strip_cells {u_asm*}

# Distributor registers held in the west strip, but for the bank write registers, which sit at the bank pins
set distributor_cells {u_dist.*}
set distributor_exceptions {u_dist.g_lane_write*}

set eco_strip_height 22.68
set port_register_column 30.24

# PINS
set pin_hor_layer Metal3
set pin_ver_layer Metal4
set pin_width 0.2
set pin_length 0.72
set coefficient_pin_span 400.0
set stream_pin_span 300.0
set clock_pin_span 40.0

# SCAN
set scan_chain_count 8
set scan_balance_limit 0.05
set scan_cells [dict create \
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1 \
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2 \
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 \
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2]
set scan_lockup_cell sg13g2_dllrq_1
set scan_tie_high_cell sg13g2_tiehi
set scan_head_clock pclk
set synchronizer_first_stage {*stage1*}
set scan_stripe_height 40.0
set scan_enable_fanout 8
set scan_enable_buffer sg13g2_buf_4

# POWER GRID
set power_net VDD
set ground_net VSS
set rail_width 0.44
set strap_m5_width 2.0
set strap_m5_pitch 30.24
set strap_m5_offset 6.0
set strap_tm1_width 5.0
set strap_tm1_pitch 100.8
# No TopMetal1 strap, with its via stacks down to every rail, stands in the west mouths of the bank channels
set strap_tm1_offset 40.0

# PLACEMENT
set signal_layers Metal2-Metal5
set clock_layers Metal2-Metal5
set place_density 0.55
set edge_register_ports {coef_* size_* m_axis_*}
set layer_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set setup_target -0.36

# CLOCK TREE
set port_buffer sg13g2_buf_2
set clock_gate_master sg13g2_slgcp_1
set band_gate_patterns [list {u_lane\\?\[([0-9]+)\\?\]\.u_lane\.u_clock_gate} {u_dist\.g_lane_write\\?\[([0-9]+)\\?\]}]
set assembler_cells {u_asm.*}
set assembler_gate {u_asm.u_internal_clock_gate*}
set trunk_buffer sg13g2_buf_16
set branch_buffer sg13g2_buf_16
set tap_buffer sg13g2_buf_16
set group_buffer sg13g2_buf_4
set sram_buffer sg13g2_buf_8
set group_trim_buffers {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
# A group's mean can be held later than the others' by an offset here. The output entries that drive the
# stream pins read 0.06 ns later against the other port registers after routing than on the global routes
# that the balance judges (run r009), so their group is held that much earlier.
set group_target_offsets {{u_asm.u_output_clock_gate.u_cell ports} -0.06}
set sram_trim_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set pad_buffer sg13g2_buf_1
set pad_delay 0.11
set trunk_step 900.0
set trunk_layers Metal4-Metal5
set tree_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
# Own leaf trees. Each size drives up to its load in pF; the wire capacitance is the clock layers' in pF/um.
set tree_buffer_loads {sg13g2_buf_4 0.03 sg13g2_buf_8 0.06 sg13g2_buf_16 1.0}
set free_tree_buffer_loads {sg13g2_buf_2 0.02 sg13g2_buf_4 0.05 sg13g2_buf_8 1.0}
set tree_sizes {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set branch_trim_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set tree_root_buffer sg13g2_buf_16
set clock_wire_capacitance 0.000145
set tree_slew_limit 0.15
set tree_fanout 8
set tree_skew 0.05
set sram_clock_lead 0.2
set port_register_window 0.1
set insertion_limit 2.5
set skew_limit 0.5
# Hold at the SRAM inputs reads up to 0.10 ns better on global routes than at sign-off, at the other classes
# within 0.07 ns (run r012), so the repairs on estimated wires aim that far above zero. What is left is
# repaired on the extraction after routing.
set hold_margin 0.1
# With hold_fill_step above 0, hold is repaired first to the margin less the step with the cells that
# hold_dont_use leaves, then to the margin with the small cells alone
set hold_fill_step 0
set hold_fill_dont_use {}

# SPARE CELLS AND TIES
# A group holds what a small metal-only fix needs. Its flops are clocked from the branches that the group serves
# and take part in the tree; its gates are kept out of every repair.
set spare_contents {
  flop {sg13g2_sdfrbpq_1 2}
  inv {sg13g2_inv_1 2}
  nand {sg13g2_nand2_1 4}
  nor {sg13g2_nor2_1 4}
  mux {sg13g2_mux2_1 2}
  xor {sg13g2_xor2_1 2}
  aoi {sg13g2_a21oi_1 2}
  oai {sg13g2_o21ai_1 2}
  buf {sg13g2_buf_4 1}
  delay {sg13g2_dlygate4sd3_1 2}
}
set spare_row_width 30.0
# The reach is measured along the wire. The registers at the macro pins stand at the channels' edges, about
# 85 um from their middle, which leaves about 105 um along a channel on each side of a group.
set bank_channel_groups 4
set ring_channel_groups 3
set east_groups 6
# Groups at the west edge's pins stand in the column of the port registers, in their regions
set west_group_offset 15.0
set skid_gate_cell u_dist.u_skid_clock_gate.u_cell
set spare_reach 200.0
# Legalization moves a group's cells by a few um, so a register is covered with this much in hand
set spare_reach_margin 10.0
# A group added for a register out of reach stands up to this far from it in x and in y, towards the middle
set spare_extra_shift 60.0
# The east strip's groups keep this far below the whitespace along the north edge that the ECO's buffers take
set spare_eco_clearance 10.0
set lane_gate_format {u_lane\[%d\].u_lane.u_clock_gate.u_cell}
set write_gate_format {u_dist.g_lane_write\[%d\].u_write_clock_gate.u_cell}
set assembler_gate_cell u_asm.u_internal_clock_gate.u_cell
set assembler_output_gate_cell u_asm.u_output_clock_gate.u_cell
set apb_cells {u_apb.*}
set revision_tie_cells {*revision*}
set metal_revision_bits 4
# Liberty's default fanout limit, which sign-off applies to every net. Tied SRAM pins share a tie within
# tie_span um along their edge (see the plan, section Spare cells).
set tie_fanout 8
set tie_span 100.0

# ROUTING
# Every endpoint class reads 0.18 to 1.04 ns worse in setup on global routes than at sign-off (run r012), so
# the repair on global routes keeps no margin of its own
set setup_margin 0.0
set slew_margin 20

# REPAIR ON EXTRACTED PARASITICS
# The flow's extraction, read at each corner as sign-off reads its own and through the kit's Liberty with its
# capacitance ranges, reads setup 0.05 to 0.35 ns and hold 0.03 to 0.05 ns worse than sign-off (run r012),
# so the margins here are small. The release holds hold at +0.05 ns or more at the fast corner.
set routed_setup_margin 0.05
set routed_hold_margin 0.06
# A leaf buffer of the clock tree whose farthest clock pin reads a slew above this on the extraction at the slow
# corner takes the next size, 0 for none
set routed_clock_slew 0
# Smaller cells tried in turn after routing for each hold cell of hold_downsize_from whose hold slack leaves room,
# none if empty, and the least room that makes the try worth it
set hold_downsize_from sg13g2_dlygate4sd3_1
set hold_downsize_cells {}
set hold_downsize_step 0.1
set hold_downsize_guard 0.05
# Cells with setup slack to spare sized down on global routes and again on the extraction, off if 0. On the
# extraction a driver of more than recovery_load_limit pF keeps its size.
set route_area_recovery 0
set routed_area_recovery 0
set recovery_load_limit 0.1
# Endpoint classes below this slack are listed before and after the repair
set routed_class_limit 0.5
set antenna_cell sg13g2_antennanp
set antenna_margin 10

# FINISHING
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set extraction_rules $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules

# HOLD REPAIR
proc repair_hold {margin} {
  global hold_dont_use hold_fill_step hold_fill_dont_use
  if {$hold_dont_use ne {}} {
    set_dont_use $hold_dont_use
  }
  repair_timing -hold -hold_margin [expr {$hold_fill_step > 0 ? $margin - $hold_fill_step : $margin}]
  if {$hold_dont_use ne {}} {
    unset_dont_use $hold_dont_use
  }
  if {$hold_fill_step > 0} {
    set_dont_use $hold_fill_dont_use
    repair_timing -hold -hold_margin $margin
    unset_dont_use $hold_fill_dont_use
  }
}

# LIBRARIES AND CORNERS
proc read_libraries {} {
  global tech_lef cell_lef kit_dir macro_masters corner_libs
  read_lef $tech_lef
  read_lef $cell_lef
  foreach master $macro_masters {
    read_lef $kit_dir/sg13g2_sram/lef/$master.lef
  }
  define_corners {*}[dict keys $corner_libs]
  dict for {corner libs} $corner_libs {
    foreach lib $libs {
      read_liberty -corner $corner $lib
    }
  }
}

# Stage scripts source the platform's wire values in place
set wire_rc_script $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl

# Sign-off times the slow corner at the extraction's capacitance times 1.12 and the fast one at 0.88, so the
# stages that judge global routes take the platform's layer values scaled the same way
set corner_capacitance_scales {slow 1.12 fast 0.88}
proc scale_wire_capacitance {} {
  global wire_rc_script corner_capacitance_scales
  set file [open $wire_rc_script]
  set text [read $file]
  close $file
  set layers [regexp -all -inline -line {^set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)} $text]
  if {[llength $layers] == 0} {
    error "no layer values found in $wire_rc_script"
  }
  foreach {line layer resistance capacitance} $layers {
    dict for {corner scale} $corner_capacitance_scales {
      set_layer_rc -corner $corner -layer $layer -resistance $resistance -capacitance [expr {$capacitance * $scale}]
    }
  }
}

# The extraction is read at each corner as sign-off reads its own: one extraction, with its capacitance
# unit scaled by the corner's factor in a copy of the SPEF for the corner, beside it or under a given prefix
proc read_corner_parasitics {spef {copies {}}} {
  global corner_capacitance_scales
  set file [open $spef]
  set text [read $file]
  close $file
  if {![regexp -line {^\*C_UNIT 1 PF$} $text]} {
    error "parasitics: $spef does not give its capacitance in units of 1 PF"
  }
  dict for {corner scale} $corner_capacitance_scales {
    if {$copies eq {}} {
      set copies [file rootname $spef]
    }
    set copy ${copies}_$corner.spef
    set file [open $copy w]
    puts -nonewline $file [regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF"]
    close $file
    read_spef -corner $corner $copy
  }
}

proc read_constraints {} {
  global sdc_file
  tee -variable sdc_messages [list read_sdc $sdc_file]
  set unmatched {}
  foreach line [split $sdc_messages "\n"] {
    if {[regexp {not found|does nothing|matches nothing} $line]} {
      lappend unmatched $line
    }
  }
  if {[llength $unmatched] > 0} {
    puts [join $unmatched "\n"]
    error "constraints: [llength $unmatched] lines match nothing in $sdc_file"
  }
}

# Settings of the layout tool that OpenROAD has no command for come from the make include
proc apply_tool_settings {} {
  if {[info exists ::env(LAYOUT_TOOL_SETTINGS)]} {
    uplevel #0 $::env(LAYOUT_TOOL_SETTINGS)
  }
}

proc connect_supplies {} {
  global power_net ground_net
  add_global_connection -net $power_net -pin_pattern {^VDD$} -power
  add_global_connection -net $power_net -pin_pattern {^VDD!$}
  add_global_connection -net $power_net -pin_pattern {^VDDARRAY!$}
  add_global_connection -net $ground_net -pin_pattern {^VSS$} -ground
  add_global_connection -net $ground_net -pin_pattern {^VSS!$}
  global_connect
}

proc check_supply_pins {} {
  set unconnected 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach term [$inst getITerms] {
      if {[$term getSigType] in {POWER GROUND} && [$term getNet] eq "NULL"} {
        puts "unconnected supply pin [$inst getName]/[[$term getMTerm] getName]"
        incr unconnected
      }
    }
  }
  if {$unconnected > 0} {
    error "supplies: $unconnected supply pins are on no net"
  }
}

proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set checked {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      error "macros: [$inst getName] lies outside the core"
    }
    if {[$box xMin] % 5 || [$box yMin] % 5} {
      error "macros: [$inst getName] is off the manufacturing grid"
    }
    if {![$inst isFixed]} {
      error "macros: [$inst getName] is not fixed"
    }
    foreach other $checked {
      set other_box [$other getBBox]
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
          [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        error "macros: [$inst getName] and [$other getName] overlap"
      }
    }
    lappend checked $inst
  }
}

# Registers that a port feeds or that drive it, by the timing graph
proc port_registers {ports} {
  global register_lookup
  if {![info exists register_lookup]} {
    set register_lookup [dict create]
    foreach cell [all_registers -cells] {
      dict set register_lookup [get_full_name $cell] $cell
    }
  }
  set found [dict create]
  foreach port $ports {
    if {[get_property $port direction] eq "input"} {
      set cells [get_fanout -from $port -endpoints_only -flat -only_cells]
    } else {
      set cells [get_fanin -to $port -startpoints_only -flat -only_cells]
    }
    foreach cell $cells {
      set name [get_full_name $cell]
      if {[dict exists $register_lookup $name]} {
        dict set found $name [dict get $register_lookup $name]
      }
    }
  }
  dict values $found
}

# CLOCK ARRIVALS
# An arrival is taken midway between the earliest and the latest edge at the pin, each clock edge counted from
# its own time, as sign-off takes it
proc pin_arrival {pin corner} {
  with_output_to_variable text {report_arrival -scene $corner $pin}
  set early {}
  set late {}
  foreach {line clock edge} [regexp -all -inline -line {^\((\S+) ([\^v])\) [rf] .*} $text] {
    set offset [expr {$edge eq "^" ? 0.0 : [sta::time_sta_ui [lindex [[lindex [get_clocks $clock] 0] waveform] 1]]}]
    foreach {pair first last} [regexp -all -inline {(-?[0-9][0-9.]*):(-?[0-9][0-9.]*)} $line] {
      lappend early [expr {$first - $offset}]
      lappend late [expr {$last - $offset}]
    }
  }
  if {[llength $early] == 0} {
    error "clock: no arrival at [get_full_name $pin]"
  }
  expr {([tcl::mathfunc::min {*}$early] + [tcl::mathfunc::max {*}$late]) / 2.0}
}

proc average_arrival {pins corner} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [pin_arrival $pin $corner]}]
  }
  expr {$total / [llength $pins]}
}

proc clock_pin_of {cell} {
  get_pins -of_objects $cell -filter "is_clock == 1"
}

# Registers that launch into or capture from a macro
proc macro_registers {macro} {
  set inputs [get_pins -of_objects $macro -filter "direction == input"]
  set outputs [get_pins -of_objects $macro -filter "direction == output"]
  set found [dict create]
  foreach cell [concat [get_fanin -to $inputs -startpoints_only -flat -only_cells] \
      [get_fanout -from $outputs -endpoints_only -flat -only_cells]] {
    if {![get_property $cell is_macro] && [llength [clock_pin_of $cell]] == 1} {
      dict set found [get_full_name $cell] $cell
    }
  }
  dict values $found
}

# Insertion delay and skew over every sink of the core clock, the port registers against their mean, and
# each SRAM's lead on its registers, at every corner. The summary lines are returned.
proc report_clock_tree {prefix} {
  global corner_libs edge_register_ports insertion_limit skew_limit port_register_window
  set corners [dict keys $corner_libs]
  set registers {}
  set macro_pins {}
  foreach pin [all_registers -clock [get_clocks clk] -edge_triggered -clock_pins] {
    if {[llength [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "direction == output && is_clock == 1"]] == 0} {
      lappend registers $pin
    }
  }
  set macros [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set macro [sta::db_to_sta_inst $inst]
      dict set macros [get_full_name $macro] $macro
      foreach pin [get_pins -of_objects $macro -filter "is_clock == 1"] {
        if {[llength [get_property $pin clocks]] > 0} {
          lappend macro_pins $pin
        }
      }
    }
  }
  set sinks [concat $registers $macro_pins]
  set port_pins [lmap cell [port_registers [get_ports $edge_register_ports]] {clock_pin_of $cell}]

  set report [open ${prefix}_clock.rpt w]
  set lines {}
  set slowest_slew 0.0
  foreach pin $sinks {
    set slowest_slew [expr {max($slowest_slew, [get_property $pin slew_max])}]
  }
  foreach corner $corners {
    set times [lmap pin $sinks {pin_arrival $pin $corner}]
    set insertion [tcl::mathfunc::max {*}$times]
    set skew [expr {$insertion - [tcl::mathfunc::min {*}$times]}]
    set port_mean [average_arrival $port_pins $corner]
    set port_offset 0.0
    foreach pin $port_pins {
      set port_offset [expr {max($port_offset, abs([pin_arrival $pin $corner] - $port_mean))}]
    }
    set leads {}
    puts $report [format "%s corner: insertion %.3f ns, skew %.3f ns over %d registers and %d SRAM clock pins" \
      $corner $insertion $skew [llength $registers] [llength $macro_pins]]
    dict for {name macro} $macros {
      set pins [lmap pin [get_pins -of_objects $macro -filter "is_clock == 1"] \
        {expr {[llength [get_property $pin clocks]] > 0 ? $pin : [continue]}}]
      set launch_capture [lmap cell [macro_registers $macro] {clock_pin_of $cell}]
      set lead [expr {[average_arrival $launch_capture $corner] - [average_arrival $pins $corner]}]
      lappend leads $lead
      puts $report [format "  %-60s %.3f ns ahead of %d registers" $name $lead [llength $launch_capture]]
    }
    lappend lines [format "  %-5s insertion %.3f ns (limit %.1f), skew %.3f ns (limit %.1f)" $corner $insertion \
      $insertion_limit $skew $skew_limit]
    lappend lines [format "  %-5s port registers within %.3f ns of their mean (limit %.2f), SRAM clocks %.3f to %.3f ns ahead" \
      $corner $port_offset $port_register_window [tcl::mathfunc::min {*}$leads] [tcl::mathfunc::max {*}$leads]]
  }
  lappend lines [format "  largest clock pin slew %.3f ns" $slowest_slew]
  puts $report [join $lines "\n"]
  close $report

  set report [open ${prefix}_port_registers.rpt w]
  puts $report [format "%-60s%s" register [join [lmap corner $corners {format " %8s %8s" $corner offset}] ""]]
  set means {}
  foreach corner $corners {
    lappend means [average_arrival $port_pins $corner]
  }
  foreach pin $port_pins {
    set line [format "%-60s" [get_full_name [get_cells -of_objects $pin]]]
    foreach corner $corners mean $means {
      set time [pin_arrival $pin $corner]
      append line [format " %8.3f %+8.3f" $time [expr {$time - $mean}]]
    }
    puts $report $line
  }
  puts $report [format "%-60s%s" mean [join [lmap mean $means {format " %8.3f %8s" $mean {}}] ""]]
  close $report
  return $lines
}

# REVISION B
# Revision B is the same netlist laid out again with its own settings file, read over these. Each step that
# only revision B takes stands behind one of these switches, which revision A leaves off.
set placement_scan_enable_timed 1
set placement_global_options {}
set placement_repair_options {-buffer_gain 4}
set placement_tool_settings 0
set designed_control_trees 0
set scan_order_by_leaf 0
set route_repair_first 1
set route_repair_last 1
set hold_dont_use {}
set placement_setup_options {}
set cts_setup_repair 1
set tree_sizes_after_trim 0
set cts_setup_options {}
set route_setup_options {}
if {[info exists ::env(LAYOUT_SETTINGS)] && $::env(LAYOUT_SETTINGS) ne ""} {
  source $::env(LAYOUT_SETTINGS)
}

set_thread_count $thread_count
