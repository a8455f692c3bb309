# Dibbler-SHF global route settings

# Route the clock nets on M4 to M7
# Left to the router, the tree's wires lay mostly on M2 to M4, at up to 46
# ohm/um against M5's 19, which the tree was balanced for. A converter leaf
# then took 119 ps at FF, and its registers missed hold by 42.7 ps.
set_routing_layers -clock M4-M7

# Repair hold on the global route to 30 ps rather than the flow's 20
# The routed wires took up to 15 ps more of hold at FF than the global route
# estimated (run 023), and 20 ps would leave too little for sign-off.
set ::env(HOLD_SLACK_MARGIN) 30
