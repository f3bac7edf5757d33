# LAYERS
# Declared before the run. The revision may change wires and vias on these layers only, and sign-off's frozen
# table lists every other metal and via layer. Metal4 and Via3 are among them because in this base every copy
# of lane 1's class_value[6] compare, lane 2's class_value[3] and lane 3's class_value[4] runs on Metal4, and a
# changed net is routed again whole.
set metal_layers {Metal1 Via1 Metal2 Via2 Metal3 Via3 Metal4}
set metal_route_bottom Metal2
set metal_route_top Metal4

# LEVEL CLASS 5
# Each lane's level_k[0] also loads 1 when a pair loads the class and class_value is 31 or more, that is when
# class_value[16:5] is not zero or class_value[4:0] is all ones. The term is taken only where the pair loads
# the class, because class_value carries a zero's or a DC's value in the cycles that hold or restart it. Each
# lane takes its gates from the spare group nearest its codebook registers and reuses nets of the released
# compares and copies of class_value bits, found by their function in the synthesized netlist of this base
# (scripts/net_signatures.py). Every reused net runs on Metal1 to Metal4, never higher.
#
# Each move is an instance, its pin and where the pin goes: the net on a pin of the base (pin), a net of the
# base by name (net), or a net made by the revision (new).

# Lane 0 builds the compare from partial ORs: OR{6..16} from NOR{6..9} and NOR{9..16}, then with OR{5,6}, and
# the low term from class_value[4] and AND{0..3}. A spare mux selects the group's tie-high in place of the
# released D value when a pair loads class 5.
set lane0_register {u_lane\[0\].u_lane.u_codebook.level_k\[0\]$_DFFE_PP0P_}
set lane0_group spare_lane0_band2
set lane0_moves [list \
  ${lane0_group}_nand0 A {net net1769} \
  ${lane0_group}_nand0 B {net _17941_} \
  ${lane0_group}_nand0 Y {new rev2_lane0_low_n} \
  ${lane0_group}_nand1 A {net _17939_} \
  ${lane0_group}_nand1 B {net _15715_} \
  ${lane0_group}_nand1 Y {new rev2_lane0_high6} \
  ${lane0_group}_nor0 A {net _15690_} \
  ${lane0_group}_nor0 B {new rev2_lane0_high6} \
  ${lane0_group}_nor0 Y {new rev2_lane0_below32} \
  ${lane0_group}_nand2 A {new rev2_lane0_below32} \
  ${lane0_group}_nand2 B {new rev2_lane0_low_n} \
  ${lane0_group}_nand2 Y {new rev2_lane0_class5} \
  ${lane0_group}_nand3 A {net _17953_} \
  ${lane0_group}_nand3 B {new rev2_lane0_class5} \
  ${lane0_group}_nand3 Y {new rev2_lane0_class5_n} \
  ${lane0_group}_mux0 A0 [list pin ${lane0_group}_tiehi0 L_HI] \
  ${lane0_group}_mux0 A1 [list pin $lane0_register D] \
  ${lane0_group}_mux0 S {new rev2_lane0_class5_n} \
  ${lane0_group}_mux0 X {new rev2_lane0_level_k0} \
  $lane0_register D {new rev2_lane0_level_k0}]

# Lane 1's term enters at the hold input of the gate that drives its level_k[0] D net. That gate is
# ~((A1 | A2) & B1), where A2 = ~(load & class_value != 0). B1 is ANDed with (A2 | class_value < 31), which
# clears it exactly when a pair loads a class_value of 31 or more; A2 serves as the load because class 5
# implies a non-zero class_value.
set lane1_gate _39540_
set lane1_group spare_lane1_band2
set lane1_moves [list \
  ${lane1_group}_nand0 A {net net2267} \
  ${lane1_group}_nand0 B {net _18175_} \
  ${lane1_group}_nand0 Y {new rev2_lane1_low_n} \
  ${lane1_group}_nand1 A {net _16281_} \
  ${lane1_group}_nand1 B {new rev2_lane1_low_n} \
  ${lane1_group}_nand1 Y {new rev2_lane1_high_or_low} \
  ${lane1_group}_nor3 A {new rev2_lane1_high_or_low} \
  ${lane1_group}_nor3 B {net net8402} \
  ${lane1_group}_nor3 Y {new rev2_lane1_below31} \
  ${lane1_group}_oai0 A1 {net _18183_} \
  ${lane1_group}_oai0 A2 {new rev2_lane1_below31} \
  ${lane1_group}_oai0 B1 [list pin $lane1_gate B1] \
  ${lane1_group}_oai0 Y {new rev2_lane1_hold_n} \
  ${lane1_group}_inv0 A {new rev2_lane1_hold_n} \
  ${lane1_group}_inv0 Y {new rev2_lane1_hold} \
  $lane1_gate B1 {new rev2_lane1_hold}]

# Lane 2 selects 1 in place of the released D value with a spare mux whose other input is the group's
# tie-high. Lane 3 ORs the term into the D value with an AOI21 and an inverter.
set lane2_register {u_lane\[2\].u_lane.u_codebook.level_k\[0\]$_DFFE_PP0P_}
set lane2_group spare_lane2_band0
set lane2_moves [list \
  ${lane2_group}_nand0 A {net u_lane\[2\].u_lane.u_classify.class_value\[3\]} \
  ${lane2_group}_nand0 B {net u_lane\[2\].u_lane.u_classify.class_value\[4\]} \
  ${lane2_group}_nand0 Y {new rev2_lane2_bits43_n} \
  ${lane2_group}_nor0 A {new rev2_lane2_bits43_n} \
  ${lane2_group}_nor0 B {net _18423_} \
  ${lane2_group}_nor0 Y {new rev2_lane2_low} \
  ${lane2_group}_oai0 A1 {net _16800_} \
  ${lane2_group}_oai0 A2 {new rev2_lane2_low} \
  ${lane2_group}_oai0 B1 {net _18377_} \
  ${lane2_group}_oai0 Y {new rev2_lane2_class5_n} \
  ${lane2_group}_mux0 A0 [list pin ${lane2_group}_tiehi0 L_HI] \
  ${lane2_group}_mux0 A1 [list pin $lane2_register D] \
  ${lane2_group}_mux0 S {new rev2_lane2_class5_n} \
  ${lane2_group}_mux0 X {new rev2_lane2_level_k0} \
  $lane2_register D {new rev2_lane2_level_k0}]

set lane3_register {u_lane\[3\].u_lane.u_codebook.level_k\[0\]$_DFFE_PP0P_}
set lane3_group spare_lane3_band2
set lane3_moves [list \
  ${lane3_group}_nand0 A {net _17083_} \
  ${lane3_group}_nand0 B {net _18668_} \
  ${lane3_group}_nand0 Y {new rev2_lane3_low_n} \
  ${lane3_group}_nor0 A {net u_lane\[3\].u_lane.u_classify.class_value\[5\]} \
  ${lane3_group}_nor0 B {net _17327_} \
  ${lane3_group}_nor0 Y {new rev2_lane3_high_n} \
  ${lane3_group}_nand1 A {new rev2_lane3_high_n} \
  ${lane3_group}_nand1 B {new rev2_lane3_low_n} \
  ${lane3_group}_nand1 Y {new rev2_lane3_class5} \
  ${lane3_group}_aoi0 A1 {net _18623_} \
  ${lane3_group}_aoi0 A2 {new rev2_lane3_class5} \
  ${lane3_group}_aoi0 B1 [list pin $lane3_register D] \
  ${lane3_group}_aoi0 Y {new rev2_lane3_level_k0_n} \
  ${lane3_group}_inv0 A {new rev2_lane3_level_k0_n} \
  ${lane3_group}_inv0 Y {new rev2_lane3_level_k0} \
  $lane3_register D {new rev2_lane3_level_k0}]

# REVISION BIT 1
# METAL reads 2. The bit's tie-high and tie-low exchange their nets, and bit 0 stays at its tie-low.
set revision_moves [list \
  {u_revision_bit\[1\].u_bit.u_tie_high} L_HI {pin {u_revision_bit\[1\].u_bit.u_tie_low} L_LO} \
  {u_revision_bit\[1\].u_bit.u_tie_low} L_LO {pin {u_revision_bit\[1\].u_bit.u_tie_high} L_HI}]

set metal_moves [concat $lane0_moves $lane1_moves $lane2_moves $lane3_moves $revision_moves]

# Spares that the revision takes, by lane, for the spare report
set metal_used_spares [dict create \
  lane0 [list ${lane0_group}_nand0 ${lane0_group}_nand1 ${lane0_group}_nor0 ${lane0_group}_nand2 \
    ${lane0_group}_nand3 ${lane0_group}_mux0] \
  lane1 [list ${lane1_group}_nand0 ${lane1_group}_nand1 ${lane1_group}_nor3 ${lane1_group}_oai0 ${lane1_group}_inv0] \
  lane2 [list ${lane2_group}_nand0 ${lane2_group}_nor0 ${lane2_group}_oai0 ${lane2_group}_mux0] \
  lane3 [list ${lane3_group}_nand0 ${lane3_group}_nor0 ${lane3_group}_nand1 ${lane3_group}_aoi0 ${lane3_group}_inv0]]
