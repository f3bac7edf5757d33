# LIBERTY READER
# Reads the cell groups that a simulation model needs into a dict:
# cell -> {pins {name {direction .. function .. three_state .. state_function ..}} sequential {..}}
proc read_liberty {path} {
  set handle [open $path]
  set text [read $handle]
  close $handle

  regsub -all {/\*.*?\*/} $text {} text
  regsub -all {\\\s*\n} $text { } text

  set cells [dict create]
  set stack {}
  set cell {}
  set pin {}
  set group {}
  set line_number 0
  foreach line [split $text \n] {
    incr line_number
    set line [string trim $line]
    if {$line eq ""} {
      continue
    }

    if {[regexp {^(\w+)\s*\(([^)]*)\)\s*\{$} $line -> kind arguments]} {
      set arguments [string map {\" {}} $arguments]
      set arguments [lmap argument [split $arguments ,] {string trim $argument}]
      lappend stack $kind
      set depth [llength $stack]
      if {$kind eq "cell" && $depth == 2} {
        set cell [lindex $arguments 0]
        dict set cells $cell pins {}
        dict set cells $cell sequential {}
      } elseif {$kind eq "pin" && $depth == 3 && $cell ne ""} {
        set pin [lindex $arguments 0]
        dict set cells $cell pins $pin {}
      } elseif {$kind in {ff latch statetable} && $depth == 3 && $cell ne ""} {
        set group [list kind $kind variables $arguments]
      }
      continue
    }

    if {$line eq "\}"} {
      if {[llength $stack] == 0} {
        error "$path:$line_number: unbalanced brace"
      }
      set depth [llength $stack]
      set kind [lindex $stack end]
      if {$kind in {ff latch statetable} && $depth == 3 && $cell ne ""} {
        dict with cells $cell {
          lappend sequential $group
        }
      } elseif {$kind eq "pin" && $depth == 3} {
        set pin {}
      } elseif {$kind eq "cell" && $depth == 2} {
        set cell {}
      }
      set stack [lrange $stack 0 end-1]
      continue
    }

    if {![regexp {^(\w+)\s*:\s*(.*?)\s*;?$} $line -> name value]} {
      continue
    }
    set value [string trim $value \"]
    set depth [llength $stack]
    if {$depth == 3 && $pin ne "" && [lindex $stack end] eq "pin"
        && $name in {direction function three_state state_function}} {
      dict set cells $cell pins $pin $name $value
    } elseif {$depth == 3 && [lindex $stack end] in {ff latch statetable}} {
      dict set group $name $value
    }
  }
  if {[llength $stack] != 0} {
    error "$path: [llength $stack] groups left open at the end"
  }
  return $cells
}

# BOOLEAN FUNCTIONS
# Takes the operators !, *, &, +, | and ^ with parentheses. A postfix ' or an AND written as a space
# is refused rather than guessed.
proc verilog_expression {function names} {
  set out {}
  set previous operator
  set rest [string trim $function]
  while {$rest ne ""} {
    if {[regexp {^\s+(.*)$} $rest -> rest]} {
      continue
    }
    if {[regexp {^([A-Za-z_][A-Za-z0-9_]*)(.*)$} $rest -> name rest]} {
      if {$name ni $names} {
        error "function '$function' names $name, which is not a pin or state of the cell"
      }
      if {$previous eq "operand"} {
        error "function '$function' has an implicit AND"
      }
      append out $name
      set previous operand
    } elseif {[regexp {^([01])(.*)$} $rest -> bit rest]} {
      append out "1'b$bit"
      set previous operand
    } else {
      set symbol [string index $rest 0]
      set rest [string range $rest 1 end]
      switch -- $symbol {
        ! { append out ~ }
        * - & { append out " & " }
        + - | { append out " | " }
        ^ { append out " ^ " }
        ( { append out ( }
        ) { append out ) }
        default { error "function '$function': cannot translate '$symbol'" }
      }
      set previous [expr {$symbol eq ")" ? "operand" : "operator"}]
    }
  }
  return $out
}

# MODELS
proc state_value {letter variable} {
  switch -- $letter {
    L { return "1'b0" }
    H { return "1'b1" }
    N { return $variable }
    X { return "1'bx" }
    default { error "clear and preset at once give '$letter', which has no model" }
  }
}

# Both outputs of a flop or latch follow one assignment, so the second is the complement of the first
# except where clear and preset meet.
proc state_assignment {group delay value {inverse {}}} {
  lassign [dict get $group variables] true_state false_state
  if {$inverse eq ""} {
    set inverse "~($value)"
  }
  set text "begin $true_state <= #$delay $value;"
  if {$false_state ne ""} {
    append text " $false_state <= #$delay $inverse;"
  }
  return "$text end"
}

proc asynchronous_branches {group delay} {
  lassign [dict get $group variables] true_state false_state
  set lines {}
  set controls {}
  foreach control {clear preset} {
    if {[dict exists $group $control]} {
      lappend controls $control
    }
  }
  set first if
  if {[llength $controls] == 2} {
    set both_true [state_value [dict get $group clear_preset_var1] $true_state]
    set both_false [state_value [dict get $group clear_preset_var2] $false_state]
    lappend lines "    if (clear === 1'b1 && preset === 1'b1) [state_assignment $group $delay $both_true $both_false]"
    set first "else if"
  }
  foreach control $controls {
    set value [expr {$control eq "clear" ? "1'b0" : "1'b1"}]
    lappend lines "    $first ($control === 1'b1) [state_assignment $group $delay $value]"
    set first "else if"
  }
  foreach control $controls {
    lappend lines "    $first ($control !== 1'b0) [state_assignment $group $delay 1'bx]"
    set first "else if"
  }
  return [list $lines $first]
}

proc flop_model {group delay} {
  lassign [dict get $group variables] true_state
  lassign [asynchronous_branches $group $delay] lines first
  lappend lines "    $first (clocked === 1'b1) [state_assignment $group $delay next_state]"
  lappend lines "    else [state_assignment $group $delay "($true_state === next_state) ? $true_state : 1'bx"]"
  set events [list "posedge clocked"]
  foreach control {clear preset} {
    if {[dict exists $group $control]} {
      lappend events "posedge $control"
    }
  }
  set model [concat [list "  always @([join $events { or }])"] $lines]

  # Releasing one of clear and preset while the other holds must change the state too
  if {[dict exists $group clear] && [dict exists $group preset]} {
    lappend model "  always @(negedge clear or negedge preset)" {*}[lindex [asynchronous_branches $group $delay] 0]
  }
  return $model
}

proc latch_model {group delay} {
  lassign [dict get $group variables] true_state
  lassign [asynchronous_branches $group $delay] lines first
  lappend lines "    $first (enable === 1'b1) [state_assignment $group $delay data_in]"
  lappend lines "    else if (enable !== 1'b0) [state_assignment $group $delay "($true_state === data_in) ? $true_state : 1'bx"]"
  return [concat [list "  always @*"] $lines]
}

# A statetable row can apply when none of its input columns is contradicted, an unknown input counting
# as either value, and the state takes a known value only when every row that can apply agrees on it.
# The clock gate's table spells out its enable pins row by row, so an exact match alone would turn a
# gate held open by SCE into X whenever GATE is unknown.
proc statetable_model {group} {
  lassign [dict get $group variables] inputs state
  set inputs [lsearch -all -inline -not [split [string trim $inputs]] {}]
  set state [string trim $state]
  if {[llength $state] != 1} {
    error "statetable with internal nodes '$state' has no model"
  }
  set outcomes [dict create L {} H {} N {}]
  foreach row [split [dict get $group table] ,] {
    set fields [split $row :]
    if {[llength $fields] != 3} {
      error "statetable row '$row' has no model"
    }
    lassign $fields row_inputs row_state row_next
    set row_inputs [lsearch -all -inline -not [split [string trim $row_inputs]] {}]
    set row_state [string trim $row_state]
    set row_next [string trim $row_next]
    if {[llength $row_inputs] != [llength $inputs] || $row_state ne "-" || $row_next ni {L H N}} {
      error "statetable row '$row' has no model"
    }
    set terms {}
    foreach input $inputs value $row_inputs {
      switch -- $value {
        L { lappend terms "$input !== 1'b1" }
        H { lappend terms "$input !== 1'b0" }
        - {}
        default { error "statetable row '$row': input value '$value' has no model" }
      }
    }
    dict lappend outcomes $row_next "([expr {[llength $terms] ? [join $terms { && }] : "1'b1"}])"
  }
  set lines [list "  reg can_clear, can_set, can_hold, can_be_low, can_be_high, can_be_unknown;" "  always @* begin"]
  foreach {next name} {L can_clear H can_set N can_hold} {
    set rows [dict get $outcomes $next]
    lappend lines "    $name = [expr {[llength $rows] ? [join $rows { || }] : "1'b0"}];"
  }
  lappend lines \
    "    can_be_low = can_clear || (can_hold && $state === 1'b0);" \
    "    can_be_high = can_set || (can_hold && $state === 1'b1);" \
    "    can_be_unknown = can_hold && $state !== 1'b0 && $state !== 1'b1;" \
    "    if (can_be_low && !can_be_high && !can_be_unknown) $state = 1'b0;" \
    "    else if (can_be_high && !can_be_low && !can_be_unknown) $state = 1'b1;" \
    "    else $state = 1'bx;" \
    "  end"
  return $lines
}

proc cell_model {name cell delay} {
  set pins [dict get $cell pins]
  set ports {}
  set declarations {}
  set states {}
  foreach group [dict get $cell sequential] {
    if {[dict get $group kind] eq "statetable"} {
      lappend states [lindex [dict get $group variables] 1]
    } else {
      lappend states {*}[lsearch -all -inline -not [dict get $group variables] {}]
    }
  }
  foreach {pin attributes} $pins {
    set direction [dict get $attributes direction]
    switch -- $direction {
      input - output - inout {
        lappend ports $pin
        lappend declarations "  $direction $pin;"
      }
      internal {}
      default { error "$name/$pin: direction '$direction' has no model" }
    }
  }
  set names [concat [dict keys $pins] $states]

  set body {}
  foreach state $states {
    lappend body "  reg $state;"
  }
  foreach group [dict get $cell sequential] {
    switch -- [dict get $group kind] {
      ff {
        lappend body "  wire clocked = [verilog_expression [dict get $group clocked_on] $names];"
        lappend body "  wire next_state = [verilog_expression [dict get $group next_state] $names];"
        foreach control {clear preset} {
          if {[dict exists $group $control]} {
            lappend body "  wire $control = [verilog_expression [dict get $group $control] $names];"
          }
        }
        lappend body {*}[flop_model $group $delay]
      }
      latch {
        lappend body "  wire enable = [verilog_expression [dict get $group enable] $names];"
        lappend body "  wire data_in = [verilog_expression [dict get $group data_in] $names];"
        foreach control {clear preset} {
          if {[dict exists $group $control]} {
            lappend body "  wire $control = [verilog_expression [dict get $group $control] $names];"
          }
        }
        lappend body {*}[latch_model $group $delay]
      }
      statetable {
        lappend body {*}[statetable_model $group]
      }
    }
  }
  foreach {pin attributes} $pins {
    if {[dict get $attributes direction] ne "output"} {
      continue
    }
    if {[dict exists $attributes function]} {
      set value [verilog_expression [dict get $attributes function] $names]
    } elseif {[dict exists $attributes state_function]} {
      set value [verilog_expression [dict get $attributes state_function] $names]
    } else {
      error "$name/$pin: an output without a function has no model"
    }
    if {[dict exists $attributes three_state]} {
      set value "([verilog_expression [dict get $attributes three_state] $names]) ? 1'bz : $value"
    }
    lappend body "  assign $pin = $value;"
  }

  set lines [list "module $name ([join $ports {, }]);"]
  lappend lines {*}$declarations {*}$body endmodule {}
  return [join $lines \n]
}

# MAIN
if {[info exists argv0] && [file normalize $argv0] eq [file normalize [info script]]} {
  if {[llength $argv] != 3} {
    puts stderr "usage: liberty_models.tcl LIBERTY OUTPUT Q_DELAY_NS"
    exit 2
  }
  lassign $argv liberty output delay
  set cells [read_liberty $liberty]
  if {[dict size $cells] == 0} {
    puts stderr "no cells in $liberty"
    exit 1
  }
  set handle [open $output w]
  puts $handle "`timescale 1ns/1ps\n"
  dict for {name cell} $cells {
    puts $handle [cell_model $name $cell $delay]
  }
  close $handle
  puts "[dict size $cells] cell models in $output"
}
