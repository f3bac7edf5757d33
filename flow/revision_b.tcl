# PLACEMENT
# The unbuffered scan_en net reads tens of nanoseconds late until its tree is built, and timed placement
# then buffers and sizes every net as if the clock were missed widely
set placement_scan_enable_timed 0
set placement_tool_settings 1
# Buffers and sizes for slew and load are left to the repair after placement, which takes only what a limit needs
set placement_global_options {-keep_resize_below_overflow 0}
# Capacitance reads 2.2% above sign-off on the flow's extraction, 3.6% on the median net (run r012). A buf_4
# stage at the slow corner repeats a Metal3 wire best every 1,100 um, longer than any channel run (design plan,
# section Revision B).
set placement_repair_options {-slew_margin 5 -cap_margin 5 -max_wire_length 1100}
# Placement reads setup up to 0.6 ns worse than the tree and global routes up to 1.04 ns worse than sign-off
# (run r012), so setup repair stops short of zero on both and gives no slack away
set placement_setup_options {-setup_margin -0.3 -skip_last_gasp}

# CONTROL TREES
# A buffer's load limit, in pF of pins and star wires, keeps its slew at the slow corner near 0.4 ns
set designed_control_trees 1
set control_tree_fanout 8
set control_tree_register_pins {RESET_B SCE}
set control_tree_root_buffer sg13g2_buf_16
set control_tree_pin_capacitance 0.0025
set control_tree_buffer_loads {sg13g2_buf_1 0.06 sg13g2_buf_2 0.12 sg13g2_buf_4 0.25 sg13g2_buf_8 0.5 sg13g2_buf_16 1.0}

# CLOCK TREE
# The leaf buffers of the own trees drive about twice the load of revision A's for each size, and a branch is
# balanced with sizes up to buf_8: the buf_16 that revision A's balance takes cost 2 mW at full load (run r019)
set tree_buffer_loads {sg13g2_buf_2 0.03 sg13g2_buf_4 0.06 sg13g2_buf_8 0.12 sg13g2_buf_16 1.0}
set branch_trim_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
# A branch that the balance sizes down past the slew limit is sized up again, since clock pins at typical may
# see 150 ps at most
set tree_sizes_after_trim 1
# Without buf_16 the slowest branches arrive later, so the SRAMs lead their registers by less, to keep the
# skew over every sink under 0.5 ns (run r019: 0.500 ns at a lead of 0.2 ns)
set sram_clock_lead 0.15
set scan_order_by_leaf 1
# Setup behind the tree is left to the repairs on global routes and after routing, which read it nearer
# sign-off; repair here rebuilt placement's buffers as inverter pairs, 600 cells for 0.03 ns
set cts_setup_repair 0
# An SRAM input needs about 0.4 ns at the fast corner and 0.9 ns at the slow one, which the largest delay cell
# gives in one or two steps where small buffers take three to five
set hold_dont_use {sg13g2_buf_1 sg13g2_buf_2 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1}
# The largest delay cell gives 0.24 ns at the fast corner, so a pin a little short of the margin after one took a
# second, 0.2 ns more than it needed (run r022). Hold is repaired to zero with it, and the rest of the margin is
# made with small buffers and the smallest delay cell, which give 0.06 to 0.12 ns for half its area. The margin
# is 0.07 ns: the clock-tree stage read 0.045 ns less hold than the routed extraction at an SRAM data pin, which
# reads 0.03 to 0.05 ns less than sign-off (run r012), against the 0.05 ns target (run r023).
set hold_margin 0.07
set hold_fill_step 0.07
set hold_fill_dont_use {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}

# ROUTING
# The repair of slew and capacitance on global routes buffered several hundred nets that break no limit, and
# the trees and hold cells leave none that do
set route_repair_first 0
set route_repair_last 0
set setup_margin -0.15
set route_setup_options {-skip_last_gasp}

# AREA RECOVERY
# Setup is repaired on placement and global-route estimates, which read up to 0.6 and 1.04 ns worse than sign-off
# (run r012), so cells off the worst paths come out larger than the extraction needs. They are sized down to the
# setup margin on global routes, and to the margin and the hold cells' guard on the extraction. There a resized
# cell's net is estimated from its global route until it is routed again, which read a 0.149 pF wire short enough
# for a NAND2 of the smallest size, so a driver of more than 0.1 pF keeps its size (run r027).
set route_area_recovery 1
set routed_area_recovery 1

# REPAIR ON EXTRACTED PARASITICS
# Hold reads 0.03 to 0.05 ns worse on the flow's extraction than at sign-off (run r012), so 0.02 ns here
# meets the 0.05 ns target at sign-off
set routed_hold_margin 0.02
# The routed layout kept 764 of its 977 largest delay cells with 0.2 to 0.3 ns of hold slack, where one such cell
# had been the step past a small need (run r023), so each is tried as buf_1 and then dlygate4sd1_1
set hold_downsize_cells {sg13g2_buf_1 sg13g2_dlygate4sd1_1}
# Two register clock pins of a lane's leaf read 160 ps at typical in sign-off, over its 150 ps, where the leaf's
# output read 134 ps at the slow corner on the flow's extraction and those pins 175 ps (run r023). Typical slews
# are 0.91 of the slow ones there, so a leaf whose farthest pin reads above 0.155 ns is sized up after routing.
set routed_clock_slew 0.155
