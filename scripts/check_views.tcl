set views_dir $::env(VIEWS_DIR)
set design $::env(VIEW_DESIGN)
set netlist $::env(VIEW_NETLIST)
set view_files $::env(VIEW_FILES)
set misses 0

proc miss {message} {
  global misses
  puts "FAIL $message"
  incr misses
}

proc read_text {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}

# FILES
foreach name $view_files {
  set path [file join $views_dir $name]
  if {![file readable $path]} {
    miss "$name is missing"
  } elseif {[file size $path] == 0} {
    miss "$name is empty"
  } else {
    puts [format "  %-40s %12d bytes" $name [file size $path]]
  }
}

# PORTS OF THE NETLIST
if {![file readable $netlist]} {
  error "cannot read $netlist"
}
set module_text [read_text $netlist]
if {![regexp "module $design \\((.*?)\\);(.*?)\\n *wire " $module_text -> port_list declarations]} {
  error "cannot find the ports of $design in $netlist"
}
set ports {}
foreach {line direction msb lsb name} [regexp -all -inline -line \
    {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+);$} $declarations] {
  if {$msb eq ""} {
    lappend ports $name
  } else {
    for {set bit [expr {min($msb, $lsb)}]} {$bit <= max($msb, $lsb)} {incr bit} {
      lappend ports "$name\[$bit\]"
    }
  }
}
set port_names [regexp -all -inline {[^\s,]+} $port_list]
set declared [lsort -unique [lmap port $ports {regsub {\[\d+\]$} $port {}}]]
if {[llength $ports] == 0 || $declared ne [lsort -unique $port_names]} {
  error "the port declarations of $design in $netlist do not match its port list"
}
puts "  $netlist has [llength $ports] port bits"

# ABSTRACT PINS
set lef [file join $views_dir $design.lef]
if {[file readable $lef] && [file size $lef] > 0} {
  set lef_text [read_text $lef]
  if {![regexp -line "^MACRO $design\$" $lef_text]} {
    miss "$design.lef has no macro $design"
  }
  set pins [dict create]
  foreach {line pin} [regexp -all -inline -line {^\s*PIN\s+(\S+)\s*$} $lef_text] {
    dict set pins $pin 1
  }
  foreach port $ports {
    if {![dict exists $pins $port]} {
      miss "$design.lef has no pin $port"
    }
  }
  puts "  $design.lef has [dict size $pins] pins"
}

# TIMING MODEL PINS
foreach name $view_files {
  set path [file join $views_dir $name]
  if {[file extension $name] ne ".lib" || ![file readable $path] || [file size $path] == 0} {
    continue
  }
  set lib_text [read_text $path]
  if {![regexp "cell \\(\"?$design\"?\\)" $lib_text]} {
    miss "$name has no cell $design"
  }
  set pins [dict create]
  foreach {match pin} [regexp -all -inline {pin\s*\(\s*"?([^")\s]+)"?\s*\)} $lib_text] {
    dict set pins $pin 1
  }
  foreach port $ports {
    if {![dict exists $pins $port]} {
      miss "$name has no pin $port"
    }
  }
}

if {$misses > 0} {
  puts "FAIL views: $misses faults"
  exit 1
}
puts "PASS views: [llength $view_files] files, every port of the netlist in the LEF and in each timing model"
