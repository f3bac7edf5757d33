lassign $argv out_dir threads
set_thread_count $threads

# LIBRARIES
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib
read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef

# CELL CHOICE
# Scan flops are left to the layout, which swaps every flop for its scan twin, and delay cells to hold
# repair. Tri-state drivers, the bus holder and the clock gate without a test enable have no use here.
set_dont_use {
  sg13g2_sdf*
  sg13g2_dlygate*
  sg13g2_ebufn_*
  sg13g2_einvn_*
  sg13g2_sighold
  sg13g2_lgcp_1
  sg13g2_antennanp
  sg13g2_decap_*
  sg13g2_fill_*
}

# REGISTERS
# Registers keep their names and values, even where they are constant or equal to another one, so that the
# equivalence checks against the RTL can pair them one by one.
set_design_rules -same_polarity
set_register_policy keep
set_reset_inputs {rst_n presetn}
set_keep_registers

# DESIGN
# Words of the form +define+NAME=VALUE are macros, the rest are sources.
set defines {}
set sources {}
foreach word [lrange $argv 2 end] {
  if {[regexp {^\+define\+(.+)$} $word -> define]} {
    lappend defines -define $define
  } else {
    lappend sources $word
  }
}
read_rtl -top kalymnos_vlc {*}$defines {*}$sources
# The grade's SDC sources the base SDC and constraints/common.tcl, which lie below the project's root; the
# sign-off helper's folder holds the mean clock arrival that the budgets use
read_sdc -read_dir /opt/signoff -read_dir [pwd] constraints/160/kalymnos_vlc.sdc

# METAL REVISION
# Both tie cells of every revision bit stay, and each bit reaches the read logic as a net from its cell
# rather than as a constant, so that a metal-only revision can move the net to the other cell.
set_dont_touch [get_cells {u_revision_bit[*].u_bit.u_tie_high u_revision_bit[*].u_bit.u_tie_low}]
set_dont_touch [get_nets {revision_metal[*]}]

# LAYOUT ESTIMATE
# Revision B gives hand_over 0, so that no fan-out tree is built of buffers for placement to take out again,
# and a higher effort for the logic's area
if {[info exists ::env(SYNTH_FIGURES)] && $::env(SYNTH_FIGURES) ne {}} {
  set_layout_estimate -figures $::env(SYNTH_FIGURES)
}

# SYNTHESIS
file delete -force $out_dir/stages
set synthesis_options {}
if {[info exists ::env(SYNTH_OPTIONS)]} {
  set synthesis_options $::env(SYNTH_OPTIONS)
}
synthesize -stages $out_dir/stages {*}$synthesis_options
report_results
report_estimate -path_count 4
report_checks -path_count 20 -format end
report_checks

# CELL COUNT
set cells [get_cells *]
set total_area 0.0
set buffer_count 0
set buffer_area 0.0
set macro_count 0
set macro_area 0.0
foreach cell $cells {
  set area [get_property $cell area]
  set total_area [expr {$total_area + $area}]
  if {[get_property $cell is_buffer]} {
    incr buffer_count
    set buffer_area [expr {$buffer_area + $area}]
  } elseif {[get_property $cell is_macro]} {
    incr macro_count
    set macro_area [expr {$macro_area + $area}]
  }
}
set count [llength $cells]
puts [format "cells %d, area %.1f um2" $count $total_area]
puts [format "without buffers: cells %d, area %.1f um2" [expr {$count - $buffer_count}] [expr {$total_area - $buffer_area}]]
puts [format "standard cells without buffers: cells %d, area %.1f um2" \
  [expr {$count - $buffer_count - $macro_count}] [expr {$total_area - $buffer_area - $macro_area}]]
report_cell_usage -flat

# NETLIST
write_netlist $out_dir/kalymnos_vlc.v
write_register_record $out_dir/registers.tsv
