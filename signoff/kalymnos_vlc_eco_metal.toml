include = ["signoff/kalymnos_vlc.limits.toml", "signoff/kalymnos_vlc.power.toml"]
design = "design_metal.json"

[files]
synth = "build/kalymnos_vlc/synth_metal/kalymnos_vlc.v"
def = "build/kalymnos_vlc/eco_metal/6_final.def"
gds = "build/kalymnos_vlc/eco_metal/6_final.gds"

# The kit's own technology LEF carries the TopMetal1 via rule that the power
# grid is built with; the flow platform's copy lacks it.
[platform]
lef = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef"]

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/eco/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/eco/shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted in the layout; the RTL declares the ports and ties scan_out low"

# FROZEN START
# The layers list is every metal and via layer that the change file does not declare (make metal-layers-list
# compares the two).
[frozen]
start = "build/kalymnos_vlc/eco/6_final.def"
keep = ["base_layers", "placement", "clock_tree", "pins", "pin_order", "outline"]
layers = ["Via4", "Metal5", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "metal revision 2 takes spare gates near each lane's codebook registers for the sixth level class and moves REVISION bit 1 to its tie-high, and its change file declares only Metal1 to Metal4 with Via1 to Via3, so every cell, base layer and higher layer stays as released"

# PORTS OUTSIDE THE FUNCTIONAL BUDGETS
# Clocks, resets, test pins and every port in shift mode, which the locked
# budgets leave out, get the coefficient budget, driver and load.
[[timing.port]]
name = "*"
input_ns = [0.0, 2.9]
output_ns = [0.0, 2.9]
driver = "sg13g2_buf_4"
load_ff = 15

# ECO BUDGETS
# The locked coef_* and m_axis_* entries come first by the include, so they
# bind these ports at 2.9 ns and the two entries below bind nothing. The own
# check make eco-budgets holds the mode constraints to 3.6 and 4.0 ns.
[[timing.port]]
name = "coef_*"
modes = ["func"]
input_ns = [0.0, 3.6]
output_ns = [0.0, 2.9]
driver = "sg13g2_buf_4"
load_ff = 15

[[timing.port]]
name = "m_axis_*"
modes = ["func"]
input_ns = [0.0, 2.9]
output_ns = [0.0, 4.0]
driver = "sg13g2_buf_4"
load_ff = 15

# STRUCTURE
[[allow]]
what = "latch"
names = ["scan_lockup"]
reason = "the lockup latch between the pclk flops at the head of scan chain 0 and its clk flops"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "registers are word aligned and no writable field lies above bit 15, as the APB register map states"
# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_apb.ctrl_enable", "u_cdc.config_request", "u_cdc.config_seen", "u_cdc.core_busy", "u_cdc.core_enable", "u_cdc.snapshot_request", "u_cdc.snapshot_seen", "u_dist.errors"]
reason = "levels through two-flop synchronizers: the enable into clk, the request and acknowledge of the configuration and counter handshakes, and the status and sticky error bits into pclk"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["presetn"]
to = ["u_apb_reset_sync.stage1", "u_apb_reset_sync.stage2", "u_cdc.u_crossing_reset_clk.stage1", "u_cdc.u_crossing_reset_clk.stage2", "u_cdc.u_crossing_reset_pclk.stage1", "u_cdc.u_crossing_reset_pclk.stage2"]
reason = "presetn is asserted at once and released through a two-flop reset synchronizer in each domain"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_n"]
reason = "rst_n is asserted at once and released through a two-flop reset synchronizer in each domain"

[[crossing]]
scheme = "qualified"
from = ["u_cdc.slice_count_snapshot", "u_cdc.picture_count_snapshot"]
to = ["u_cdc.slice_count_copy", "u_cdc.picture_count_copy", "u_apb.prdata"]
reason = "counter snapshot held in clk while its acknowledge crosses; pclk loads it into the copies when the synchronized acknowledge arrives, and a counter read that loads takes it into the read data at the same edge"

[[crossing]]
scheme = "qualified"
from = ["u_cdc.held_slices_per_picture"]
to = ["u_cdc.core_slices_per_picture"]
reason = "configuration word held in pclk while the request is up; clk loads it when the synchronized request arrives"
