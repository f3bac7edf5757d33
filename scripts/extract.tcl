# OpenRCX extraction of a routed DEF with the kit's rules and the cut resistances of the kit's technology
# LEF, written once for each corner with its capacitance unit scaled by the corner's factor, as sign-off
# times its corners. The router's own extraction gives the clock tree about 0.12 ns less (run r012).
#   EXTRACT_DEF EXTRACT_DIR
source [file join [file dirname [info script]] .. flow settings.tcl]

set extract_def $::env(EXTRACT_DEF)
set extract_dir $::env(EXTRACT_DIR)
set kit_rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
set corner_scales [dict create slow_1p08V_125C 1.12 typ_1p20V_25C 1.0 fast_1p32V_m40C 0.88]
foreach path [list $extract_def $kit_rules] {
  if {![file readable $path]} {
    error "cannot read $path"
  }
}
file mkdir $extract_dir

suppress_message ORD 2056
read_lef $tech_lef
read_lef $cell_lef
foreach master $macro_masters {
  read_lef $kit_dir/sg13g2_sram/lef/$master.lef
}
read_def $extract_def
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "CUT" && [$layer getResistance] <= 0} {
    error "extract: cut layer [$layer getName] has no resistance in $tech_lef"
  }
}
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $kit_rules
write_spef $extract_dir/nominal.spef

set file [open $extract_dir/nominal.spef]
set text [read $file]
close $file
if {![regexp -line {^\*C_UNIT 1 PF$} $text]} {
  error "extract: $extract_dir/nominal.spef does not give its capacitance in units of 1 PF"
}
dict for {corner scale} $corner_scales {
  set file [open $extract_dir/$corner.spef w]
  puts -nonewline $file [regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF"]
  close $file
}
file delete $extract_dir/nominal.spef
puts "EXTRACTED [dict keys $corner_scales] into $extract_dir"
