source [file join [file dirname [info script]] settings.tcl]
source $::env(METAL_CHANGE)

set base_dir $::env(BASE_LAYOUT_DIR)
set report_dir $layout_dir/reports
file mkdir $report_dir

read_libraries
read_db $base_dir/6_final.odb
set block [ord::get_db_block]

proc find_pin {inst_name pin_name} {
  set inst [$::block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "metal: no instance $inst_name"
  }
  set iterm [$inst findITerm $pin_name]
  if {$iterm eq "NULL"} {
    error "metal: $inst_name has no pin $pin_name"
  }
  return $iterm
}

proc wire_layers {net} {
  set layers {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $layers
  }
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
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
  lsort -unique $layers
}

# TARGETS
# Every target is taken from the base's connections before any pin moves
set moves {}
set changed [dict create]
set made [dict create]
set count_before [llength [$block getInsts]]
foreach {inst_name pin_name target} $metal_moves {
  set iterm [find_pin $inst_name $pin_name]
  lassign $target kind name pin
  switch $kind {
    pin {
      set net [[find_pin $name $pin] getNet]
      if {$net eq "NULL"} {
        error "metal: $name/$pin is on no net"
      }
    }
    net {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        error "metal: the base has no net $name"
      }
    }
    new {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $net setSigType SIGNAL
        dict set made $name 1
      } elseif {![dict exists $made $name]} {
        error "metal: net $name is new to the revision, but the base has it"
      }
    }
    default {
      error "metal: target $target is neither a pin, a net nor a new net"
    }
  }
  lappend moves $iterm $net
  dict set changed [$net getName] $net
  if {[$iterm getNet] ne "NULL"} {
    dict set changed [[$iterm getNet] getName] [$iterm getNet]
  }
}

# Only signal wires that lie on the declared layers may be taken out
dict for {name net} $changed {
  if {[$net getSigType] ne "SIGNAL" || [$net isSpecial]} {
    error "metal: net $name is of type [$net getSigType], not an ordinary signal net"
  }
  foreach layer [wire_layers $net] {
    if {$layer ni $metal_layers} {
      error "metal: net $name has wire on $layer, which the revision does not declare"
    }
  }
}

# MOVES
# Spares and their tie nets are dont_touch, so the hold is lifted for the edit and set again after it
set protected {}
foreach object [concat [lmap {iterm net} $moves {$iterm getInst}] [dict values $changed]] {
  if {[$object isDoNotTouch]} {
    lappend protected $object
    $object setDoNotTouch 0
  }
}
foreach {iterm net} $moves {
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}
foreach object [lsort -unique $protected] {
  $object setDoNotTouch 1
}

# Each changed net keeps one driver
dict for {name net} $changed {
  set drivers 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      incr drivers
    }
  }
  incr drivers [llength [$net getBTerms]]
  if {$drivers != 1} {
    error "metal: net $name has $drivers drivers after the moves"
  }
}
if {[llength [$block getInsts]] != $count_before} {
  error "metal: the moves changed the instance count"
}

# WIRES OF THE CHANGED NETS
dict for {name net} $changed {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

# The router works on a scratch copy from the DEF, and the finishing step takes up the database
set file [open $layout_dir/metal_nets.txt w]
puts $file [join [lsort [dict keys $changed]] "\n"]
close $file
set file [open $layout_dir/metal_new_nets.txt w]
puts $file [join [lsort [dict keys $made]] "\n"]
close $file
write_db $layout_dir/metal_edit.odb
write_def $layout_dir/metal_edit.def

puts "METAL EDIT"
foreach {iterm net} $moves {
  puts "  [[$iterm getInst] getName]/[[$iterm getMTerm] getName] to [$net getName]"
}
dict for {name net} $changed {
  set pins [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}]
  puts "  net $name: [join $pins {, }]"
}
