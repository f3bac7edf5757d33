include = "signoff/kalymnos_vlc.limits.toml"
design = "design.json"

[files]
synth = "build/kalymnos_vlc/synth/kalymnos_vlc.v"
def = "build/kalymnos_vlc/layout/6_final.def"
gds = "build/kalymnos_vlc/layout/6_final.gds"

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
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted in the layout; the RTL declares the ports and ties scan_out low"

# PORTS OUTSIDE THE FUNCTIONAL BUDGETS
# Clocks, resets, test pins and every port in shift mode, which the locked
# budgets leave out, get the coefficient budget, driver and load.
[[timing.port]]
name = "*"
input_ns = [0.0, 2.9]
output_ns = [0.0, 2.9]
driver = "sg13g2_buf_4"
load_ff = 15
