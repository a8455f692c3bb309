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

# Record the registers' mean clock latency from the clock pin
# The top balances its tree to it, because the timing view hides it in the arcs.
set total 0.0
set count 0
foreach pin [all_registers -clock_pins] {
  set total [expr {$total + [get_property $pin arrival_max_rise]}]
  incr count
}
if {$count == 0} {
  error "tile_views: no register clock pins"
}
set latency [format %.1f [expr {$total / $count}]]
set channel [open $::env(RESULTS_DIR)/shf_tile_${corner}_latency.txt w]
puts $channel $latency
close $channel
puts "tile_views: mean clock latency $latency ps over $count registers at $corner"
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/shf_tile.lef
  puts "tile_views: wrote shf_tile.lef from $stage"
}
