# Routed wires for the ECO

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc

# Extract in a session of its own, which writes no database, because the
# extraction rewrites the wires' encoding with vias of its own.
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/eco_extracted.spef
