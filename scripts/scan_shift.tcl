source [file join [file dirname [info script]] liberty_models.tcl]

# CHAIN LIST
# Each chain opens with "chain N scan_in[N] scan_out[N] LENGTH", then one flop a line, scan_in first.
proc read_chain_list {path} {
  set handle [open $path]
  set chains [dict create]
  set chain {}
  set line_number 0
  while {[gets $handle line] >= 0} {
    incr line_number
    if {[regexp {^chain (\d+) scan_in\[(\d+)\] scan_out\[(\d+)\] (\d+)$} $line -> chain input output length]} {
      if {$input != $chain || $output != $chain} {
        error "$path:$line_number: chain $chain is not stitched from scan_in\[$chain\] to scan_out\[$chain\]"
      }
      dict set chains $chain [dict create length $length members {}]
    } elseif {[regexp {^  (\S+)$} $line -> member] && $chain ne ""} {
      dict with chains $chain {
        lappend members [string map {\\[ [ \\] ]} $member]
      }
    } else {
      error "$path:$line_number: cannot read '$line'"
    }
  }
  close $handle
  dict for {chain entry} $chains {
    if {[llength [dict get $entry members]] != [dict get $entry length]} {
      error "$path: chain $chain lists [llength [dict get $entry members]] flops for a length of [dict get $entry length]"
    }
  }
  return $chains
}

# NETLIST
# A net keeps an escaped name's backslash, without the closing space. An instance loses the backslash,
# as in the chain list.
proc instance_name {text} {
  return [string trimleft [string trim $text] \\]
}

proc parse_connections {text} {
  set connections [dict create]
  set position 0
  while {[regexp -start $position -indices {\.(\w+)\s*\(} $text match pin_range]} {
    set pin [string range $text {*}$pin_range]
    set position [expr {[lindex $match 1] + 1}]
    while {[string is space -strict [string index $text $position]]} {
      incr position
    }
    set first [string index $text $position]
    if {$first eq "\\"} {
      set end [string first " " $text $position]
      set net [string range $text $position [expr {$end - 1}]]
      set position $end
    } elseif {$first eq "\{"} {
      set end [string first "\}" $text $position]
      set net [string range $text $position $end]
      set position [expr {$end + 1}]
    } else {
      set end [string first ")" $text $position]
      set net [string range $text $position [expr {$end - 1}]]
      set position $end
    }
    set close [string first ")" $text $position]
    if {$close < 0 || [string trim [string range $text $position [expr {$close - 1}]]] ne ""} {
      error "cannot read the connection of pin $pin in '$text'"
    }
    set position [expr {$close + 1}]
    dict set connections $pin [string trim $net]
  }
  return $connections
}

proc read_netlist {path cells} {
  set handle [open $path]
  set instances [dict create]
  set statement {}
  set line_number 0
  while {[gets $handle line] >= 0} {
    incr line_number
    if {$statement eq ""} {
      if {![regexp {^\s*(sg13g2_\w+|RM_IHPSG13_\w+)\s} $line]} {
        continue
      }
    }
    append statement $line \n
    if {![regexp {\)\s*;\s*$} $line]} {
      continue
    }
    if {![regexp {^\s*(\S+)\s+(\\\S+ |\S+)\s*\((.*)\)\s*;\s*$} $statement -> cell name body]} {
      error "$path:$line_number: cannot read instance '[string range $statement 0 80]'"
    }
    set statement {}
    if {![string match sg13g2_* $cell]} {
      continue
    }
    if {![dict exists $cells $cell]} {
      error "$path:$line_number: cell $cell is not in the Liberty"
    }
    if {[string match sg13g2_fill_* $cell] || [string match sg13g2_decap_* $cell]} {
      continue
    }
    dict set instances [instance_name $name] [dict create cell $cell pins [parse_connections $body]]
  }
  close $handle
  if {$statement ne ""} {
    error "$path: the last instance is not closed"
  }
  return $instances
}

# CELL ROLES
# A scan flop is followed through SCD, a latch through its data pin, a buffer through its input.
# Anything else on a chain is a fault.
proc cell_role {cells cell} {
  set pins [dict get $cells $cell pins]
  set inputs {}
  set outputs {}
  dict for {pin attributes} $pins {
    switch -- [dict get $attributes direction] {
      input { lappend inputs $pin }
      output { lappend outputs $pin }
    }
  }
  foreach group [dict get $cells $cell sequential] {
    switch -- [dict get $group kind] {
      ff {
        if {"SCD" in $inputs && "SCE" in $inputs} {
          return [list flop SCD]
        }
      }
      latch {
        set data [string trim [dict get $group data_in]]
        if {$data in $inputs} {
          return [list latch $data]
        }
      }
    }
  }
  if {[llength $inputs] == 1 && [llength $outputs] == 1} {
    set input [lindex $inputs 0]
    set function [string map {{ } {}} [dict get $pins [lindex $outputs 0] function]]
    if {$function eq $input} {
      return [list buffer $input]
    }
    if {$function in [list "!$input" "!($input)"]} {
      return [list inverter $input]
    }
  }
  return [list other {}]
}

# TRACE
# Walks each chain back from its scan_out port to its scan_in port.
proc trace_chain {chain instances cells drivers} {
  set net "scan_out\[$chain\]"
  set flops {}
  set latches 0
  set inversions 0
  set steps 0
  while {$net ne "scan_in\[$chain\]"} {
    if {![dict exists $drivers $net]} {
      return [list fault "net $net has no driver" $flops $latches]
    }
    lassign [dict get $drivers $net] name
    set cell [dict get $instances $name cell]
    lassign [cell_role $cells $cell] role pin
    switch -- $role {
      flop { set flops [linsert $flops 0 $name] }
      latch { incr latches }
      buffer {}
      inverter { incr inversions }
      default {
        return [list fault "net $net is driven by $name, a $cell" $flops $latches]
      }
    }
    set net [dict get $instances $name pins $pin]
    if {[incr steps] > [dict size $instances]} {
      return [list fault "the chain loops" $flops $latches]
    }
  }
  if {$inversions % 2} {
    return [list fault "the chain inverts its data" $flops $latches]
  }
  return [list ok {} $flops $latches]
}

proc trace {liberty netlist chain_list plusarg_file} {
  set cells [read_liberty $liberty]
  set chains [read_chain_list $chain_list]
  set instances [read_netlist $netlist $cells]

  set drivers [dict create]
  dict for {name instance} $instances {
    set pins [dict get $cells [dict get $instance cell] pins]
    dict for {pin net} [dict get $instance pins] {
      if {[dict exists $pins $pin] && [dict get $pins $pin direction] eq "output"} {
        if {[dict exists $drivers $net]} {
          error "net $net has two drivers"
        }
        dict set drivers $net [list $name $pin]
      }
    }
  }

  set failures 0
  dict for {chain entry} $chains {
    lassign [trace_chain $chain $instances $cells $drivers] status fault flops latches
    set listed [dict get $entry length]
    set result PASS
    set note ""
    if {$status ne "ok"} {
      set result FAIL
      set note ", $fault"
    } elseif {$flops ne [dict get $entry members]} {
      set result FAIL
      set note ", order differs from the chain list"
      foreach traced $flops member [dict get $entry members] {
        if {$traced ne $member} {
          append note " (first at $traced, listed $member)"
          break
        }
      }
    }
    if {$result eq "FAIL"} {
      incr failures
    }
    set latch_note [expr {$latches == 0 ? "" : $latches == 1 ? " and 1 latch" : " and $latches latches"}]
    puts [format "trace chain %d: %d flops%s in the netlist, %d listed%s, %s" \
      $chain [llength $flops] $latch_note $listed $note $result]
  }

  set handle [open $plusarg_file w]
  dict for {chain entry} $chains {
    puts $handle "+chain${chain}_length=[dict get $entry length]"
  }
  close $handle
  return $failures
}

# BROKEN NETLISTS
# Copies of the netlist with one chain broken, for the self-test.
proc instance_range {text name} {
  set pattern [string map {\\ \\\\ [ \\[ ] \\] $ \\$ . \\. ( \\( ) \\) * \\* + \\+ ? \\? ^ \\^ | \\| \{ \\\{ \} \\\}} $name]
  set matches [regexp -all -inline -indices -lineanchor "^\\s*sg13g2_\\w+\\s+\\\\?$pattern\\s*\\(" $text]
  if {[llength $matches] != 1} {
    error "instance $name is found [llength $matches] times"
  }
  set start [lindex $matches 0 0]
  set end [string first ";" $text $start]
  return [list $start $end]
}

proc connection {text name pin} {
  lassign [instance_range $text $name] start end
  set statement [string range $text $start $end]
  set connections [parse_connections [string range $statement [string first ( $statement] end]]
  if {![dict exists $connections $pin]} {
    error "instance $name has no pin $pin"
  }
  return [dict get $connections $pin]
}

proc reconnect {text_name name pin net} {
  upvar $text_name text
  lassign [instance_range $text $name] start end
  set statement [string range $text $start $end]
  set old ".$pin\([connection $text $name $pin]"
  set at [string first $old $statement]
  set statement [string replace $statement $at [expr {$at + [string length $old] - 1}] ".$pin\($net "]
  set text [string replace $text $start $end $statement]
}

proc break_chain {kind netlist chain_list output chain first {second {}}} {
  set chains [read_chain_list $chain_list]
  set members [dict get $chains $chain members]
  set handle [open $netlist]
  set text [read $handle]
  close $handle

  set first_name [lindex $members [expr {$first - 1}]]
  switch -- $kind {
    swap {
      set second_name [lindex $members [expr {$second - 1}]]
      set first_net [connection $text $first_name SCD]
      set second_net [connection $text $second_name SCD]
      reconnect text $first_name SCD $second_net
      reconnect text $second_name SCD $first_net
      puts "chain $chain: flops $first and $second swap their scan inputs ($first_name, $second_name)"
    }
    enable {
      reconnect text $first_name SCE {1'b0}
      puts "chain $chain: flop $first has its scan enable tied low ($first_name)"
    }
    default {
      error "unknown break '$kind'"
    }
  }

  set handle [open $output w]
  puts -nonewline $handle $text
  close $handle
}

# MAIN
set usage "usage: scan_shift.tcl trace LIBERTY NETLIST CHAIN_LIST PLUSARG_FILE
       scan_shift.tcl break swap|enable NETLIST CHAIN_LIST OUTPUT CHAIN FLOP \[FLOP\]"
switch -- [lindex $argv 0] {
  trace {
    if {[llength $argv] != 5} {
      puts stderr $usage
      exit 2
    }
    foreach path [lrange $argv 1 3] {
      if {![file readable $path]} {
        puts stderr "cannot read $path"
        exit 1
      }
    }
    set failures [trace {*}[lrange $argv 1 end]]
    if {$failures} {
      puts "TRACE FAIL: $failures chains differ"
      exit 1
    }
    puts "TRACE PASS"
  }
  break {
    if {[llength $argv] < 7} {
      puts stderr $usage
      exit 2
    }
    break_chain {*}[lrange $argv 1 end]
  }
  default {
    puts stderr $usage
    exit 2
  }
}
