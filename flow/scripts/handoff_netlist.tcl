# Abstract and netlists

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set design $::env(DESIGN_NAME)
set folder $::env(HANDOFF_DIR)
read_db $::env(HANDOFF_ODB)

# Timing netlist without fill, tap and decap cells, as ORFS writes 6_final.v
# It is written ahead of the supply ports below, which have no wires in the SPEF.
write_verilog -remove_cells [find_physical_only_masters] $folder/$design.v
puts "handoff: wrote $design.v"

# Give a level without supply ports a port of each supply on its top straps
# The top's grid ends in M9 straps, where the bumps land, and has no pins of
# its own. The ports live only in this session's copy of the database.
set block [ord::get_db_block]
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if {$net eq "NULL" || [llength [$net getBTerms]]} {
    continue
  }
  set top_layer [[ord::get_db_tech] findLayer $::env(HANDOFF_SUPPLY_LAYER)]
  set bterm [odb::dbBTerm_create $net $net_name]
  $bterm setIoType INOUT
  $bterm setSigType [$net getSigType]
  set shapes 0
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] eq $top_layer && ![$box isVia]} {
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin $top_layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        $bpin setPlacementStatus FIRM
        incr shapes
      }
    }
  }
  if {$shapes == 0} {
    error "handoff: $net_name has no strap on $::env(HANDOFF_SUPPLY_LAYER)"
  }
  puts "handoff: $net_name port on its $shapes straps on $::env(HANDOFF_SUPPLY_LAYER)"
}

write_abstract_lef -bloat_occupied_layers $folder/$design.lef
puts "handoff: wrote $design.lef"

# Physical netlist with every cell and the supply connections
write_verilog -include_pwr_gnd $folder/${design}_physical.v
puts "handoff: wrote ${design}_physical.v"
