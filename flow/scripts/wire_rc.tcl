# Wire parasitics for estimates

source $::env(PLATFORM_DIR)/setRC.tcl

# Estimate clock wires on M5, where the tree is routed. The platform's default
# of 51 ohm/um overstates them by more than twice and unbalances the tree.
set_wire_rc -clock -layer M5
