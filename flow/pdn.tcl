source [file join [file dirname [info script]] settings.tcl]

read_libraries
read_db $layout_dir/1_floorplan.odb

# SUPPLY CONNECTIONS
connect_supplies

set_voltage_domain -name CORE -power $power_net -ground $ground_net

# CORE GRID
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer Metal5 -width $strap_m5_width -pitch $strap_m5_pitch \
  -offset $strap_m5_offset -spacing [expr {$strap_m5_pitch / 2.0 - $strap_m5_width}]
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_tm1_width -pitch $strap_tm1_pitch \
  -offset $strap_tm1_offset -spacing [expr {$strap_tm1_pitch / 2.0 - $strap_tm1_width}]
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# SRAM GRID
# Metal5 straps over the SRAMs stay closer than the 38 um height of their VDD! pin regions
define_pdn_grid -name sram -macro -cells $macro_masters -grid_over_boundary -voltage_domains CORE
add_pdn_stripe -grid sram -layer Metal5 -width $strap_m5_width -pitch $strap_m5_pitch \
  -offset $strap_m5_offset -spacing [expr {$strap_m5_pitch / 2.0 - $strap_m5_width}]
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# GRID CHECKS
check_supply_pins
check_power_grid -net $power_net
check_power_grid -net $ground_net

# CHECKPOINT
write_db $layout_dir/2_pdn.odb
write_def $layout_dir/2_pdn.def
