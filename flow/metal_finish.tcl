source [file join [file dirname [info script]] settings.tcl]
source $::env(METAL_CHANGE)

set report_dir $layout_dir/reports

read_libraries
read_db $layout_dir/metal_edit.odb
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]

set file [open $layout_dir/metal_nets.txt]
set changed [split [string trim [read $file]] "\n"]
close $file

# Entries of the NETS section by net name, each from its "- name" line to the next
proc net_entries {path} {
  set file [open $path]
  set lines [split [read $file] "\n"]
  close $file
  set entries [dict create]
  set inside 0
  set name {}
  foreach line $lines {
    if {[regexp {^NETS [0-9]+ ;} $line]} {
      set inside 1
    } elseif {$line eq "END NETS"} {
      set inside 0
    } elseif {$inside && [regexp {^    - (\S+) } $line -> name]} {
      dict set entries $name [list $line]
    } elseif {$inside} {
      dict lappend entries $name $line
    }
  }
  return $entries
}

# One routing statement of the router's DEF: a layer, then points, vias and patches
proc encode_path {encoder statement} {
  global tech
  set tokens [string map {( " ( " ) " ) "} $statement]
  set layer [$tech findLayer [lindex $tokens 0]]
  if {$layer eq "NULL"} {
    error "metal: unknown layer in '$statement'"
  }
  $encoder newPath $layer ROUTED
  set x {}
  set y {}
  set index 1
  while {$index < [llength $tokens]} {
    set token [lindex $tokens $index]
    if {$token eq "("} {
      set close [lsearch -start $index $tokens )]
      set values [lrange $tokens [expr {$index + 1}] [expr {$close - 1}]]
      if {[lindex $values 0] ne "*"} {
        set x [lindex $values 0]
      }
      if {[lindex $values 1] ne "*"} {
        set y [lindex $values 1]
      }
      if {[llength $values] == 3} {
        $encoder addPoint $x $y [lindex $values 2]
      } else {
        $encoder addPoint $x $y
      }
      set index [expr {$close + 1}]
    } elseif {$token eq "RECT"} {
      lassign [lrange $tokens [expr {$index + 2}] [expr {$index + 5}]] x0 y0 x1 y1
      $encoder addRect $x0 $y0 $x1 $y1
      set index [expr {$index + 7}]
    } else {
      set via [$tech findVia $token]
      if {$via eq "NULL"} {
        error "metal: '$token' in '$statement' is no via of the kit"
      }
      $encoder addTechVia $via
      incr index
    }
  }
}

# WIRES OF THE CHANGED NETS
# Each routed net's statements from the scratch copy are encoded on the edited database
set routed [net_entries $layout_dir/metal_route.def]
set encoder [odb::dbWireEncoder]
foreach name $changed {
  if {![dict exists $routed $name]} {
    error "metal: the routed copy has no net $name"
  }
  set text [join [dict get $routed $name] " "]
  if {![regexp {\+ ROUTED (.*) ;$} [string trim $text] -> routing]} {
    continue
  }
  set net [$block findNet $name]
  $encoder begin [odb::dbWire_create $net]
  foreach statement [split [regsub -all {\s+NEW\s+} $routing "\n"] "\n"] {
    encode_path $encoder $statement
  }
  $encoder end
}

write_def $layout_dir/6_final.def

# The written entries must read as the router wrote them
set written [net_entries $layout_dir/6_final.def]
foreach name $changed {
  if {[dict get $written $name] ne [dict get $routed $name]} {
    error "metal: net $name does not read back as routed"
  }
}

# LAYERS OF THE CHANGED NETS
set shapes [odb::dbWireShapeItr]
set shape [odb::dbShape]
set undeclared 0
set report [open $report_dir/metal_nets.rpt w]
puts $report [format "%-40s %5s %10s  %s" net pins "wire (um)" layers]
foreach name $changed {
  set net [$block findNet $name]
  set layers {}
  set length 0
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set length [$wire getLength]
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {[$shape isVia]} {
        foreach box [[$shape getTechVia] getBoxes] {
          lappend layers [[$box getTechLayer] getName]
        }
      } else {
        lappend layers [[$shape getTechLayer] getName]
      }
    }
  }
  set layers [lsort -unique $layers]
  foreach layer $layers {
    if {$layer ni $metal_layers} {
      puts "metal: net $name has wire on $layer, which the revision does not declare"
      incr undeclared
    }
  }
  set line [format "%-40s %5d %10.2f  %s" $name [llength [$net getITerms]] [expr {double($length) / $dbu}] \
    [join $layers " "]]
  puts $report [string trimright $line]
}
close $report
if {$undeclared > 0} {
  error "metal: $undeclared wires of changed nets lie on undeclared layers"
}

# LONG NEW NETS
# A new net over 200 um must be driven by a group's buf_4, since a spare gate's weak output on a long wire is
# slow and an antenna risk
set file [open $layout_dir/metal_new_nets.txt]
set new_nets [split [string trim [read $file]] "\n"]
close $file
set long_net_limit [expr {[info exists ::env(METAL_LONG_NET_UM)] ? $::env(METAL_LONG_NET_UM) : 200.0}]
set long_nets 0
foreach name $new_nets {
  set net [$block findNet $name]
  set length [expr {[$net getWire] eq "NULL" ? 0.0 : double([[$net getWire] getLength]) / $dbu}]
  if {$length <= $long_net_limit} {
    continue
  }
  set driver {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [[[$iterm getInst] getMaster] getName]
    }
  }
  if {$driver ne "sg13g2_buf_4"} {
    puts "metal: new net $name is [format %.1f $length] um long and driven by $driver, not a buf_4"
    incr long_nets
  }
}
if {$long_nets > 0} {
  error "metal: $long_nets new nets over $long_net_limit um are not driven by a buf_4"
}

# ANTENNA RATIOS OF THE CHANGED NETS
# Each net's worst cumulative area ratio against its limit, from the antenna check's detailed report
file mkdir $report_dir/antenna
set ratio_report [open $report_dir/metal_antenna_ratios.rpt w]
puts $ratio_report [format "%-40s %10s %10s  %s" net ratio limit layer]
foreach name $changed {
  set net_report $report_dir/antenna/[regsub -all {[^A-Za-z0-9_]} $name _].rpt
  check_antennas -verbose -net $name -report_file $net_report
  set file [open $net_report]
  set worst {0.0 1.0 none}
  set layer none
  set ratio {}
  foreach line [split [read $file] "\n"] {
    if {[regexp {Layer: (\S+)} $line -> layer]} {
      continue
    }
    if {[regexp {Cumulative area ratio:\s+([0-9.]+)} $line -> ratio]} {
      continue
    }
    if {$ratio ne {} && [regexp {Required ratio:\s+([0-9.]+) \(Cumulative area\)} $line -> limit] && $limit > 0} {
      if {$ratio / $limit > [lindex $worst 0] / [lindex $worst 1]} {
        set worst [list $ratio $limit $layer]
      }
    }
    set ratio {}
  }
  close $file
  if {[lindex $worst 2] eq "none"} {
    puts $ratio_report [format "%-40s %10s %10s  %s" $name - - "no wire"]
  } else {
    puts $ratio_report [format "%-40s %10.2f %10.2f  %s" $name {*}$worst]
  }
}
close $ratio_report

# FINAL CHECKS
check_placement
set antenna_count [check_antennas -report_file $report_dir/metal_antenna.rpt]
drt::check_drc -output_file $report_dir/metal_drc.rpt
set violation_count 0
if {[file exists $report_dir/metal_drc.rpt]} {
  set file [open $report_dir/metal_drc.rpt]
  set violation_count [regexp -all -line {^violation type} [read $file]]
  close $file
}

# CHECKPOINT
write_db $layout_dir/6_final.odb
write_verilog $layout_dir/6_final.v

puts "METAL SUMMARY"
foreach report {metal_nets.rpt metal_antenna_ratios.rpt} {
  set file [open $report_dir/$report]
  puts [string trimright [read $file]]
  close $file
}
set declared [join $metal_layers {, }]
puts "  [llength $changed] nets routed on $metal_route_bottom to $metal_route_top, declared layers $declared"
puts "  router violations $violation_count, antenna violations $antenna_count"
