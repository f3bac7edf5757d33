source [file join [file dirname [info script]] .. flow settings.tcl]

set part $::env(DIAG_PART)
set diag_def $::env(DIAG_DEF)
set diag_spef $::env(DIAG_SPEF)
set diag_out $::env(DIAG_OUT)

# Sign-off's parasitics stand in a folder with a file a corner; the flow's extraction is one file, which the
# timing part reads at each corner with the capacitance scaled as the stages read it
set spef_files [dict create slow slow_1p08V_125C.spef fast fast_1p32V_m40C.spef typical typ_1p20V_25C.spef]

proc spef_of {corner} {
  global diag_spef spef_files diag_def
  if {[file isdirectory $diag_spef]} {
    set spef [file join $diag_spef [dict get $spef_files $corner]]
  } else {
    set spef $diag_spef
  }
  if {![file readable $spef]} {
    error "parasitics: cannot read $spef"
  }
  if {[file mtime $spef] < [file mtime $diag_def]} {
    error "parasitics: $spef is older than $diag_def"
  }
  return $spef
}

proc read_table {file} {
  if {![file readable $file]} {
    error "cannot read $file"
  }
  set handle [open $file]
  set rows [lmap line [split [string trim [read $handle]] "\n"] {split $line "\t"}]
  close $handle
  return $rows
}

# The latest arrival of any edge at a pin, and the clock arrival at a clock pin, midway between the early and
# the late arrival of the rising edge as the project's clock reports take it
proc arrival_text {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 4 $pin]
  return $text
}

proc late_arrival {pin corner} {
  set late {}
  foreach {pair value} [regexp -all -inline {[-0-9.]+:(-?[0-9][0-9.]*)} [arrival_text $pin $corner]] {
    lappend late $value
  }
  if {[llength $late] == 0} {
    return {}
  }
  tcl::mathfunc::max {*}$late
}

proc clock_edge_arrival {pin corner} {
  if {![regexp -line {^\(\S+ \^\) r (-?[0-9.]+):(-?[0-9.]+)} [arrival_text $pin $corner] -> early late]} {
    error "timing: no rising clock edge at [get_full_name $pin]"
  }
  expr {($early + $late) / 2.0}
}

proc is_repeater {cell} {
  set lib_cell [get_lib_cells -of_objects $cell]
  expr {[get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter]}
}

suppress_message ORD 2056
suppress_message STA 1652
set report [open $diag_out/$part.tsv.new w]

if {$part eq "timing"} {
  # LAYOUT AND CONSTRAINTS
  # The flow's own constraints, against which the repairs inserted their cells
  read_libraries
  read_def $diag_def
  set ::clock_tree_built 1
  read_constraints
  set_propagated_clock [all_clocks]
  if {[file isdirectory $diag_spef]} {
    foreach corner {slow fast} {
      read_spef -corner $corner [spef_of $corner]
    }
  } else {
    read_corner_parasitics [spef_of slow] $diag_out/parasitics
  }

  # CAUSE OF SETUP AND HOLD CELLS
  # A setup cell's cause is the endpoint with the worst setup slack at the slow corner among those it reaches.
  # A hold cell's is its worst hold path at the fast corner, to the endpoints that it drives through added
  # buffers or, where these are logic, to the one with the worst hold slack that it reaches. Clock arrivals are
  # taken at the clock pins of the launching and capturing cells; a port launches at its own arrival.
  set clock_arrivals [dict create]
  proc clock_arrival {pin} {
    global clock_arrivals hold_corner
    set name [get_full_name $pin]
    if {![dict exists $clock_arrivals $name]} {
      dict set clock_arrivals $name [clock_edge_arrival $pin $hold_corner]
    }
    dict get $clock_arrivals $name
  }

  proc worst_reached {pin property} {
    set worst {}
    foreach endpoint [get_fanout -from $pin -endpoints_only -flat] {
      set slack [get_property $endpoint $property]
      if {[string is double -strict $slack] && ($worst eq {} || $slack < $worst_slack)} {
        set worst $endpoint
        set worst_slack $slack
      }
    }
    return $worst
  }

  foreach row [read_table $diag_out/through.tsv] {
    lassign $row cause cell output sink_names
    set pin [get_pins -quiet $cell/$output]
    if {[llength $pin] != 1} {
      error "timing: no pin $cell/$output"
    }
    if {$cause eq "setup"} {
      set endpoint [worst_reached $pin slack_max]
      if {$endpoint eq {}} {
        puts $report [join [list setup $cell none] "\t"]
      } else {
        puts $report [join [list setup $cell [get_full_name $endpoint] [format %.3f [get_property $endpoint slack_max]]] "\t"]
      }
      continue
    }
    set sinks {}
    foreach name $sink_names {
      lappend sinks {*}[get_pins -quiet $name] {*}[get_ports -quiet $name]
    }
    set paths [find_timing_paths -path_delay min -to $sinks -corner $hold_corner -group_path_count 1]
    if {[llength $paths] == 0} {
      set endpoint [worst_reached $pin slack_min]
      if {$endpoint ne {}} {
        set paths [find_timing_paths -path_delay min -to $endpoint -corner $hold_corner -group_path_count 1]
      }
    }
    if {[llength $paths] == 0} {
      puts $report [join [list hold $cell none] "\t"]
      continue
    }

    # The timer frees the path at its next search, so everything is read from it first
    set path [lindex $paths 0]
    set start [get_property $path startpoint]
    set end [get_property $path endpoint]
    set slack [get_property $path slack]
    set start_clock [get_property $path startpoint_clock]
    set end_clock [get_property $path endpoint_clock]
    set capture_pin [get_property $path endpoint_clock_pin]
    set launch [get_property [lindex [get_property $path points] 0] arrival]
    set capture [expr {[llength $capture_pin] ? [clock_arrival $capture_pin] : ""}]
    set launch_cell [get_cells -quiet -of_objects $start]
    if {[llength $launch_cell] == 1 && [llength [clock_pin_of $launch_cell]] == 1} {
      set launch [clock_arrival [clock_pin_of $launch_cell]]
    }
    puts $report [join [list hold $cell [get_full_name $start] [get_full_name $end] \
      [expr {[llength $start_clock] ? [get_name $start_clock] : "none"}] \
      [expr {[llength $end_clock] ? [get_name $end_clock] : "none"}] $launch $capture [format %.3f $slack]] "\t"]
  }

  # CONTROL NETWORKS
  # Arrival at the slow corner at every sink, and at each lane's clock gates by the worst path through the root
  set lane_gates {}
  foreach cell [get_cells -hierarchical *] {
    if {[get_property [get_lib_cells -of_objects $cell] name] ne $clock_gate_master} {
      continue
    }
    foreach pattern $band_gate_patterns {
      if {[regexp "^$pattern" [get_full_name $cell] -> lane]} {
        lappend lane_gates [list $lane $cell]
      }
    }
  }
  if {[llength $lane_gates] == 0} {
    error "timing: no lane clock gate"
  }
  set roots [dict create]
  foreach row [read_table $diag_out/networks.tsv] {
    lassign $row kind network pin_name depth
    set pin [get_pins -quiet $pin_name]
    if {[llength $pin] == 0} {
      set pin [get_ports -quiet $pin_name]
    }
    if {[llength $pin] != 1} {
      error "timing: no pin $pin_name of the $network network"
    }
    set arrival [late_arrival $pin $setup_corner]
    puts $report [join [list $kind $network $pin_name [expr {$arrival eq "" ? "none" : $arrival}]] "\t"]
    if {$kind eq "root"} {
      dict set roots $network $pin
    }
  }
  dict for {network root} $roots {
    set from [expr {[llength [get_ports -quiet [get_full_name $root]]] ? "-from" : "-through"}]
    foreach gate $lane_gates {
      lassign $gate lane cell
      set inputs [get_pins -of_objects $cell -filter "direction == input && is_clock == 0"]
      set paths [find_timing_paths -path_delay max $from $root -to $inputs -corner $setup_corner -group_path_count 1]
      if {[llength $paths] == 0} {
        puts $report [join [list gate $network $lane [get_full_name $cell] none] "\t"]
        continue
      }
      set start [get_full_name [get_property [lindex $paths 0] startpoint]]
      set points [get_property [lindex $paths 0] points]
      set root_arrival {}
      set stages 0
      foreach point $points {
        set pin [get_property $point pin]
        if {[get_full_name $pin] eq [get_full_name $root]} {
          set root_arrival [get_property $point arrival]
          continue
        }
        set cell_here [get_cells -quiet -of_objects $pin]
        if {$root_arrival ne {} && [llength $cell_here] && [get_property $pin direction] eq "output" &&
            [is_repeater $cell_here]} {
          incr stages
        }
      }
      set end [lindex $points end]
      puts $report [join [list gate $network $lane [get_full_name $cell] [get_full_name [get_property $end pin]] \
        [get_property $end arrival] $root_arrival $stages $start] "\t"]
    }
  }

  # SRAM INPUTS
  # Each SRAM port's clock pin against the registers that drive its inputs through logic, and the hold that
  # the macro's Liberty asks of each input at the slews seen, at both corners
  proc pin_slew {pin corner} {
    with_output_to_variable text [list report_slews -scenes $corner -digits 4 $pin]
    if {![regexp {\^ \S+:(\S+) v \S+:(\S+)} $text -> rise fall] ||
        ![string is double -strict $rise] || ![string is double -strict $fall]} {
      error "timing: no slew at [get_full_name $pin] at $corner: [string trim $text]"
    }
    expr {max($rise, $fall)}
  }

  proc library_hold {pin corner} {
    with_output_to_variable text [list report_checks -path_delay min -to $pin -corner $corner -digits 4 \
      -format full -group_path_count 1]
    if {![regexp -line {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+library hold time} $text -> hold]} {
      return none
    }
    return $hold
  }

  set sram_ports [dict create]
  foreach row [read_table $diag_out/sram_pins.tsv] {
    lassign $row macro pin_name pin_class
    set pin [get_pins -quiet $macro/$pin_name]
    if {[llength $pin] != 1} {
      error "timing: no SRAM pin $macro/$pin_name"
    }
    set port [string index $pin_name 0]
    dict lappend sram_ports "$macro $port" $pin
    set holds [lmap corner [list $setup_corner $hold_corner] {library_hold $pin $corner}]
    puts $report [join [concat [list sram_pin $macro $pin_name $pin_class] $holds] "\t"]
  }
  dict for {key pins} $sram_ports {
    lassign $key macro port
    set clock_pin [get_pins -quiet $macro/${port}_CLK]
    if {[llength $clock_pin] != 1} {
      error "timing: no clock pin ${port}_CLK on $macro"
    }
    set registers {}
    foreach cell [get_fanin -to $pins -startpoints_only -flat -only_cells] {
      if {![get_property $cell is_macro] && [llength [clock_pin_of $cell]] == 1} {
        lappend registers [clock_pin_of $cell]
      }
    }
    if {[llength $registers] == 0} {
      error "timing: no register drives the inputs of $macro port $port"
    }
    set figures {}
    foreach corner [list $setup_corner $hold_corner] {
      set total 0.0
      foreach register $registers {
        set total [expr {$total + [clock_edge_arrival $register $corner]}]
      }
      lappend figures [clock_edge_arrival $clock_pin $corner] [expr {$total / [llength $registers]}] \
        [pin_slew $clock_pin $corner]
    }
    puts $report [join [concat [list sram_clock $macro $port [llength $registers]] $figures] "\t"]
  }
} elseif {$part eq "power"} {
  package require json

  # LAYOUT, CONSTRAINTS AND WINDOWS
  # Power is taken at the typical corner, as the idle power check takes it
  set simulation_log $::env(DIAG_VCD_DIR)/workload.log
  set window_vcds [dict create load $::env(DIAG_VCD_DIR)/load.vcd idle $::env(DIAG_VCD_DIR)/idle.vcd]
  foreach path [concat [list $simulation_log] [dict values $window_vcds]] {
    if {![file readable $path]} {
      error "power: cannot read $path"
    }
  }
  set log [open $simulation_log]
  set log_text [read $log]
  close $log
  if {[lindex [split [string trim $log_text] "\n"] end] ne "BENCH PASS"} {
    error "power: the workload did not end with BENCH PASS in $simulation_log"
  }
  foreach {line name bound value} [regexp -all -inline -line {^FIGURE (load|idle)_(start|end)_ns ([0-9.]+)$} $log_text] {
    puts $report [join [list window $name $bound $value] "\t"]
  }

  read_lef $tech_lef
  read_lef $cell_lef
  foreach master $macro_masters {
    read_lef $kit_dir/sg13g2_sram/lef/$master.lef
  }
  read_liberty $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
  foreach master $macro_masters {
    read_liberty $kit_dir/sg13g2_sram/lib/${master}_typ_1p20V_25C.lib
  }
  read_def $diag_def
  read_sdc $::env(DIAG_POWER_SDC)
  set_propagated_clock [all_clocks]
  read_spef [spef_of typical]

  # CELL CLASSES
  set classes [dict create]
  foreach row [read_table $diag_out/classes.tsv] {
    lassign $row name class
    set cell [get_cells -quiet $name]
    if {[llength $cell] != 1} {
      error "power: no cell $name"
    }
    dict lappend classes $class $cell
  }

  # The report escapes brackets in names, which JSON does not allow, so they are unescaped before parsing
  proc class_power {window class cells} {
    tee -quiet -variable text [list report_power -instances $cells -format json -digits 6]
    regsub -all {\\([][])} $text {\1} text
    if {[catch {json::json2dict $text} entries]} {
      error "power: $window, $class: cannot parse the instance power report"
    }
    if {[llength $entries] != [llength $cells]} {
      error "power: $window, $class: [llength $cells] cells asked for, [llength $entries] reported"
    }
    set sums [list 0.0 0.0 0.0 0.0]
    foreach entry $entries {
      set values [lmap field {internal switching leakage total} {
        if {![dict exists $entry $field] || ![string is double -strict [dict get $entry $field]]} {
          error "power: $window, $class: no $field power for [dict get $entry name]"
        }
        dict get $entry $field
      }]
      set sums [lmap sum $sums value $values {expr {$sum + $value}}]
    }
    return $sums
  }

  dict for {window vcd} $window_vcds {
    read_vcd -scope $::env(DIAG_VCD_SCOPE) $vcd
    with_output_to_variable annotation {report_activity_annotation}
    if {![regexp -line {^unannotated\s+(\d+)$} $annotation -> unannotated]} {
      error "power: $window: cannot read the activity annotation of $vcd"
    }
    set annotated 0
    regexp -line {^vcd\s+(\d+)$} $annotation -> annotated
    puts $report [join [list annotation $window $annotated $unannotated] "\t"]

    with_output_to_variable text {report_power -format json -digits 6}
    set groups [json::json2dict $text]
    foreach group {Sequential Combinational Clock Macro Total} {
      if {![dict exists $groups $group total]} {
        error "power: $window: the power report has no total for $group"
      }
      puts $report [join [list design $window $group [dict get $groups $group total]] "\t"]
    }
    dict for {class cells} $classes {
      puts $report [join [concat [list class $window $class [llength $cells]] [class_power $window $class $cells]] "\t"]
    }
  }
} elseif {$part eq "route"} {
  # GLOBAL ROUTE AGAIN
  # The route stage's report gives no layer, so the stage's first global route is run again on the clock
  # tree's database with the stage's settings, and each gcell layer over its capacity is read from the grid
  read_libraries
  read_db $layout_dir/5_cts.odb
  apply_tool_settings
  read_constraints
  source $wire_rc_script
  scale_wire_capacitance
  set ::clock_tree_built 1
  read_constraints
  set_propagated_clock [all_clocks]
  set_routing_layers -signal $signal_layers -clock $trunk_layers
  foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  global_route -congestion_report_file $diag_out/route_congestion.rpt

  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set grid [$block getGCellGrid]
  if {$grid eq "NULL" || $grid eq ""} {
    error "route: the global route left no gcell grid"
  }
  set grid_x [concat [$grid getGridX] [[$block getDieArea] xMax]]
  set grid_y [concat [$grid getGridY] [[$block getDieArea] yMax]]
  puts $report [join [list halo $macro_halo] "\t"]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      puts $report [join [concat [list macro [$inst getName]] [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] \
        {expr {double($value) / $dbu}}]] "\t"]
    }
  }
  lassign [split $signal_layers -] bottom_layer top_layer
  set routing_layers {}
  set inside 0
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getName] eq $bottom_layer} {
      set inside 1
    }
    if {$inside} {
      lappend routing_layers $layer
    }
    if {[$layer getName] eq $top_layer} {
      break
    }
  }
  set edges 0
  foreach layer $routing_layers {
    for {set column 0} {$column < [llength $grid_x] - 1} {incr column} {
      for {set row 0} {$row < [llength $grid_y] - 1} {incr row} {
        set capacity [$grid getCapacity $layer $column $row]
        set usage [$grid getUsage $layer $column $row]
        if {$usage > $capacity} {
          set box [lmap value [list [lindex $grid_x $column] [lindex $grid_y $row] [lindex $grid_x [expr {$column + 1}]] \
            [lindex $grid_y [expr {$row + 1}]]] {expr {double($value) / $dbu}}]
          puts $report [join [concat [list over [$layer getName] [$layer getDirection]] $box $capacity $usage] "\t"]
          incr edges
        }
      }
    }
  }
  puts $report [join [list edges $edges] "\t"]
} else {
  error "no part $part"
}

close $report
file rename -force $diag_out/$part.tsv.new $diag_out/$part.tsv
