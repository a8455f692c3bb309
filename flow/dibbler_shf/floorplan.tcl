# Dibbler-SHF pins and keep-out

source $::env(FLOW_SCRIPTS_DIR)/pins.tcl

# Generate the plan from the outline and the macros' sizes
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]
set plan_file $::env(RESULTS_DIR)/floorplan_plan.tcl
puts [exec python3 $::env(TOP_FLOW_DIR)/floorplan.py --die $die_width $die_height \
  --tile-lef $::env(TILE_LEF) --sram-lef $::env(SRAM_LEF) --out $plan_file]
source $plan_file

# Place pins by edge
place_edge $plan_south south M5 5 [expr {$die_width - 5}]
place_edge $plan_north north M5 {*}$plan_north_span
place_edge $plan_west west M4 {*}$plan_west_span

# Keep the monitor square free of cells
lassign $plan_keep_out x1 y1 x2 y2
set box [lmap value $plan_keep_out {expr {round($value * $dbu)}}]
odb::dbBlockage_create $block {*}$box

# Keep it free of wires and straps on M1 to M7
foreach layer_name {M1 M2 M3 M4 M5 M6 M7} {
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer_name] {*}$box
}
puts "floorplan: keep-out ($x1, $y1) to ($x2, $y2) um blocked for cells and M1 to M7"

# Cut the rows that cross a box, since taps and endcaps ignore blockages
proc cut_rows {block box} {
  lassign $box box_x1 box_y1 box_x2 box_y2
  set cut 0
  foreach row [$block getRows] {
    set bounds [$row getBBox]
    if {[$bounds yMax] <= $box_y1 || [$bounds yMin] >= $box_y2} {
      continue
    }
    if {[$bounds xMax] <= $box_x1 || [$bounds xMin] >= $box_x2} {
      continue
    }
    set site [$row getSite]
    set site_width [$site getWidth]
    set name [$row getName]
    set orient [$row getOrient]
    set spacing [$row getSpacing]
    set row_x1 [$bounds xMin]
    set row_x2 [$bounds xMax]
    set y [$bounds yMin]
    odb::dbRow_destroy $row
    set west_sites [expr {($box_x1 - $row_x1) / $site_width}]
    if {$west_sites > 0} {
      odb::dbRow_create $block ${name}_west $site $row_x1 $y $orient HORIZONTAL $west_sites $spacing
    }
    set east_x [expr {$row_x1 + (($box_x2 - $row_x1 + $site_width - 1) / $site_width) * $site_width}]
    set east_sites [expr {($row_x2 - $east_x) / $site_width}]
    if {$east_sites > 0} {
      odb::dbRow_create $block ${name}_east $site $east_x $y $orient HORIZONTAL $east_sites $spacing
    }
    incr cut
  }
  return $cut
}

puts "floorplan: cut [cut_rows $block $box] rows at the keep-out"

# Keep cells 3 um back from the SRAM pin edges
# With inverters and buffers placed right beside the pins, detailed routing
# found no path out of the route boxes along two SRAMs' pin edges (DRT-0255).
set sram [[ord::get_db] findMaster fakeram7_64x256]
set pin_room [expr {round(3.0 * $dbu)}]
set cut 0
foreach {slot place} $plan_srams {
  lassign $place x y orient
  set x1 [expr {round($x * $dbu)}]
  set x2 [expr {$x1 + [$sram getWidth]}]
  if {$orient eq "MY"} {
    set x2 [expr {$x2 + $pin_room}]
  } else {
    set x1 [expr {$x1 - $pin_room}]
  }
  set y1 [expr {round($y * $dbu)}]
  incr cut [cut_rows $block [list $x1 $y1 $x2 [expr {$y1 + [$sram getHeight]}]]]
}
puts "floorplan: cut $cut rows at the SRAMs and 3 um beside their pin edges"

# Gates at LVT
source $::env(FLOW_SCRIPTS_DIR)/lvt_swap.tcl

# Swap the top's flops for scan flops
# The top's chains join the tiles' with lockup latches and are stitched in a later step.
source $::env(FLOW_SCRIPTS_DIR)/scan_chains.tcl
scan_chains::swap_flops
