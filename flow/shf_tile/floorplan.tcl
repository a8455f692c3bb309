# Crossbar tile pins and scan flops

source $::env(FLOW_SCRIPTS_DIR)/scan_chains.tcl
source $::env(FLOW_SCRIPTS_DIR)/pins.tcl

# South edge
# Each output's selects lie next to the staging element of the same index, under
# the output's own column. Scan chain 0 runs from the west end to the center and
# chain 1 from the center to the east end.
set south {scan_in[0]}
for {set index 0} {$index < 64} {incr index} {
  if {$index == 32} {
    lappend south {scan_out[0]} clk rst_n stage_valid scan_mode scan_en {scan_in[1]}
  }
  for {set bit 0} {$bit < 6} {incr bit} {
    lappend south "stage_select\[[expr {$index * 6 + $bit}]\]"
  }
  for {set bit 0} {$bit < 4} {incr bit} {
    lappend south "stage_data\[[expr {$index * 4 + $bit}]\]"
  }
}
lappend south {scan_out[1]}
set die [[ord::get_db_block] getDieArea]
set die_width [expr {[$die dx] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
place_edge $south south M5 0.5 [expr {$die_width - 0.5}]

# North edge
set north {}
for {set index 0} {$index < 64} {incr index} {
  if {$index == 32} {
    lappend north xbar_valid
  }
  for {set bit 0} {$bit < 4} {incr bit} {
    lappend north "xbar_data\[[expr {$index * 4 + $bit}]\]"
  }
}
place_edge $north north M5 0.5 [expr {$die_width - 0.5}]

# Gates at LVT
source $::env(FLOW_SCRIPTS_DIR)/lvt_swap.tcl

# Scan flops
scan_chains::swap_flops
scan_chains::stitch $::env(SCAN_CHAINS)
