# Release 1.1 functional ECO on the routed top

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set block [ord::get_db_block]

# Change the netlist with the global route following
global_route -start_incremental
source $::env(TOP_FLOW_DIR)/eco_logic.tcl

# Place the new cells in free sites next to what they connect
# A cell that drives a macro pin goes to that pin, and a cell that the patch
# gives a point goes there. Any other goes to the mean of the pins on its nets
# of up to 8 pins, or of all its nets where it has none. The fill cells
# around those points are taken out, and every other cell is locked, so that
# only new cells move and the rest of release 1.0's placement stays.
proc pin_point {iterm} {
  set inst [$iterm getInst]
  set box [expr {[[$inst getMaster] isBlock] ? [$iterm getBBox] : [$inst getBBox]}]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc neighbour_mean {inst max_pins} {
  set x 0
  set y 0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [llength [$net getITerms]] > $max_pins} {
      continue
    }
    foreach other [$net getITerms] {
      if {[$other getInst] eq $inst || ![[$other getInst] isPlaced]} {
        continue
      }
      if {[[[$other getInst] getMaster] isBlock]} {
        return [pin_point $other]
      }
      lassign [pin_point $other] px py
      incr x $px
      incr y $py
      incr count
    }
  }
  if {$count == 0} {
    return {}
  }
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}

set micron [$block getDbUnitsPerMicron]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set targets {}
foreach inst $::added {
  if {[dict exists $::anchors $inst]} {
    set point [dict get $::anchors $inst]
  } else {
    set point [neighbour_mean $inst 8]
  }
  if {![llength $point]} {
    set point [neighbour_mean $inst 1000000]
  }
  if {![llength $point]} {
    error "eco_patch: no placed neighbour for [$inst getName]"
  }
  $inst setLocation {*}$point
  $inst setPlacementStatus PLACED
  lappend targets $inst $point
}

# Legalize, taking out more fill around the targets after each failure
# The SRAM enable gates crowd the macros' pin channels, where 3 um and one row
# either side left three of them without a site on release 1.0's database.
set placed 0
foreach scale {1 2 4} {
  set reach_x [expr {3 * $scale * $micron}]
  set reach_y [expr {$scale * $row_height}]
  foreach {inst point} $targets {
    lassign $point x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
  set fill_removed 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
      continue
    }
    set box [$inst getBBox]
    foreach {new point} $targets {
      lassign $point x y
      if {[$box xMax] > $x - $reach_x && [$box xMin] < $x + $reach_x
          && [$box yMax] > $y - $reach_y && [$box yMin] < $y + $row_height + $reach_y} {
        lappend ::removed "[$inst getName] [[$inst getMaster] getName]"
        odb::dbInst_destroy $inst
        incr fill_removed
        break
      }
    }
  }
  puts "eco_patch: $fill_removed fill cells taken out within [expr {3 * $scale}] um and $scale rows of the new cells"
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $::added $inst] < 0} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set failed [catch {detailed_placement -max_displacement [list [expr {500 * $scale}] [expr {100 * $scale}]]} message]
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  if {!$failed} {
    set placed 1
    break
  }
  puts "eco_patch: legalization failed ($message)"
}
if {!$placed} {
  error "eco_patch: the new cells found no sites"
}
foreach inst $::added {
  lassign [$inst getLocation] x y
  puts "eco_patch: placed [$inst getName] at [expr {double($x) / $micron}] [expr {double($y) / $micron}]"
}

# Route the changed nets again
foreach {name net} $::touched {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco_patch: [dict size $::touched] nets to route again"
global_route -end_incremental

# Route, and on a pin without access route that cell's nets again too
for {set attempt 1} {$attempt <= 3} {incr attempt} {
  if {![catch {detailed_route -output_drc $::env(REPORTS_DIR)/eco_patch_drc.rpt -verbose 1} message]} {
    break
  }
  if {$attempt == 3} {
    error $message
  }
  set nets 0
  foreach word [regexp -all -inline {[^\s()]+} $message] {
    set inst [$block findInst [file dirname $word]]
    if {$inst eq "NULL"} {
      set inst [$block findInst $word]
    }
    if {$inst eq "NULL"} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr nets
      }
    }
  }
  puts "eco_patch: detailed routing stopped on attempt $attempt, $nets nets routed again"
  if {$nets == 0} {
    error $message
  }
}

# Fill again and connect the supplies of the new cells
filler_placement $::env(FILL_CELLS)
global_connect
if {![design_is_routed]} {
  error "eco_patch: the design has unrouted nets"
}
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
puts "eco_patch: wrote 5_route.odb"

# List the cells that the patch added and removed, for the frozen table
set channel [open $::env(RESULTS_DIR)/eco_patch_cells.txt w]
foreach inst $::added {
  puts $channel "added [$inst getName] [[$inst getMaster] getName]"
}
foreach entry $::removed {
  puts $channel "removed $entry"
}
close $channel
