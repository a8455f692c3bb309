# Dibbler-SHF routing layers of the clock tree

# Route the clock nets on M4 to M7
# Left to the router, the tree's wires lay mostly on M2 to M4, at up to 46
# ohm/um against M5's 19, which the tree was balanced for. A converter leaf
# then took 119 ps at FF, and its registers missed hold by 42.7 ps.
set_routing_layers -clock M4-M7
