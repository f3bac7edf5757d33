source [file join [file dirname [info script]] settings.tcl]

read_lef $tech_lef
read_lef $cell_lef
foreach master $macro_masters {
  read_lef $kit_dir/sg13g2_sram/lef/$master.lef
}
read_def $::env(PICTURE_DEF)

# This scratch copy keeps only the wires of the moved ports, on both sides of their new buffers
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set kept {}
foreach term [$block getBTerms] {
  if {[string match m_axis_* [$term getName]]} {
    foreach iterm [[$term getNet] getITerms] {
      foreach pin [[$iterm getInst] getITerms] {
        if {[$pin getNet] ne "NULL"} {
          lappend kept [[$pin getNet] getName]
        }
      }
    }
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    foreach wire [$net getSWires] {
      odb::dbSWire_destroy $wire
    }
  } elseif {[$net getName] ni $kept && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

# NORTH-EAST CORNER
# The moved pins and a square below them, deep enough to show the stream registers and their old port buffers
set xs {}
foreach term [$block getBTerms] {
  if {[string match m_axis_* [$term getName]]} {
    lappend xs [[$term getBBox] xMin] [[$term getBBox] xMax]
  }
}
set die [$block getDieArea]
set x0 [expr {[tcl::mathfunc::min {*}$xs] / double($dbu) - 20.0}]
set x1 [expr {[$die xMax] / double($dbu)}]
set y1 [expr {[$die yMax] / double($dbu)}]
set y0 [expr {$y1 - ($x1 - $x0)}]
save_image -area [list $x0 $y0 $x1 $y1] -width $::env(PICTURE_WIDTH) $::env(PICTURE)
