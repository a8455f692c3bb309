# Dibbler-SHF clock tree balanced on a global route

source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_1_cts.odb 4_cts.sdc
source $::env(TOP_FLOW_DIR)/pre_route.tcl

# Balance the gates, free leaves and tiles again on the global route's wires
# The placement's estimate draws a clock net straight across the tile row,
# where the tiles leave only M7 free, so the routed tree reached the converter
# and operand branches 30 to 50 ps later than the estimate against the rest
# (run 024), and their registers missed hold against the tiles. The balance
# runs in a session of its own: left in the routing stage's session, its
# incremental global routes made the repair after them fail (EST-0104).
source $::env(TOP_FLOW_DIR)/sram_clock.tcl
source $::env(TOP_FLOW_DIR)/gate_clock.tcl
source $::env(TOP_FLOW_DIR)/route_taps.tcl
set block [ord::get_db_block]
set clock_root [[$block findBTerm clk] getNet]
global_route {*}$::env(GLOBAL_ROUTE_ARGS)
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
set gate_clock::on_global_route 1
global_route -start_incremental
gate_clock::balance $clock_root 20

# Move the branches still off the mean by measured arrival
route_taps::refine $clock_root 20 60 5

set channel [open $::env(TILE_LATENCY_FILE)]
set tile_latency [string trim [read $channel]]
close $channel
set tile_buffers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "shf_tile"} {
    dict set tile_buffers [$inst getName] [[sram_clock::driver [[$inst findITerm clk] getNet]] getInst]
  }
}
gate_clock::balance_tiles $clock_root $tile_buffers $tile_latency 15
global_route -end_incremental
set gate_clock::on_global_route 0

# Write the balanced tree where the routing stage reads it
# The global route of this step is dropped, and the routing stage routes the
# balanced tree again from the start.
orfs_write_db $::env(RESULTS_DIR)/4_cts.odb
