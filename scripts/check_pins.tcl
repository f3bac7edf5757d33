lassign $argv def_file lef_file order_file
set design $::env(VIEW_DESIGN)
set tolerance 0.005  ;# um, half the last digit of the pin-order file
set misses 0

proc miss {message} {
  global misses
  puts "FAIL $message"
  incr misses
}

proc read_text {path} {
  if {![file readable $path] || [file size $path] == 0} {
    error "cannot read $path"
  }
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}

proc near {a b} {
  global tolerance
  expr {abs($a - $b) <= $tolerance}
}

proc same_box {a b} {
  foreach u $a v $b {
    if {![near $u $v]} {
      return 0
    }
  }
  return 1
}

proc box_text {box} {
  format "(%.3f %.3f) (%.3f %.3f)" {*}$box
}

# A shape relative to a pin's origin, turned by the pin's orientation
proc place_box {box x y orientation} {
  lassign $box x0 y0 x1 y1
  set corners {}
  foreach {u v} [list $x0 $y0 $x1 $y1] {
    switch $orientation {
      N  { lappend corners $u $v }
      S  { lappend corners [expr {-$u}] [expr {-$v}] }
      W  { lappend corners [expr {-$v}] $u }
      E  { lappend corners $v [expr {-$u}] }
      FN { lappend corners [expr {-$u}] $v }
      FS { lappend corners $u [expr {-$v}] }
      FW { lappend corners $v $u }
      FE { lappend corners [expr {-$v}] [expr {-$u}] }
      default { error "unknown orientation $orientation" }
    }
  }
  lassign $corners a b c d
  list [expr {min($a, $c) + $x}] [expr {min($b, $d) + $y}] [expr {max($a, $c) + $x}] [expr {max($b, $d) + $y}]
}

# LAYOUT
# Pins of the DEF: {name {direction use shapes}}, each shape {layer x0 y0 x1 y1} in um from the die origin
set def_text [read_text $def_file]
if {![regexp {UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;} $def_text -> def_units]} {
  error "$def_file has no UNITS DISTANCE MICRONS"
}
if {![regexp {DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;} $def_text -> dx0 dy0 dx1 dy1]} {
  error "$def_file has no rectangular DIEAREA"
}
set die [lmap value [list $dx0 $dy0 $dx1 $dy1] {expr {double($value) / $def_units}}]
set start [string first "\nPINS " $def_text]
set end [string first "\nEND PINS" $def_text $start]
if {$start < 0 || $end < 0 || ![regexp {^\s*PINS\s+(\d+)\s*;(.*)$} [string range $def_text $start [expr {$end - 1}]] -> pin_count pin_section]} {
  error "$def_file has no PINS section"
}
unset def_text

set layout [dict create]
foreach statement [split $pin_section ";"] {
  set words [regexp -all -inline {\S+} $statement]
  if {[llength $words] == 0} {
    continue
  }
  if {[lindex $words 0] ne "-"} {
    error "$def_file: cannot read the pin statement '[string range [string trim $statement] 0 60]'"
  }
  set name [lindex $words 1]
  if {![dict exists $layout $name]} {
    dict set layout $name [dict create direction "" use SIGNAL shapes {} pending {}]
  }
  set index 2
  while {$index < [llength $words]} {
    set word [lindex $words $index]
    if {$word ne "+"} {
      error "$def_file: pin $name, cannot read '$word'"
    }
    set key [lindex $words [incr index]]
    switch $key {
      NET { incr index 2 }
      SPECIAL { incr index }
      DIRECTION {
        dict set layout $name direction [lindex $words [incr index]]
        incr index
      }
      USE {
        dict set layout $name use [lindex $words [incr index]]
        incr index
      }
      PORT {
        dict set layout $name pending {}
        incr index
      }
      LAYER {
        set layer [lindex $words [incr index]]
        incr index
        while {[lindex $words $index] in {MASK SPACING DESIGNRULEWIDTH}} {
          incr index 2
        }
        lassign [lrange $words $index [expr {$index + 7}]] open1 x0 y0 close1 open2 x1 y1 close2
        if {"$open1$close1$open2$close2" ne "()()"} {
          error "$def_file: pin $name, cannot read the shape on $layer"
        }
        dict with layout $name {
          lappend pending [list $layer $x0 $y0 $x1 $y1]
        }
        incr index 8
      }
      FIXED - PLACED - COVER {
        lassign [lrange $words [expr {$index + 1}] [expr {$index + 5}]] open x y close orientation
        if {"$open$close" ne "()"} {
          error "$def_file: pin $name, cannot read its placement"
        }
        dict with layout $name {
          foreach shape $pending {
            set box [place_box [lrange $shape 1 4] $x $y $orientation]
            lappend shapes [list [lindex $shape 0] {*}[lmap value $box {expr {double($value) / $def_units}}]]
          }
          set pending {}
        }
        incr index 6
      }
      default {
        error "$def_file: pin $name, cannot read '+ $key'"
      }
    }
  }
}
dict for {name pin} $layout {
  if {[llength [dict get $pin pending]] > 0} {
    error "$def_file: pin $name has shapes without a placement"
  }
}
if {[dict size $layout] != $pin_count} {
  error "$def_file: PINS gives $pin_count pins and holds [dict size $layout]"
}

proc supply {pin} {
  expr {[dict get $pin use] in {POWER GROUND}}
}

# Edge, position along it, and centre of a signal pin's single shape
proc edge_of {name shape} {
  global die
  lassign $shape layer x0 y0 x1 y1
  lassign $die die_x0 die_y0 die_x1 die_y1
  set sides {}
  if {[near $x0 $die_x0]} { lappend sides west }
  if {[near $x1 $die_x1]} { lappend sides east }
  if {[near $y0 $die_y0]} { lappend sides south }
  if {[near $y1 $die_y1]} { lappend sides north }
  if {[llength $sides] != 1} {
    return {}
  }
  set edge [lindex $sides 0]
  set x [expr {($x0 + $x1) / 2.0}]
  set y [expr {($y0 + $y1) / 2.0}]
  list $edge [expr {$edge in {west east} ? $y : $x}] $x $y
}

set signals [dict create]
dict for {name pin} $layout {
  if {[supply $pin]} {
    continue
  }
  set shapes [dict get $pin shapes]
  if {[llength $shapes] != 1} {
    miss "pin $name has [llength $shapes] shapes in the layout, where a signal pin has one"
    continue
  }
  set place [edge_of $name [lindex $shapes 0]]
  if {$place eq ""} {
    miss "pin $name lies on no single edge of the die in the layout"
    continue
  }
  dict set signals $name [concat $place [list [lindex $shapes 0 0] [string tolower [dict get $pin direction]]]]
}
set layout_order [dict create]
dict for {name place} $signals {
  dict lappend layout_order [lindex $place 0] [list $name [lindex $place 1]]
}
dict for {edge pins} $layout_order {
  dict set layout_order $edge [lmap pin [lsort -real -index 1 $pins] {lindex $pin 0}]
}
puts "  $def_file: [dict size $signals] signal pins, [expr {[dict size $layout] - [dict size $signals]}] supply pins"

# ABSTRACT
set lef_pins [dict create]
set pin ""
set in_port 0
set lef_size {}
set lef_origin {0 0}
set lef_macro ""
set line_number 0
foreach line [split [read_text $lef_file] "\n"] {
  incr line_number
  set words [regexp -all -inline {[^\s;]+} $line]
  set first [lindex $words 0]
  if {$first eq "" || [string index $first 0] eq "#"} {
    continue
  }
  if {$pin eq ""} {
    switch $first {
      MACRO { set lef_macro [lindex $words 1] }
      SIZE { set lef_size [list [lindex $words 1] [lindex $words 3]] }
      ORIGIN { set lef_origin [lrange $words 1 2] }
      PIN {
        set pin [lindex $words 1]
        dict set lef_pins $pin [dict create direction "" use SIGNAL shapes {}]
      }
    }
    continue
  }
  if {$in_port} {
    switch $first {
      LAYER { set layer [lindex $words 1] }
      RECT {
        set values [lrange $words 1 end]
        if {[lindex $values 0] eq "MASK"} {
          set values [lrange $values 2 end]
        }
        if {[llength $values] != 4} {
          error "$lef_file line $line_number: cannot read '$line'"
        }
        lassign $lef_origin origin_x origin_y
        lassign $values x0 y0 x1 y1
        dict with lef_pins $pin {
          lappend shapes [list $layer [expr {$x0 + $origin_x}] [expr {$y0 + $origin_y}] \
            [expr {$x1 + $origin_x}] [expr {$y1 + $origin_y}]]
        }
      }
      END { set in_port 0 }
      default { error "$lef_file line $line_number: cannot read '$line' in a port of $pin" }
    }
    continue
  }
  switch -glob $first {
    DIRECTION { dict set lef_pins $pin direction [lindex $words 1] }
    USE { dict set lef_pins $pin use [lindex $words 1] }
    PORT { set in_port 1 }
    SHAPE - ANTENNA* {}
    END {
      if {[lindex $words 1] ne $pin} {
        error "$lef_file line $line_number: '$line' ends no pin $pin"
      }
      set pin ""
    }
    default { error "$lef_file line $line_number: cannot read '$line' in pin $pin" }
  }
}
if {$lef_macro ne $design} {
  miss "the LEF holds macro '$lef_macro', not $design"
}
lassign $die die_x0 die_y0 die_x1 die_y1
if {[llength $lef_size] != 2 || ![near [lindex $lef_size 0] [expr {$die_x1 - $die_x0}]] ||
    ![near [lindex $lef_size 1] [expr {$die_y1 - $die_y0}]]} {
  miss "the LEF's size '$lef_size' is not the die's [expr {$die_x1 - $die_x0}] x [expr {$die_y1 - $die_y0}] um"
}

# LEF AGAINST THE LAYOUT
# LEF shapes count from the block's corner, which is the die's lower left corner
dict for {name pin} $layout {
  if {![dict exists $lef_pins $name]} {
    miss "LEF has no pin $name"
    continue
  }
  set lef_pin [dict get $lef_pins $name]
  foreach key {direction use} {
    if {[dict get $lef_pin $key] ne [dict get $pin $key]} {
      miss "LEF pin $name has $key [dict get $lef_pin $key], the layout [dict get $pin $key]"
    }
  }
  set layout_shapes [lsort [lmap shape [dict get $pin shapes] {
    list [lindex $shape 0] {*}[lmap value [lrange $shape 1 4] offset [list $die_x0 $die_y0 $die_x0 $die_y0] \
      {expr {$value - $offset}}]
  }]]
  set lef_shapes [lsort [dict get $lef_pin shapes]]
  if {[llength $lef_shapes] != [llength $layout_shapes]} {
    miss "LEF pin $name has [llength $lef_shapes] shapes, the layout [llength $layout_shapes]"
    continue
  }
  foreach lef_shape $lef_shapes layout_shape $layout_shapes {
    if {[lindex $lef_shape 0] ne [lindex $layout_shape 0]} {
      miss "LEF pin $name is on [lindex $lef_shape 0], the layout has it on [lindex $layout_shape 0]"
    } elseif {![same_box [lrange $lef_shape 1 4] [lrange $layout_shape 1 4]]} {
      miss "LEF pin $name is at [box_text [lrange $lef_shape 1 4]], the layout has it at [box_text [lrange $layout_shape 1 4]]"
    }
  }
}
dict for {name pin} $lef_pins {
  if {![dict exists $layout $name]} {
    miss "LEF pin $name is not in the layout"
  }
}
dict for {name pin} $layout {
  if {[supply $pin]} {
    set layers [lsort -unique [lmap shape [dict get $pin shapes] {lindex $shape 0}]]
    puts "  supply $name: [llength [dict get $pin shapes]] shapes on $layers"
  }
}

# PIN ORDER AGAINST THE LAYOUT
set order_lines [split [string trimright [read_text $order_file] "\n"] "\n"]
if {![regexp {^# .*written by \S+} [lindex $order_lines 0]]} {
  miss "the pin-order file does not name its generator on its first line"
}
set listed [dict create]
set file_order [dict create]
set misnumbered [dict create]  ;# edges whose first wrong index is reported
set line_number 0
foreach line $order_lines {
  incr line_number
  if {[string index $line 0] eq "#" || [regexp {^edge\s+index\s} $line]} {
    continue
  }
  set words [regexp -all -inline {\S+} $line]
  if {[llength $words] != 7 || ![string is integer [lindex $words 1]] ||
      ![string is double [lindex $words 5]] || ![string is double [lindex $words 6]]} {
    miss "pin-order line $line_number cannot be read: '$line'"
    continue
  }
  lassign $words edge index name direction layer x y
  if {[dict exists $listed $name]} {
    miss "pin-order file lists $name twice"
    continue
  }
  dict set listed $name 1
  dict lappend file_order $edge $name
  set row [llength [dict get $file_order $edge]]
  if {$index != $row && ![dict exists $misnumbered $edge]} {
    miss "pin-order line $line_number gives $name index $index on the $edge edge, where it is row $row"
    dict set misnumbered $edge 1
  }
  if {![dict exists $signals $name]} {
    miss "pin-order file lists $name, which is no signal pin of the layout"
    continue
  }
  lassign [dict get $signals $name] layout_edge position layout_x layout_y layout_layer layout_direction
  if {$edge ne $layout_edge} {
    miss "pin-order file puts $name on the $edge edge, the layout on the $layout_edge edge"
  }
  if {$layer ne $layout_layer} {
    miss "pin-order file puts $name on $layer, the layout on $layout_layer"
  }
  if {$direction ne $layout_direction} {
    miss "pin-order file gives $name as $direction, the layout as $layout_direction"
  }
  if {![near $x $layout_x] || ![near $y $layout_y]} {
    miss [format "pin-order file puts %s at (%.3f %.3f), the layout at (%.3f %.3f)" $name $x $y $layout_x $layout_y]
  }
}
dict for {name place} $signals {
  if {![dict exists $listed $name]} {
    miss "pin-order file has no row for $name ([lindex $place 0] edge)"
  }
}

# Pins present in both are compared place by place along each edge, so a swap names both pins
dict for {edge names} $layout_order {
  set rows [expr {[dict exists $file_order $edge] ? [dict get $file_order $edge] : {}}]
  set rows [lmap name $rows {expr {[dict exists $signals $name] ? $name : [continue]}}]
  set names [lmap name $names {expr {[dict exists $listed $name] ? $name : [continue]}}]
  foreach row $rows name $names {
    if {$row ne $name} {
      miss "pin order on the $edge edge: the file has $row where the layout has $name"
    }
  }
  puts "  $edge edge: [llength [dict get $layout_order $edge]] pins"
}

if {$misses > 0} {
  puts "FAIL pins: $misses faults"
  exit 1
}
puts "PASS pins: [dict size $signals] signal pins and [expr {[dict size $layout] - [dict size $signals]}] supply pins agree between $def_file, the LEF and the pin-order file"
