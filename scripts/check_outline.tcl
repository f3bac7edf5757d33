source [file join [file dirname [info script]] .. flow settings.tcl]

# TARGETS
# The outline is fixed from the first placed netlist at 53%. What is added after that (the clock tree, about
# 1,000 hold buffers, antenna diodes) comes to under half a point, so one point either side covers it and
# the rounding of the outline to rows and sites.
set utilization_target 0.53
set utilization_tolerance 0.01

# The core is rounded to whole rows (3.78 um) and sites, and the die adds fixed margins of 10.08 um east
# and west and 11.34 um north and south, which moves its ratio by about 0.4%. A 1% band covers both.
set aspect_target 1.25
set aspect_tolerance 0.0125

set check_def $::env(CHECK_DEF)
set misses 0

proc miss {message} {
  global misses
  puts "FAIL $message"
  incr misses
}

if {![file readable $check_def]} {
  error "cannot read $check_def"
}
suppress_message ORD 2056
read_lef $tech_lef
read_lef $cell_lef
foreach master $macro_masters {
  read_lef $kit_dir/sg13g2_sram/lef/$master.lef
}
read_def $check_def

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# RECTANGLE
# The database keeps only the bounding box of the die, so the DEF's own outline statement is read.
set def_file [open $check_def]
set outline {}
while {[gets $def_file line] >= 0} {
  if {[regexp {^\s*DIEAREA\s+(.*);} $line -> outline]} {
    break
  }
}
close $def_file
set corners [regexp -all -inline {\(\s*-?\d+\s+-?\d+\s*\)} $outline]
if {[llength $corners] == 0} {
  error "no DIEAREA statement in $check_def"
}
if {[llength $corners] == 2} {
  puts "PASS outline: a rectangle"
} else {
  miss "outline: a polygon of [llength $corners] points, not a rectangle"
}

# UTILIZATION
# Fill and decap cells are spacers and do not count.
set cell_area 0.0
set macro_area 0.0
set cell_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] ne "CORE_SPACER"} {
    set cell_area [expr {$cell_area + $area}]
    incr cell_count
  }
}
set core [$block getCoreArea]
set core_width [expr {double([$core dx]) / $dbu}]
set core_height [expr {double([$core dy]) / $dbu}]
if {$core_width <= 0 || $core_height <= 0 || $cell_count == 0 || $macro_area == 0} {
  error "no rows, cells or macros in $check_def"
}
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
set summary [format "utilization %.2f%% (target %.0f%%, band %.0f%% to %.0f%%): %d cells %.0f um2, macros %.0f um2, core %.2f x %.2f um" \
  [expr {100 * $utilization}] [expr {100 * $utilization_target}] \
  [expr {100 * ($utilization_target - $utilization_tolerance)}] [expr {100 * ($utilization_target + $utilization_tolerance)}] \
  $cell_count $cell_area $macro_area $core_width $core_height]
if {abs($utilization - $utilization_target) > $utilization_tolerance} {
  miss $summary
} else {
  puts "PASS $summary"
}

# ASPECT RATIO
set die [$block getDieArea]
set die_width [expr {double([$die dx]) / $dbu}]
set die_height [expr {double([$die dy]) / $dbu}]
foreach {name width height} [list core $core_width $core_height die $die_width $die_height] {
  set aspect [expr {$width / $height}]
  set summary [format "%s aspect %.4f:1, %.2f um east to west by %.2f um north to south (target %.2f:1 within %.4f)" \
    $name $aspect $width $height $aspect_target $aspect_tolerance]
  if {abs($aspect - $aspect_target) > $aspect_tolerance} {
    miss $summary
  } else {
    puts "PASS $summary"
  }
}

# VERDICT
if {$misses > 0} {
  puts "OUTLINE CHECK FAILED: $misses misses in $check_def"
  exit 1
}
puts "OUTLINE CHECK PASSED: $check_def"
