# Top clock tree, before the builder
# The platform estimates clock wires at 51 ohm/um, while the tree is routed on
# M4 and above. M5's figures come much nearer.
set_wire_rc -clock -layer M5
