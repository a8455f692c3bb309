# Tile abstract and timing view of one corner

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set stage $::env(VIEW_STAGE)
set corner $::env(CORNERS)
read_db $::env(RESULTS_DIR)/$stage.odb

# Read the constraints without drivers, which write_timing_model would add to every arc
set ::env(SDC_WITHOUT_DRIVERS) 1
set ::clock_tree_built [expr {[string match 4_* $stage] || [string match 5_* $stage] || [string match 6_* $stage]}]
read_sdc $::env(CONSTRAINTS_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
if {[file exists $::env(RESULTS_DIR)/$stage.spef]} {
  read_spef $::env(RESULTS_DIR)/$stage.spef
} else {
  estimate_parasitics -placement
}

# Write the views
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name shf_tile_$corner $::env(RESULTS_DIR)/shf_tile_$corner.lib
puts "tile_views: wrote shf_tile_$corner.lib from $stage"
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/shf_tile.lef
  puts "tile_views: wrote shf_tile.lef from $stage"
}
