source [file join [file dirname [info script]] settings.tcl]

# READ DESIGN
read_libraries
read_verilog $netlist_file
link_design $design_name
read_constraints

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc master_area {master} {
  global dbu
  expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}
}

proc snap {value step} {
  expr {round($value / $step) * $step}
}

proc snap_down {value step} {
  expr {floor($value / $step + 1e-9) * $step}
}

proc snap_up {value step} {
  expr {ceil($value / $step - 1e-9) * $step}
}

# CELL AREA AFTER SCAN
set cell_area 0.0
set macro_area 0.0
set scan_area 0.0
set flop_count 0
set strip_area [dict create west 0.0 east 0.0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [master_area $master]}]
    continue
  }
  set area [master_area $master]
  set cell_area [expr {$cell_area + $area}]
  set master_name [$master getName]
  if {[dict exists $scan_cells $master_name]} {
    set scan_master [$db findMaster [dict get $scan_cells $master_name]]
    set scan_area [expr {$scan_area + [master_area $scan_master] - $area}]
    incr flop_count
  }
  foreach side {west east} patterns [list $west_strip_cells $east_strip_cells] {
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        dict set strip_area $side [expr {[dict get $strip_area $side] + $area}]
        break
      }
    }
  }
}
set lockup_area [master_area [$db findMaster $scan_lockup_cell]]
set scan_area [expr {$scan_area + $lockup_area}]

# DIE AND CORE
set placed_area [expr {($cell_area + $scan_area) * $layout_growth + $macro_area}]
foreach lib [$db getLibs] {
  set site [$lib findSite $site_name]
  if {$site ne "NULL"} {
    set row_height [expr {[$site getHeight] / double($dbu)}]
  }
}
if {abs($core_width / $track_pitch_x - round($core_width / $track_pitch_x)) > 1e-6 ||
    abs($core_height / $row_height - round($core_height / $row_height)) > 1e-6} {
  error "floorplan: core $core_width x $core_height um is off the site and row grid"
}
set core_utilization [expr {$placed_area / ($core_width * $core_height)}]

set core_x0 $core_margin_x
set core_y0 $core_margin_y
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
set die_width [expr {$core_width + 2 * $core_margin_x}]
set die_height [expr {$core_height + 2 * $core_margin_y}]

puts "FLOORPLAN"
puts [format "  standard cells            %10.0f um2 (%d flops)" $cell_area $flop_count]
puts [format "  scan flops and lockup     %10.0f um2" $scan_area]
puts [format "  macros                    %10.0f um2" $macro_area]
puts [format "  routed area at %.2f growth %10.0f um2" $layout_growth $placed_area]
puts [format "  fixed core %.2f x %.2f um (%d rows), aspect %.4f" $core_width $core_height \
  [expr {round($core_height / $row_height)}] [expr {$core_width / $core_height}]]
puts [format "  die %.2f x %.2f um, %.0f um2" $die_width $die_height [expr {$die_width * $die_height}]]
puts [format "  core utilization at routed area %.4f (target %.2f)" $core_utilization $target_utilization]

initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]

foreach layer $track_layers {
  make_tracks $layer -x_offset 0 -x_pitch $track_pitch_x -y_offset 0 -y_pitch $track_pitch_y
}
make_tracks TopMetal1

# MACROS BY LANE
set lane_macros [dict create]
set lanes [dict create]
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[lsearch -exact $macro_masters $master_name] < 0} {
    continue
  }
  if {![regexp $lane_pattern [$inst getName] -> lane]} {
    error "floorplan: macro [$inst getName] belongs to no lane"
  }
  dict lappend lane_macros "$master_name $lane" [$inst getName]
  dict set lanes $lane 1
}
set lane_count [dict size $lanes]
foreach master $macro_masters {
  for {set lane 0} {$lane < $lane_count} {incr lane} {
    if {![dict exists $lane_macros "$master $lane"] || [llength [dict get $lane_macros "$master $lane"]] != 2} {
      error "floorplan: lane $lane does not hold two $master"
    }
  }
}

# STRIPS
set bank_size [$db findMaster $bank_master]
set ring_size [$db findMaster $ring_master]
set bank_width [expr {[$bank_size getWidth] / double($dbu)}]
set bank_height [expr {[$bank_size getHeight] / double($dbu)}]
set ring_width [expr {[$ring_size getWidth] / double($dbu)}]
set ring_height [expr {[$ring_size getHeight] / double($dbu)}]

set west_width [expr {max($edge_strip_min_width, [dict get $strip_area west] / ($core_height * $strip_target_density))}]
set east_width [expr {max($edge_strip_min_width, [dict get $strip_area east] / ($core_height * $strip_target_density))}]
set bank_x [snap_up [expr {$core_x0 + $west_width + $macro_halo}] $track_pitch_x]
set ring_x [snap_down [expr {$core_x1 - $east_width - $macro_halo - $ring_width}] $track_pitch_x]
set center_x0 [expr {$bank_x + $bank_width + $macro_halo}]
set center_x1 [expr {$ring_x - $macro_halo}]
set center_width [expr {$center_x1 - $center_x0}]
if {$center_width < $edge_strip_min_width} {
  error "floorplan: center strip is only $center_width um wide"
}

puts "STRIPS"
puts [format "  west    %8.2f .. %8.2f um  %8.0f um2 of its cells" $core_x0 [expr {$bank_x - $macro_halo}] [dict get $strip_area west]]
puts [format "  banks   %8.2f .. %8.2f um" $bank_x [expr {$bank_x + $bank_width}]]
puts [format "  center  %8.2f .. %8.2f um" $center_x0 $center_x1]
puts [format "  rings   %8.2f .. %8.2f um" $ring_x [expr {$ring_x + $ring_width}]]
puts [format "  east    %8.2f .. %8.2f um  %8.0f um2 of its cells" [expr {$ring_x + $ring_width + $macro_halo}] $core_x1 [dict get $strip_area east]]

# MACRO PLACEMENT
# Each band holds an R0 macro above an MX one, so their pins face a shared channel
set usable_height [expr {$core_height - $north_margin - $south_margin}]
set channels [dict create]
foreach master $macro_masters column_x [list $bank_x $ring_x] width [list $bank_width $ring_width] \
    height [list $bank_height $ring_height] {
  set channel [expr {($usable_height - 2 * $lane_count * $height - ($lane_count - 1) * $back_to_back_gap) / $lane_count}]
  if {$channel < 4 * $macro_halo} {
    error "floorplan: $master channels are only $channel um high"
  }
  for {set lane 0} {$lane < $lane_count} {incr lane} {
    set top [expr {$core_y1 - $north_margin - $lane * (2 * $height + $channel + $back_to_back_gap)}]
    set upper_y [expr {$core_y0 + [snap [expr {$top - $height - $core_y0}] $row_height]}]
    set lower_y [expr {$core_y0 + [snap [expr {$top - 2 * $height - $channel - $core_y0}] $row_height]}]
    lassign [lsort [dict get $lane_macros "$master $lane"]] upper lower
    place_macro -macro_name $upper -location [list $column_x $upper_y] -orientation R0 -exact
    place_macro -macro_name $lower -location [list $column_x $lower_y] -orientation MX -exact
    dict set channels "$master $lane" [list $column_x [expr {$lower_y + $height}] \
      [expr {$column_x + $width}] $upper_y]
    puts [format "  lane %d %s  upper %.2f lower %.2f channel %.2f um" $lane $master $upper_y $lower_y \
      [expr {$upper_y - $lower_y - $height}]]
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus LOCKED
  }
}
check_macros

# KEEP-OUTS AND BLOCKAGES
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

dict for {key box} $channels {
  lassign $box x0 y0 x1 y1
  create_blockage -region [list $x0 [expr {$y0 + $macro_halo}] $x1 [expr {$y1 - $macro_halo}]] \
    -max_density $channel_max_density
}

# Whitespace for the buffers of the stream's move to the north edge
set eco_x0 [snap [expr {($core_x0 + $core_x1) / 2.0}] $track_pitch_x]
create_blockage -region [list $eco_x0 [expr {$core_y1 - $eco_strip_height}] $core_x1 $core_y1]

# PINS
proc port_names {patterns} {
  set names {}
  foreach port [get_ports $patterns] {
    lappend names [get_full_name $port]
  }
  lsort -dictionary $names
}

proc size_pins {lane} {
  set pins [list "size_valid\[$lane\]"]
  for {set bit [expr {16 * $lane}]} {$bit < 16 * $lane + 16} {incr bit} {
    lappend pins "size_bytes\[$bit\]"
  }
  return $pins
}

proc band_range {lane} {
  global core_y1 north_margin usable_height lane_count
  set pitch [expr {$usable_height / $lane_count}]
  list [expr {$core_y1 - $north_margin - ($lane + 1) * $pitch}] [expr {$core_y1 - $north_margin - $lane * $pitch}]
}

# Pins of a group are spread evenly over its range in bus order, on tracks
proc spread_pins {names side low high} {
  global die_width pin_hor_layer pin_ver_layer pin_width pin_length track_pitch_x track_pitch_y
  set step [expr {($high - $low) / [llength $names]}]
  set index 0
  foreach name $names {
    set position [expr {$low + ($index + 0.5) * $step}]
    switch $side {
      west {
        place_pin -pin_name $name -layer $pin_hor_layer -location [list 0 [snap $position $track_pitch_y]] \
          -pin_size [list $pin_length $pin_width] -force_to_die_boundary
      }
      east {
        place_pin -pin_name $name -layer $pin_hor_layer -location [list $die_width [snap $position $track_pitch_y]] \
          -pin_size [list $pin_length $pin_width] -force_to_die_boundary
      }
      south {
        place_pin -pin_name $name -layer $pin_ver_layer -location [list [snap $position $track_pitch_x] 0] \
          -pin_size [list $pin_width $pin_length] -force_to_die_boundary
      }
    }
    incr index
  }
}

set middle_y [expr {$die_height / 2.0}]
set coefficient_y0 [expr {$middle_y - $coefficient_pin_span / 2.0}]
set coefficient_y1 [expr {$middle_y + $coefficient_pin_span / 2.0}]
spread_pins [port_names coef_*] west $coefficient_y0 $coefficient_y1

# The skid buffer feeds every lane from the west strip's east edge beside the coefficient pins, where its
# wires meet the buses that turn into the nearest bank channel, so cells are kept sparse along that edge
set strip_edge_x1 [expr {$bank_x - $macro_halo}]
create_blockage -region [list [expr {$strip_edge_x1 - $strip_edge_width}] $coefficient_y0 $strip_edge_x1 \
  $coefficient_y1] -max_density $strip_edge_density

set size_ranges [dict create]
for {set lane 0} {$lane < $lane_count} {incr lane} {
  lassign [band_range $lane] y0 y1
  if {$y1 > $coefficient_y0 && $y0 < $coefficient_y1} {
    if {$y1 - $coefficient_y1 > $coefficient_y0 - $y0} {
      set y0 $coefficient_y1
    } else {
      set y1 $coefficient_y0
    }
  }
  set y0 [expr {max($y0, $core_y0)}]
  spread_pins [size_pins $lane] west $y0 $y1
  dict set size_ranges $lane [list $y0 $y1]
}

# The stream sits high on the east edge, so its output buffer stays near the north edge's east half too
set stream_y1 [expr {$core_y1 - $eco_strip_height}]
spread_pins [port_names m_axis_*] east [expr {$stream_y1 - $stream_pin_span}] $stream_y1

set clock_x [expr {($center_x0 + $center_x1) / 2.0}]
set clock_x0 [expr {$clock_x - $clock_pin_span / 2.0}]
set clock_x1 [expr {$clock_x + $clock_pin_span / 2.0}]
spread_pins {clk rst_n} south $clock_x0 $clock_x1
spread_pins [concat pclk presetn [port_names apb_*]] south $clock_x1 $center_x1
spread_pins [concat test_mode scan_en [port_names scan_in*] [port_names scan_out*]] south $center_x0 $clock_x0

# SCAN FLOPS
# Flops are swapped before the power grid is built, since the swap crashes on a database with a grid
set scan_enable_term [$block findBTerm scan_en]
set scan_enable [$scan_enable_term getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  $scan_enable_term connect $scan_enable
}
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![dict exists $scan_cells $master_name]} {
    continue
  }
  set name [$inst getName]
  set scan_inst [odb::dbInst_create $block [$db findMaster [dict get $scan_cells $master_name]] "${name}_scan"]
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net ne "NULL"} {
      [$scan_inst findITerm [[$term getMTerm] getName]] connect $net
    }
  }
  set output [[$scan_inst findITerm Q] getNet]
  if {$output eq "NULL"} {
    set output [odb::dbNet_create $block "${name}_scan_q"]
    [$scan_inst findITerm Q] connect $output
  }
  # Each flop shifts into itself until the chains are stitched after placement
  [$scan_inst findITerm SCD] connect $output
  [$scan_inst findITerm SCE] connect $scan_enable
  odb::dbInst_destroy $inst
  $scan_inst rename $name
  incr swapped
}
puts "SCAN: $swapped flops swapped to scan flops"

# PORT REGISTERS
# Inclusive regions hold the port registers by their pins, the distributor in the west strip and the
# stream buffer in the north-east, near both pin sites of the stream
proc add_register_region {name cells x0 y0 x1 y1} {
  global block dbu
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
  set group [odb::dbGroup_create $region $name]
  foreach cell $cells {
    set inst [sta::sta_to_db_inst $cell]
    if {[$inst getGroup] eq "NULL"} {
      $group addInst $inst
    }
  }
  puts [format "  %-20s %5d registers in %.0f %.0f %.0f %.0f" $name [llength $cells] $x0 $y0 $x1 $y1]
}

puts "PORT REGISTERS"
set column_x1 [expr {$core_x0 + $port_register_column}]
add_register_region coefficient_registers [port_registers [get_ports coef_*]] \
  $core_x0 $coefficient_y0 $column_x1 $coefficient_y1
for {set lane 0} {$lane < $lane_count} {incr lane} {
  lassign [dict get $size_ranges $lane] y0 y1
  add_register_region size_registers_$lane [port_registers [get_ports [size_pins $lane]]] \
    $core_x0 $y0 $column_x1 $y1
}
set distributor_registers {}
foreach cell [all_registers -cells] {
  set name [get_full_name $cell]
  if {[string match $distributor_cells $name] && ![string match $distributor_exceptions $name]} {
    lappend distributor_registers $cell
  }
}
add_register_region distributor_registers $distributor_registers \
  $column_x1 $core_y0 [expr {$bank_x - $macro_halo}] $core_y1
set east_x0 [expr {$ring_x + $ring_width + $macro_halo}]
add_register_region stream_registers \
  [port_registers [get_ports m_axis_*]] \
  $east_x0 $middle_y $core_x1 [expr {$core_y1 - $eco_strip_height}]

# CHECKPOINT
write_db $layout_dir/1_floorplan.odb
write_def $layout_dir/1_floorplan.def
