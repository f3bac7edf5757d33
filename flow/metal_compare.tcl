lassign $argv base_def final_def nets_file change_file tech_lef
if {[llength $argv] != 5} {
  puts "usage: tclsh metal_compare.tcl BASE.def FINAL.def NETS.txt CHANGE.tcl TECH.lef"
  exit 2
}
source $change_file

proc read_lines {path} {
  set file [open $path]
  set lines [split [read $file] "\n"]
  close $file
  return $lines
}

# Every line outside the NETS section in order, and each net's entry by name
proc split_def {path} {
  set outside {}
  set entries [dict create]
  set section none
  set name {}
  foreach line [read_lines $path] {
    if {[regexp {^NETS [0-9]+ ;} $line]} {
      set section nets
      lappend outside "NETS ;"
    } elseif {$line eq "END NETS"} {
      set section after
      lappend outside $line
    } elseif {$section eq "nets" && [regexp {^    - (\S+) } $line -> name]} {
      dict set entries $name [list $line]
    } elseif {$section eq "nets"} {
      if {$name eq {}} {
        error "$path: '$line' stands before the first net"
      }
      dict lappend entries $name $line
    } else {
      lappend outside $line
    }
  }
  if {$section ne "after"} {
    error "$path has no complete NETS section"
  }
  return [list $outside $entries]
}

# Layers that one net's entry puts wires or vias on
proc entry_layers {entry} {
  global via_layers
  set layers {}
  set text [join $entry " "]
  if {![regexp {\+ (ROUTED|FIXED|COVER|NOSHIELD) (.*)$} $text -> kind routing]} {
    return $layers
  }
  foreach statement [split [regsub -all {\s+NEW\s+} $routing "\n"] "\n"] {
    set tokens [string map {( " ( " ) " ) " ";" " "} $statement]
    lappend layers [lindex $tokens 0]
    set depth 0
    foreach token [lrange $tokens 1 end] {
      if {$token eq "("} {
        incr depth
      } elseif {$token eq ")"} {
        incr depth -1
      } elseif {$depth == 0 && $token ni {RECT VIRTUAL +} && [dict exists $via_layers $token]} {
        lappend layers {*}[dict get $via_layers $token]
      } elseif {$depth == 0 && $token ni {RECT VIRTUAL +}} {
        error "unknown via or keyword '$token' in '$statement'"
      }
    }
  }
  lsort -unique $layers
}

set changed [lsort -unique [split [string trim [join [read_lines $nets_file] "\n"]] "\n"]]
if {[llength $changed] == 0} {
  error "$nets_file lists no changed net"
}
lassign [split_def $base_def] base_outside base_nets
lassign [split_def $final_def] final_outside final_nets

# Layers of each via, from the technology LEF and the DEF's own VIAS section
set via_layers [dict create]
set via {}
foreach line [read_lines $tech_lef] {
  if {[regexp -nocase {^\s*VIA\s+(\S+)} $line -> via]} {
    dict set via_layers $via {}
  } elseif {$via ne {} && [regexp -nocase {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
    dict lappend via_layers $via $layer
  } elseif {$via ne {} && [regexp -nocase "^\\s*END\\s+$via\\s*\$" $line]} {
    set via {}
  }
}
foreach line [concat $base_outside $final_outside] {
  if {[regexp {^    - (\S+) .*\+ LAYERS (\S+) (\S+) (\S+)} $line -> via bottom cut top]} {
    dict set via_layers $via [list $bottom $cut $top]
  }
}
if {[dict size $via_layers] == 0} {
  error "no via definitions found in $tech_lef"
}

set failures 0

# OUTSIDE THE NETS
# Components, pins, special nets, vias, rows, regions and groups, line by line
if {[llength $base_outside] != [llength $final_outside]} {
  puts "FAIL outside NETS: the base has [llength $base_outside] lines, the revision [llength $final_outside]"
  incr failures
} else {
  set differing 0
  foreach base_line $base_outside final_line $final_outside {
    if {$base_line ne $final_line} {
      if {$differing < 5} {
        puts "FAIL outside NETS: '[string range $base_line 0 100]' became '[string range $final_line 0 100]'"
      }
      incr differing
    }
  }
  if {$differing > 0} {
    puts "FAIL outside NETS: $differing lines differ"
    incr failures
  }
}

# HELD NETS
set held 0
dict for {name entry} $base_nets {
  if {$name in $changed} {
    continue
  }
  if {![dict exists $final_nets $name]} {
    puts "FAIL held net $name is missing"
    incr failures
  } elseif {[dict get $final_nets $name] ne $entry} {
    puts "FAIL held net $name differs"
    incr failures
  } else {
    incr held
  }
}
dict for {name entry} $final_nets {
  if {![dict exists $base_nets $name] && $name ni $changed} {
    puts "FAIL net $name is new and not listed as changed"
    incr failures
  }
}

# CHANGED NETS
# Their old wiring and their new both lie on the declared layers
foreach name $changed {
  set before {}
  set after {}
  if {[dict exists $base_nets $name]} {
    set before [entry_layers [dict get $base_nets $name]]
  }
  if {[dict exists $final_nets $name]} {
    set after [entry_layers [dict get $final_nets $name]]
  } else {
    puts "FAIL changed net $name is missing from the revision"
    incr failures
  }
  foreach layer [lsort -unique [concat $before $after]] {
    if {$layer ni $metal_layers} {
      puts "FAIL changed net $name has wiring on $layer, which is not declared"
      incr failures
    }
  }
  puts [format "changed %-40s base {%s} revision {%s}" $name [join $before " "] [join $after " "]]
}

puts "held nets identical: $held of [dict size $base_nets] in the base"
if {$failures > 0} {
  puts "FAILED: $failures differences beyond the declared change"
  exit 1
}
puts "PASSED: only the [llength $changed] changed nets differ, on [join $metal_layers {, }]"
