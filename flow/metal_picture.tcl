source [file join [file dirname [info script]] settings.tcl]

read_lef $tech_lef
read_lef $cell_lef
foreach master $macro_masters {
  read_lef $kit_dir/sg13g2_sram/lef/$master.lef
}
read_def $::env(PICTURE_DEF)

set file [open $::env(PICTURE_NETS)]
set changed [split [string trim [read $file]] "\n"]
close $file

# This scratch copy keeps only the wires of the nets that the revision changed
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    foreach wire [$net getSWires] {
      odb::dbSWire_destroy $wire
    }
  } elseif {[$net getName] ni $changed && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

# CHANGED NETS
# A TopMetal2 frame around the cells of each changed net, so that the short nets show at the die's scale
set layer [[[ord::get_db] getTech] findLayer TopMetal2]
set marker [odb::dbNet_create $block metal_revision_marker]
$marker setSpecial
set frame [odb::dbSWire_create $marker ROUTED]
set margin [expr {3 * $dbu}]
set width [expr {$dbu}]
foreach name $changed {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getWire] eq "NULL"} {
    continue
  }
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
  }
  set x0 [expr {[tcl::mathfunc::min {*}$xs] - $margin}]
  set y0 [expr {[tcl::mathfunc::min {*}$ys] - $margin}]
  set x1 [expr {[tcl::mathfunc::max {*}$xs] + $margin}]
  set y1 [expr {[tcl::mathfunc::max {*}$ys] + $margin}]
  odb::dbSBox_create $frame $layer $x0 $y0 $x1 [expr {$y0 + $width}] STRIPE
  odb::dbSBox_create $frame $layer $x0 [expr {$y1 - $width}] $x1 $y1 STRIPE
  odb::dbSBox_create $frame $layer $x0 $y0 [expr {$x0 + $width}] $y1 STRIPE
  odb::dbSBox_create $frame $layer [expr {$x1 - $width}] $y0 $x1 $y1 STRIPE
}

if {[info exists ::env(PICTURE_AREA)] && $::env(PICTURE_AREA) ne ""} {
  save_image -area $::env(PICTURE_AREA) -width $::env(PICTURE_WIDTH) $::env(PICTURE)
} else {
  save_image -width $::env(PICTURE_WIDTH) $::env(PICTURE)
}
