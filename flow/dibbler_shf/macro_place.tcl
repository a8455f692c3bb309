# Dibbler-SHF macro placement

source $::env(RESULTS_DIR)/floorplan_plan.tcl
set block [ord::get_db_block]

# Lock every macro in its planned place, so that the macro placer leaves it there
# Names keep the generate blocks' indices, escaped or not

# Place the tiles in one row, in the order of their index
set placed 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if {$master eq "shf_tile"} {
    if {![regexp {g_tile\\?\[(\d+)\\?\]} $name -> tile]} {
      error "macro_place: no tile index in $name"
    }
    place_macro -macro_name $name -location [lindex $plan_tiles $tile] -orientation R0 -exact
    $inst setPlacementStatus LOCKED
    incr placed
  }

  # Place each SRAM by its bank and its half of the element
  if {$master eq "fakeram7_64x256"} {
    if {![regexp {g_bank\\?\[(\d+)\\?\].*u_sram_(\d)} $name -> bank macro]} {
      error "macro_place: no bank in $name"
    }
    lassign [dict get $plan_srams [list $bank $macro]] x y orient
    place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus LOCKED
    incr placed
  }
}
puts "macro_place: placed $placed macros"
if {$placed != 24} {
  error "macro_place: expected 8 tiles and 16 SRAMs, placed $placed"
}
