# Crossbar tile scan chains by location

source $::env(FLOW_SCRIPTS_DIR)/scan_chains.tcl
scan_chains::stitch $::env(SCAN_CHAINS)

# Check supplies and macros
source $::env(FLOW_SCRIPTS_DIR)/check_design.tcl
