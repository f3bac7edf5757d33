source [file join [file dirname [info script]] .. flow settings.tcl]
package require json

set annotation_minimum 0.95

set power_def $::env(POWER_DEF)
set power_sdc $::env(POWER_SDC)
set power_spef $::env(POWER_SPEF)
set simulation_log $::env(POWER_LOG)
set window_vcds [dict create load $::env(LOAD_VCD) idle $::env(IDLE_VCD)]
set vcd_scope $::env(VCD_SCOPE)
set report_file $::env(CLOCK_POWER_REPORT)

file delete $report_file
foreach path [concat [list $power_def $power_sdc $power_spef $simulation_log] [dict values $window_vcds]] {
  if {![file readable $path]} {
    error "cannot read $path"
  }
}
if {[file mtime $power_spef] < [file mtime $power_def]} {
  error "parasitics: $power_spef is older than $power_def"
}

# WORKLOAD WINDOWS
set log [open $simulation_log]
set log_text [read $log]
close $log
if {[lindex [split [string trim $log_text] "\n"] end] ne "BENCH PASS"} {
  error "the workload did not end with BENCH PASS in $simulation_log"
}
set windows [dict create]
foreach {line name bound value} [regexp -all -inline -line {^FIGURE (load|idle)_(start|end)_ns ([0-9.]+)$} $log_text] {
  dict set windows $name $bound $value
}
foreach name {load idle} {
  if {![dict exists $windows $name start] || ![dict exists $windows $name end]} {
    error "$simulation_log gives no $name window"
  }
}

# LIBRARIES AND LAYOUT
set corner typ_1p20V_25C
read_lef $tech_lef
read_lef $cell_lef
foreach master $macro_masters {
  read_lef $kit_dir/sg13g2_sram/lef/$master.lef
}
read_liberty $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_$corner.lib
foreach master $macro_masters {
  read_liberty $kit_dir/sg13g2_sram/lib/${master}_$corner.lib
}
read_def $power_def
read_sdc $power_sdc
set_propagated_clock [all_clocks]

# PARASITICS
# A driver whose net reaches nothing has no parasitics and draws no switching power
read_spef $power_spef
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found \d+ unannotated drivers} $annotation] ||
    ![regexp {Found \d+ partially unannotated drivers} $annotation]} {
  error "parasitics: cannot read the annotation report for $power_spef"
}
set missing 0
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} {
    continue
  }
  set driver [get_pins -quiet $name]
  if {[llength $driver] == 1} {
    set net [get_nets -quiet -of_objects $driver]
  } elseif {[llength [get_ports -quiet $name]] == 1} {
    set net [get_nets -quiet $name]
  } else {
    error "parasitics: cannot find the unannotated driver $name"
  }
  if {[llength $net] > 0 &&
      [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
    incr missing
  }
}
if {$missing > 0} {
  error "parasitics: $missing drivers with loads have no parasitics in $power_spef"
}

# CLOCK NETWORK
# The walk goes from each clock port through buffers, inverters and clock gates to the clock pins of
# registers and SRAMs. A tree cell takes its part from the label that the clock tree script gave it. A
# cell without one belongs to the subtree of the nearest labelled head above it.
proc flow_part {name} {
  foreach {pattern part} {
    {^clock_trunk_} trunk
    {^clock_branch_} branch
    {^clock_tap_apb$} apb_tap
    {^clock_tap_} tap
    {^clock_pad_branch_} pad_branch
    {^clock_pad_group_} pad_group
    {^clock_pad_sram_} pad_sram
    {^clock_sram_} sram_driver
    {^clock_.+_registers$} free_driver
  } {
    if {[regexp $pattern $name]} {
      return $part
    }
  }
  return {}
}

proc unit_of {name clock} {
  set top [lindex [split $name .] 0]
  if {[regexp {^u_lane\[([0-9]+)\]$} $top -> lane]} {
    set unit "lane $lane"
  } else {
    set names {u_dist distributor u_asm assembler u_cdc cdc u_apb apb u_core_reset_sync "core reset"
      u_apb_reset_sync "APB reset" scan_lockup "scan lockup"}
    set unit [expr {[dict exists $names $top] ? [dict get $names $top] : $top}]
  }
  if {$clock eq "pclk" && $unit ne "apb"} {
    append unit " (pclk)"
  }
  return $unit
}

proc short_gate {name} {
  regsub {\.u_cell$} $name {}
}

proc clock_source {head} {
  switch -glob $head {
    "gated *" {
      return "gated by [string range $head 6 end]"
    }
    "free *" {
      return "free, [string range $head 5 end] tree"
    }
    apb {
      return "free, APB tap tree"
    }
  }
  return free
}

proc load_pins {pin} {
  set net [get_nets -quiet -of_objects $pin]
  if {[llength $net] == 0} {
    return {}
  }
  get_pins -quiet -of_objects $net -filter "direction == input"
}

set tree_part [dict create]
set tree_cells [dict create]
set registers [dict create]
set macro_clock_pins 0
foreach clock {clk pclk} {
  set port_net [get_nets -quiet [[[[ord::get_db_block] findBTerm $clock] getNet] getName]]
  if {[llength $port_net] != 1} {
    error "clock network: no net on the port $clock"
  }
  set pending [list [list [get_pins -of_objects $port_net -filter "direction == input"] {}]]
  while {[llength $pending] > 0} {
    set next {}
    foreach item $pending {
      lassign $item pins head
      foreach pin $pins {
        set cell [get_cells -of_objects $pin]
        set name [get_full_name $cell]
        set lib_cell [get_lib_cells -of_objects $cell]
        if {[get_property $cell is_memory]} {
          incr macro_clock_pins
          continue
        }
        set outputs [get_pins -quiet -of_objects $cell -filter "direction == output"]
        if {[get_property $pin is_register_clock]} {
          dict set registers $name [list $clock $head $pin]
          continue
        } elseif {[get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter]} {
          set part [flow_part $name]
          set cell_head $head
          switch $part {
            sram_driver {
              set cell_head sram
            }
            free_driver {
              regexp {^clock_(.+)_registers$} $name -> tap
              set cell_head "free $tap"
            }
            apb_tap {
              set cell_head apb
            }
            {} {
              set part [expr {$head eq {} ? "unlabelled" : "subtree $head"}]
            }
          }
          dict set tree_part $name $part
        } elseif {[get_property $pin is_clock] && [llength $outputs] > 0} {
          dict set tree_part $name gate
          set cell_head "gated [short_gate $name]"
        } else {
          error "clock network: $clock reaches [get_full_name $pin], which is no clock pin, buffer or clock gate"
        }
        dict set tree_cells $name $cell
        foreach output $outputs {
          lappend next [list [load_pins $output] $cell_head]
        }
      }
    }
    set pending $next
  }
}

# REPORT PARTS
# Each part lists its cells, and a register row stands for the clock-pin internal power of its registers
set part_names [dict create \
  trunk "entry run and trunk" \
  branch "branches" \
  tap "taps" \
  pad_branch "balance pads, branch" \
  pad_group "balance pads, group" \
  pad_sram "balance pads, SRAM" \
  gate "clock gates" \
  free_driver "free-register drivers" \
  sram_driver "SRAM clock drivers" \
  apb_tap "APB clock tap" \
  unlabelled "tree cells under no head"]
set parts [dict create]
dict for {name part} $tree_part {
  dict lappend parts $part $name
}
foreach part {trunk branch tap gate free_driver sram_driver apb_tap} {
  if {![dict exists $parts $part]} {
    error "clock network: no cell of part $part ([dict get $part_names $part]) on the clock ports"
  }
}
if {[lsearch -glob [dict keys $parts] "subtree gated *"] < 0 || [lsearch -glob [dict keys $parts] "subtree free *"] < 0} {
  error "clock network: the clock tree has no gated or no free-register subtree"
}

set register_rows [dict create]
set gate_registers [dict create]
dict for {name record} $registers {
  lassign $record clock head pin
  set kind [expr {[string match "gated *" $head] ? "gated" : "free"}]
  dict lappend register_rows "registers $kind, [unit_of $name $clock]" $name
  if {$kind eq "gated"} {
    dict lappend gate_registers [string range $head 6 end] $name
  }
}
foreach kind {gated free} {
  if {[lsearch -glob [dict keys $register_rows] "registers $kind, *"] < 0} {
    error "clock network: no $kind register"
  }
}
dict for {gate part} [dict filter $tree_part value gate] {
  if {![dict exists $gate_registers [short_gate $gate]]} {
    error "clock network: the gate $gate clocks no register"
  }
}

set ordered {}
foreach pattern {trunk branch tap pad_branch pad_group pad_sram gate "subtree gated *" free_driver "subtree free *"
    sram_driver "subtree sram" apb_tap "subtree apb" unlabelled} {
  foreach part [lsort [dict keys $parts]] {
    if {[string match $pattern $part] && $part ni $ordered} {
      lappend ordered $part
    }
  }
}
if {[llength $ordered] != [dict size $parts]} {
  error "clock network: parts without a row: [lmap part [dict keys $parts] {expr {$part in $ordered ? [continue] : $part}}]"
}

proc row_label {part} {
  global part_names
  if {[dict exists $part_names $part]} {
    return [dict get $part_names $part]
  }
  if {[regexp {^subtree gated (.+)$} $part -> gate]} {
    return "gated tree $gate"
  }
  if {[regexp {^subtree free (.+)$} $part -> tap]} {
    return "free-register tree $tap"
  }
  if {$part eq "subtree sram"} {
    return "SRAM driver trees"
  }
  if {$part eq "subtree apb"} {
    return "APB tap tree"
  }
  return $part
}

# INSTANCE POWER
proc add_figures {sum values} {
  lmap a $sum b $values {expr {$a + $b}}
}

# The report escapes brackets in names, which JSON does not allow, so they are unescaped before parsing
proc instance_power {label cells} {
  tee -quiet -variable text [list report_power -instances $cells -format json -digits 6]
  regsub -all {\\([][])} $text {\1} text
  if {[catch {json::json2dict $text} entries]} {
    error "$label: cannot parse the instance power report: $entries"
  }
  set figures [dict create]
  foreach entry $entries {
    foreach field {name internal switching leakage total} {
      if {![dict exists $entry $field]} {
        error "$label: an instance power line has no $field"
      }
    }
    foreach field {internal switching leakage total} {
      if {![string is double -strict [dict get $entry $field]]} {
        error "$label: $field power of [dict get $entry name] is [dict get $entry $field]"
      }
    }
    dict set figures [dict get $entry name] [list [dict get $entry internal] [dict get $entry switching] \
      [dict get $entry leakage] [dict get $entry total]]
  }
  foreach cell $cells {
    if {![dict exists $figures [get_full_name $cell]]} {
      error "$label: the instance power report has no line for [get_full_name $cell]"
    }
  }
  if {[dict size $figures] != [llength $cells]} {
    error "$label: [llength $cells] instances asked for, [dict size $figures] reported"
  }
  return $figures
}

proc design_power {label} {
  with_output_to_variable text {report_power -format json -digits 6}
  if {[catch {json::json2dict $text} groups]} {
    error "$label: cannot parse the design power report"
  }
  set sum [list 0.0 0.0 0.0 0.0]
  foreach group {Sequential Combinational Clock} {
    set values {}
    foreach field {internal switching leakage total} {
      if {![dict exists $groups $group $field] || ![string is double -strict [dict get $groups $group $field]]} {
        error "$label: the power report has no $field power for $group"
      }
      lappend values [dict get $groups $group $field]
    }
    set sum [add_figures $sum $values]
  }
  list $sum [dict get $groups Clock total]
}

# Internal power at the clock pin alone, with every other pin of each register held still at its own duty
set register_cells [lmap {name record} $registers {get_cells $name}]
set register_still_pins {}
foreach cell $register_cells {
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin is_clock] || [get_property $pin direction] ni {input output}} {
      continue
    }
    lappend register_still_pins $pin
  }
}

proc clock_pin_power {label} {
  global register_cells register_still_pins
  set moving [dict create]
  foreach pin $register_still_pins {
    lassign [get_property $pin activity] density duty origin
    if {$density > 0.0} {
      dict set moving $pin $duty
    }
  }
  dict for {pin duty} $moving {
    set_power_activity -pins $pin -density 0 -duty $duty
  }
  set figures [instance_power "$label clock pins" $register_cells]
  if {[dict size $moving] > 0} {
    unset_power_activity -pins [dict keys $moving]
  }
  return $figures
}

# WINDOWS
# Both dumps come from one run and hold the same signals, so the second window's activity replaces the
# first's on every pin
set tree_cell_list [dict values $tree_cells]
set all_cells [get_cells *]
set macro_count [llength [lsearch -all -exact [lmap cell $all_cells {get_property $cell is_memory}] 1]]
set results [dict create]
set idle_registers {}
foreach window {load idle} {
  set vcd [dict get $window_vcds $window]
  read_vcd -scope $vcd_scope $vcd
  with_output_to_variable annotation {report_activity_annotation}
  if {![regexp -line {^unannotated\s+(\d+)$} $annotation -> unannotated]} {
    error "$window: cannot read the activity annotation of $vcd"
  }
  set annotated 0
  regexp -line {^vcd\s+(\d+)$} $annotation -> annotated
  if {$annotated < $annotation_minimum * ($annotated + $unannotated)} {
    error [format "%s: %d pins take an activity from %s and %d do not, below %.0f%%" $window $annotated $vcd \
      $unannotated [expr {100 * $annotation_minimum}]]
  }

  lassign [design_power $window] design clock_group
  if {[lindex $design 3] <= 0.0} {
    error "$window: no standard-cell power"
  }
  set tree_power [instance_power "$window tree" $tree_cell_list]
  set register_power [instance_power "$window registers" $register_cells]
  set clock_power [clock_pin_power $window]

  set rows [dict create]
  set classified [list 0.0 0.0 0.0 0.0]
  foreach part $ordered {
    set sum [list 0.0 0.0 0.0 0.0]
    foreach name [dict get $parts $part] {
      set sum [add_figures $sum [dict get $tree_power $name]]
    }
    dict set rows [row_label $part] [list [llength [dict get $parts $part]] $sum]
    set classified [add_figures $classified $sum]
  }
  set tree_total [lindex $classified 3]
  set register_rest [list 0.0 0.0 0.0 0.0]
  foreach row [lsort [dict keys $register_rows]] {
    set internal 0.0
    foreach name [dict get $register_rows $row] {
      set pin_internal [lindex [dict get $clock_power $name] 0]
      set internal [expr {$internal + $pin_internal}]
      lassign [dict get $register_power $name] cell_internal switching leakage total
      set register_rest [add_figures $register_rest \
        [list [expr {$cell_internal - $pin_internal}] $switching $leakage [expr {$total - $pin_internal}]]]
    }
    set sum [list $internal 0.0 0.0 $internal]
    dict set rows "$row, clock pins" [list [llength [dict get $register_rows $row]] $sum]
    set classified [add_figures $classified $sum]
  }
  dict set rows "registers, data pins, outputs and leakage" [list [dict size $registers] $register_rest]
  set classified [add_figures $classified $register_rest]
  set other [lmap a $design b $classified {expr {$a - $b}}]
  if {[lindex $other 3] < -1e-4 * [lindex $design 3]} {
    error [format "%s: the parts add up to %.4f mW, above the standard-cell total %.4f mW" $window \
      [expr {1e3 * [lindex $classified 3]}] [expr {1e3 * [lindex $design 3]}]]
  }
  set other_count [expr {[llength $all_cells] - $macro_count - [dict size $tree_cells] - [dict size $registers]}]
  dict set rows "other standard cells" [list $other_count $other]
  dict set results $window [dict create rows $rows design $design clock_group $clock_group tree $tree_total]

  # Registers that take clock edges in the idle window, and for the free ones whether D moves
  if {$window eq "idle"} {
    dict for {name record} $registers {
      lassign $record clock head pin
      lassign [get_property $pin activity] density
      if {$density <= 0.0} {
        continue
      }
      set data [get_pins -quiet -of_objects [get_cells $name] -filter "lib_pin_name == D"]
      set output [get_pins -quiet -of_objects [get_cells $name] -filter "direction == output"]
      if {[llength $data] != 1 || [llength $output] == 0} {
        error "idle: $name has no single D pin or no output"
      }
      lassign [get_property $data activity] data_density data_duty data_origin
      set output_density 0.0
      foreach pin $output {
        set output_density [expr {max($output_density, [lindex [get_property $pin activity] 0])}]
      }
      lappend idle_registers [list $name $clock $head $data_density $data_origin $output_density]
    }
  }
}

# REPORT
set report [open $report_file.new w]
puts $report "CLOCK POWER ($corner, standard cells, macros left out)"
puts $report "  layout $power_def"
puts $report "  parasitics $power_spef"
foreach window {load idle} {
  puts $report [format "  %-4s window %.1f to %.1f ns, activity from %s" $window [dict get $windows $window start] \
    [dict get $windows $window end] [dict get $window_vcds $window]]
}
puts $report [format "  clock network: %d tree cells, %d clock gates, %d registers, %d SRAM clock pins" \
  [expr {[dict size $tree_cells] - [llength [dict get $parts gate]]}] [llength [dict get $parts gate]] \
  [dict size $registers] $macro_clock_pins]

set idle_total [lindex [dict get $results idle design] 3]
foreach window {load idle} {
  set result [dict get $results $window]
  set total [lindex [dict get $result design] 3]
  puts $report ""
  puts $report "[string toupper $window] WINDOW"
  puts $report [format "  %-52s %6s %10s %10s %10s %10s %7s" part cells internal switching leakage "total mW" share]
  dict for {label row} [dict get $result rows] {
    lassign $row count figures
    # A residue below the printed resolution would print as -0.0000
    lassign [lmap value $figures {expr {abs($value) < 5e-8 ? 0.0 : $value}}] internal switching leakage part_total
    puts $report [format "  %-52s %6d %10.4f %10.4f %10.4f %10.4f %6.1f%%" $label $count [expr {1e3 * $internal}] \
      [expr {1e3 * $switching}] [expr {1e3 * $leakage}] [expr {1e3 * $part_total}] [expr {100.0 * $part_total / $total}]]
  }
  lassign [dict get $result design] internal switching leakage
  puts $report [format "  %-52s %6s %10.4f %10.4f %10.4f %10.4f %6.1f%%" "standard cells" "" [expr {1e3 * $internal}] \
    [expr {1e3 * $switching}] [expr {1e3 * $leakage}] [expr {1e3 * $total}] 100.0]
  puts $report [format "  tree cells and gates %.4f mW, clock group of the power report %.4f mW" \
    [expr {1e3 * [dict get $result tree]}] [expr {1e3 * [dict get $result clock_group]}]]
}
puts $report ""
puts $report [format "  idle standard-cell power %.3f mW is %.1f%% of full load %.3f mW" [expr {1e3 * $idle_total}] \
  [expr {100.0 * $idle_total / [lindex [dict get $results load design] 3]}] \
  [expr {1e3 * [lindex [dict get $results load design] 3]}]]

# Counts by unit, then by register name without its bit index
puts $report ""
puts $report "REGISTERS CLOCKED IN THE IDLE WINDOW"
puts $report [format "  %-18s %-50s %9s %9s %9s %9s" unit clock registers "D moves" "D still" "Q moves"]
set by_unit [dict create]
set by_name [dict create]
foreach record $idle_registers {
  lassign $record name clock head data_density data_origin output_density
  set source [clock_source $head]
  set key [list [unit_of $name $clock] $source]
  set moves [expr {$data_density > 0.0}]
  set still [expr {$data_density == 0.0 && $data_origin eq "vcd"}]
  set counts [expr {[dict exists $by_unit $key] ? [dict get $by_unit $key] : {0 0 0 0}}]
  dict set by_unit $key [lmap a $counts b [list 1 $moves $still [expr {$output_density > 0.0}]] {expr {$a + $b}}]
  regsub {(\[[0-9]+\])+$} [regsub {\$.*$} $name {}] {} base
  set counts [expr {[dict exists $by_name [list $base $source]] ? [dict get $by_name [list $base $source]] : {0 0 0 0}}]
  dict set by_name [list $base $source] [lmap a $counts b [list 1 $moves $still [expr {$output_density > 0.0}]] \
    {expr {$a + $b}}]
}
set sums {0 0 0 0}
foreach key [lsort -index 0 [dict keys $by_unit]] {
  lassign [dict get $by_unit $key] count moves still output
  puts $report [format "  %-18s %-50s %9d %9d %9d %9d" {*}$key $count $moves $still $output]
  set sums [lmap a $sums b [dict get $by_unit $key] {expr {$a + $b}}]
}
puts $report [format "  %-18s %-50s %9d %9d %9d %9d" all "" {*}$sums]
puts $report "  A D pin that the dump does not annotate counts in neither D column."
puts $report ""
puts $report [format "  %-50s %-24s %9s %9s %9s %9s" register clock registers "D moves" "D still" "Q moves"]
foreach key [lsort -index 0 [dict keys $by_name]] {
  lassign $key base source
  lassign [dict get $by_name $key] count moves still output
  puts $report [format "  %-50s %-24s %9d %9d %9d %9d" $base $source $count $moves $still $output]
}
close $report
file rename -force $report_file.new $report_file
puts "clock power report written to $report_file"
