# Dibbler-SHF scan chains by location

source $::env(FLOW_SCRIPTS_DIR)/scan_chains.tcl
scan_chains::stitch_top $::env(TILE_SCAN_LENGTH)

# Check supplies and macros
source $::env(FLOW_SCRIPTS_DIR)/check_design.tcl
