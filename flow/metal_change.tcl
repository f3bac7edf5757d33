# LAYERS
# The revision may change wires and vias on these layers only. Sign-off's frozen table lists every other
# metal and via layer.
set metal_layers {Metal1 Via1 Metal2 Via2 Metal3}
set metal_route_bottom Metal2
set metal_route_top Metal3

# REVISION BIT 0
# METAL reads 1. The APB group's spare inverter takes the bit's tie-low output as its input and drives the
# bit's net, which the tie-low drove. Each move is an instance, its pin and the net it goes to: the net that
# a pin is on in the base, or a net by name, which is made if it does not exist.
set revision_tie_low {u_revision_bit\[0\].u_bit.u_tie_low}
set revision_spare spare_apb_inv0
set metal_moves [list \
  $revision_spare Y [list pin $revision_tie_low L_LO] \
  $revision_tie_low L_LO {net revision_bit0_tie_low} \
  $revision_spare A {net revision_bit0_tie_low}]
