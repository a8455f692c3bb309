# Slew and hold repair with new cells on the routed database

source $::env(SCRIPTS_DIR)/load.tcl

# Repair only hold in a pass under one of sign-off's modes
# The flow's constraints time scan_in[17] against clk, while it reaches a
# ring_clk flop, so the hold of that path showed only in shift mode (run 026).
# Such a pass loads no constraints before the mode's own: read over the flow's,
# the shift mode's stopped OpenSTA on an input delay's reference pin (ORD-2018).
set hold_only [expr {[info exists ::env(ECO_HOLD_ONLY)] && $::env(ECO_HOLD_ONLY)}]
if {$hold_only} {
  set channel [open $::env(RESULTS_DIR)/eco_mode.sdc w]
  puts $channel "# constraints are read from ECO_SDC"
  close $channel
  load_design 5_route.odb eco_mode.sdc
} else {
  load_design 5_route.odb 5_route.sdc
}
set block [ord::get_db_block]

# Bar the cells that the flow excludes
# ORFS sets them in each stage's script rather than in load_design, and without
# them the slew repair below took HB1xp67 delay cells as wire buffers on nets of
# 86 um, whose loads then reached 0.344 ns (runs 026 and 027).
set_dont_use $::env(DONT_USE_CELLS)

# Read the constraints again with the tree built
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]

# Read the routed wires for each corner, from eco_extract.tcl
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/eco_extracted.spef
}

# Count the pins over the slew limit and the endpoints under the hold margin
# Threshold swaps can neither split a net nor add the delay that these need,
# so cells are added or resized.
set margin [expr {[info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : $::env(HOLD_SLACK_MARGIN)}]
set misses [llength [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max $margin]]
set slews [sta::max_slew_violation_count]
puts "eco_hold: $slews pins over the slew limit, $misses hold endpoints under $margin ps"
report_worst_slack -min

# Leave slew to the first pass
if {$hold_only} {
  set slews 0
}

# Count the level's own clock repairs, if it has any
set clock_repairs 0
if {!$hold_only && [info exists ::env(ECO_CLOCK_TCL)]} {
  source $::env(ECO_CLOCK_TCL)
  set clock_repairs [eco_clock::count]
}
if {$misses == 0 && $slews == 0 && $clock_repairs == 0} {
  puts "eco_hold: nothing to repair, the database is left as it is"
  exit
}

# Take out the fill, so that delay cells find room
set existing {}
foreach inst [$block getInsts] {
  dict set existing [$inst getName] [[$inst getMaster] getName]
}
remove_fillers

# Repair the clock first, so that hold is repaired on the clock that stays
global_route -start_incremental
if {$clock_repairs > 0} {
  eco_clock::repair
}

# Repair slew with buffers on the global route's wires
if {$slews > 0} {
  repair_design -slew_margin 10
}

# Put delay cells in front of the endpoints under the hold margin
# The installed tools' hold repair does not end once it stops gaining (runs 037
# and 038), and before that it left endpoints under the margin that it tried
# again and again (RSZ-0064), among them tile outputs into the converter with
# 750 ps of setup to spare (run 026). A delay cell, which costs up to 60 ps of
# setup at SS, goes on the load pin nearest the endpoint along the short path
# whose setup slack is over 100 ps. The paths' pins are named before any slack
# is read, since reading one frees the paths found.
unset_dont_use [get_lib_cells HB4xp67_ASAP7_75t_L]
set mended 0
for {set round 1} {$round <= 4} {incr round} {
  set short_paths {}
  foreach path [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 -slack_max $margin] {
    set names {}
    foreach point [get_property $path points] {
      lappend names [get_full_name [get_property $point pin]]
    }
    lappend short_paths [lreverse $names]
  }
  set targets {}
  foreach names $short_paths {
    foreach name $names {
      set pin [get_pins -quiet $name]
      if {![llength $pin] || [get_property $pin direction] ne "input" || [get_property $pin is_register_clock]} {
        continue
      }
      set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
      if {[[$inst getMaster] isBlock] && $name ne [lindex $names 0]} {
        continue
      }
      if {[get_property $pin slack_max] > 100} {
        dict set targets $name 1
        break
      }
    }
  }
  puts "eco_hold: round $round, [llength $short_paths] endpoints under $margin ps, [dict size $targets] delay cells to add"
  foreach name [dict keys $targets] {
    insert_buffer -buffer_cell HB4xp67_ASAP7_75t_L -load_pins [get_pins $name] \
      -buffer_name eco_hold_mend_$mended -net_name eco_hold_mend_net_$mended
    incr mended
  }
  if {![dict size $targets]} {
    break
  }
}

# Legalize only the new and resized cells
# A swap between threshold flavors keeps the layout, so it keeps its wires.
proc layout_of {master} {
  regsub {_ASAP7_75t_(L|R|SL)$} $master {} stem
  return $stem
}
set locked {}
set added {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {![dict exists $existing $name] || [layout_of [dict get $existing $name]] ne [layout_of $master]
      || ($clock_repairs > 0 && [dict exists $eco_clock::moved $name])} {
    lappend added $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
puts "eco_hold: [llength $added] cells added or resized"

# Route again the nets of the new and resized cells and of the cells beside them
# On the routed top, the incremental detailed routing once stopped on a pin
# without access (DRT-1231) on a net that the ECO had not touched. The nets of
# cells beside new ones are therefore routed again too, and so are the nets
# that an earlier attempt stopped on (eco_reroute_nets.txt).
proc add_nets {inst} {
  global rerouted
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    dict set rerouted [$net getName] $net
  }
}
set rerouted {}
set reach [expr {[info exists ::env(ECO_REROUTE_REACH)] ? $::env(ECO_REROUTE_REACH) : 1.0}]
set micron [$block getDbUnitsPerMicron]
set reach_dbu [expr {round($reach * $micron)}]

# Index the standard cells in squares of 5 um by their lower left corner
set square [expr {5 * $micron}]
set squares {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  dict lappend squares "[expr {[$box xMin] / $square}],[expr {[$box yMin] / $square}]" $inst
}

# Collect the cells whose outline comes within reach of a new or resized one
set beside {}
foreach inst $added {
  add_nets $inst
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] - $reach_dbu}]
  set y0 [expr {[$box yMin] - $reach_dbu}]
  set x1 [expr {[$box xMax] + $reach_dbu}]
  set y1 [expr {[$box yMax] + $reach_dbu}]
  for {set i [expr {($x0 - $square) / $square}]} {$i <= $x1 / $square} {incr i} {
    for {set j [expr {($y0 - $square) / $square}]} {$j <= $y1 / $square} {incr j} {
      if {![dict exists $squares "$i,$j"]} {
        continue
      }
      foreach neighbor [dict get $squares "$i,$j"] {
        set other [$neighbor getBBox]
        if {[$other xMax] >= $x0 && [$other xMin] <= $x1 && [$other yMax] >= $y0 && [$other yMin] <= $y1} {
          dict set beside [$neighbor getName] $neighbor
        }
      }
    }
  }
}
# Keep the clock and the wide nets of the cells beside them, since a clock net
# routed again would move its registers' arrival.
dict for {name neighbor} $beside {
  foreach iterm [$neighbor getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [llength [$net getITerms]] > 30} {
      continue
    }
    dict set rerouted [$net getName] $net
  }
}

# Route again the clock nets whose pins the clock repair moved
if {$clock_repairs > 0} {
  foreach name [dict keys $eco_clock::touched] {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
      dict set rerouted $name $net
    }
  }
}
set stopped_file $::env(RESULTS_DIR)/eco_reroute_nets.txt
if {[file exists $stopped_file]} {
  set channel [open $stopped_file]
  foreach name [split [string trim [read $channel]] \n] {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
      dict set rerouted $name $net
    }
  }
  close $channel
}
dict for {name net} $rerouted {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco_hold: [dict size $beside] cells beside them, [dict size $rerouted] nets to route again"
global_route -end_incremental

# Keep the nets of any pin that the router stops on, for the next attempt
if {[catch {detailed_route -output_drc $::env(REPORTS_DIR)/eco_hold_drc.rpt -verbose 1} message]} {
  set found {}
  foreach word [regexp -all -inline {[^\s()]+} $message] {
    set inst [$block findInst [file dirname $word]]
    if {$inst eq "NULL"} {
      set inst [$block findInst $word]
    }
    if {$inst ne "NULL"} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
          lappend found [$net getName]
        }
      }
    }
  }
  puts "eco_hold: detailed routing stopped, [llength $found] nets kept for the next attempt"
  if {[llength $found]} {
    set channel [open $stopped_file a]
    puts $channel [join [lsort -unique $found] \n]
    close $channel
  }
  error $message
}

# Fill again and connect the supplies of the new cells
filler_placement $::env(FILL_CELLS)
global_connect
if {![design_is_routed]} {
  error "eco_hold: the design has unrouted nets"
}
report_worst_slack -min
puts "eco_hold: [sta::max_slew_violation_count] pins over the slew limit left"
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
