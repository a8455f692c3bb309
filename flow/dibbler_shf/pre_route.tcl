# Dibbler-SHF global route settings

# Route the clock nets on M4 to M7
# Left to the router, the tree's wires lay mostly on M2 to M4, at up to 46
# ohm/um against M5's 19, which the tree was balanced for. A converter leaf
# then took 119 ps at FF, and its registers missed hold by 42.7 ps.
set_routing_layers -clock M4-M7

# Repair hold on the global route to the flow's 20 ps
# At 30 ps (run 025) the repair found 5,036 endpoints under the margin, and
# after 90 minutes it was still trying endpoints that it could not improve.
# The cell ECO after routing mends what routing then takes back.
