set top [lindex $argv 0]
set drop [lindex $argv 1]

# Each project file that a constraint file sources is written in its place, at any depth. Files outside the
# project, such as the sign-off helper, keep their source line.
proc expand {path depth} {
  global drop
  if {$depth > 8} {
    error "expand_sdc: $path is sourced more than 8 levels deep"
  }
  if {![file readable $path]} {
    error "expand_sdc: cannot read $path"
  }
  set channel [open $path]
  set lines [split [read -nonewline $channel] "\n"]
  close $channel
  foreach line $lines {
    if {[regexp {^\s*source\s+(\S+)\s*$} $line -> sourced] && [file pathtype $sourced] eq "relative"} {
      puts "# from $sourced"
      expand $sourced [expr {$depth + 1}]
      puts "# end of $sourced"
    } elseif {$drop eq "" || ![regexp -- $drop $line]} {
      puts $line
    }
  }
}

puts "# written by scripts/expand_sdc.tcl from $top"
expand $top 0
