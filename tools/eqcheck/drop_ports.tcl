lassign $argv source target
set ports [lrange $argv 2 end]

set channel [open $source]
set text [read $channel]
close $channel

# PORT LIST
if {![regexp -indices {module\s+kalymnos_vlc\s*\(([^;]*)\)\s*;} $text -> list]} {
  error "no module kalymnos_vlc in $source"
}
lassign $list first last
set kept {}
foreach name [split [regsub -all {\s+} [string range $text $first $last] ""] ,] {
  if {$name ni $ports} {
    lappend kept $name
  }
}
if {[llength $kept] + [llength $ports] != [llength [split [string range $text $first $last] ,]]} {
  error "not every port of '$ports' is on the port list of $source"
}
set text [string replace $text $first $last [join $kept ", "]]

# DECLARATIONS
# A dropped output stays as a wire, so the cells that drove it keep their connections.
foreach port $ports {
  set pattern "^(\\s*)output((?:\\s+\\\[\[0-9:\]+\\\])?)\\s+$port\\s*;"
  if {![regsub -line $pattern $text "\\1wire\\2 $port;" text]} {
    error "no output declaration of $port in $source"
  }
}

set channel [open $target w]
puts -nonewline $channel $text
close $channel
