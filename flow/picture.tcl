source [file join [file dirname [info script]] settings.tcl]

read_lef $tech_lef
read_lef $cell_lef
foreach master $macro_masters {
  read_lef $kit_dir/sg13g2_sram/lef/$master.lef
}
read_def $::env(PICTURE_DEF)

# The supply straps hide the cells at this scale, so this scratch copy loses them
foreach net [[ord::get_db_block] getNets] {
  if {[$net isSpecial]} {
    foreach wire [$net getSWires] {
      odb::dbSWire_destroy $wire
    }
  }
}

# SPARE GROUPS
# Each group of spare cells is drawn as a TopMetal2 box over its cells, so the groups show at this scale
set block [ord::get_db_block]
set groups [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^spare_(.*)_[a-z]+[0-9]+$} [$inst getName] -> group]} {
    set box [$inst getBBox]
    dict lappend groups $group [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
if {[dict size $groups] > 0} {
  set layer [[[ord::get_db] getTech] findLayer TopMetal2]
  set marker [odb::dbNet_create $block spare_groups_marker]
  $marker setSpecial
  set wire [odb::dbSWire_create $marker ROUTED]
  set margin [expr {4 * [$block getDbUnitsPerMicron]}]
  dict for {group boxes} $groups {
    set x0 [expr {[tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 0}]] - $margin}]
    set y0 [expr {[tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 1}]] - $margin}]
    set x1 [expr {[tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 2}]] + $margin}]
    set y1 [expr {[tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 3}]] + $margin}]
    odb::dbSBox_create $wire $layer $x0 $y0 $x1 $y1 STRIPE
  }
}

save_image -width $::env(PICTURE_WIDTH) $::env(PICTURE)
