# Repair after routing by threshold voltage

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set block [ord::get_db_block]

# Read the constraints again with the tree built
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]

# Read the routed wires for each corner, from eco_extract.tcl
# One SPEF read for all corners left fast-corner hold a few ps from sign-off's.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/eco_extracted.spef
}

# Same cell in another threshold voltage, or the cell itself where there is none
# The flavors share one layout, so a swap needs no placement or routing.
proc flavor {master vt} {
  if {![regexp {^(.*_ASAP7_75t_)(L|R|SL)$} $master -> stem old]} {
    return $master
  }
  set lib_cells [get_lib_cells -quiet */$stem$vt]
  if {![llength $lib_cells]} {
    return $master
  }
  return $stem$vt
}

proc swap {inst vt} {
  set master [[$inst getMaster] getName]
  set target [flavor $master $vt]
  if {$target eq $master} {
    return 0
  }
  replace_cell [$inst getName] [lindex [get_lib_cells */$target] 0]
  return 1
}

# Pins over their slew limit, from the timer's own check
proc slew_violators {} {
  set report [sta::redirect_string_begin; report_check_types -max_slew -violators; sta::redirect_string_end]
  set pins {}
  foreach line [split $report \n] {
    if {[regexp {^\s*(\S+/\S+)\s+[-\d.]+\s+[-\d.]+\s+-[\d.]+\s+\(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    }
  }
  return [lsort -unique $pins]
}

# Drive every pin over its slew limit from the SLVT flavor of its driver
for {set pass 1} {$pass <= 3} {incr pass} {
  set pins [slew_violators]
  set swapped 0
  foreach pin $pins {
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects [get_pins $pin]] -filter "direction == output"] {
      incr swapped [swap [sta::sta_to_db_inst [get_cells -of_objects $driver]] SL]
    }
  }
  puts "eco: pass $pass, [llength $pins] pins over the slew limit, $swapped drivers to SLVT"
  if {$swapped == 0} {
    break
  }
}
puts "eco: [llength [slew_violators]] pins over the slew limit left"

# Speed up every gate on each path that misses setup
set setup_margin [expr {[info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 0}]
for {set pass 1} {$pass <= 4} {incr pass} {
  set swapped 0
  set paths [find_timing_paths -path_delay max -group_path_count 500 -slack_max $setup_margin]
  foreach path $paths {
    foreach point [get_property $path points] {
      set inst [sta::sta_to_db_inst [get_cells -of_objects [get_property $point pin]]]
      # Flops keep their flavor, but a lockup latch may start a path into a tile.
      if {$inst eq "NULL" || [[$inst getMaster] isBlock]} {
        continue
      }
      if {[[$inst getMaster] isSequential] && ![string match DLL* [[$inst getMaster] getName]]} {
        continue
      }
      incr swapped [swap $inst SL]
    }
  }
  puts "eco: pass $pass, [llength $paths] setup endpoints under $setup_margin ps, $swapped cells to SLVT"
  if {$swapped == 0} {
    break
  }
}

# Slow the last cell before each endpoint that misses hold
# The margin covers the few ps by which this extraction and sign-off's differ.
# A cell whose slower flavor puts a pin over the slew limit keeps its flavor:
# an RVT BUFx5 on a select net into tile 7 reached 0.332 ns at SS against
# 0.32 (run 029).
set hold_margin $::env(HOLD_SLACK_MARGIN)
set slew_base [sta::max_slew_violation_count]
set kept {}
for {set pass 1} {$pass <= 3} {incr pass} {
  set swapped 0
  set paths [find_timing_paths -path_delay min -group_path_count 200 -slack_max $hold_margin]
  set drivers {}
  foreach path $paths {
    set points [get_property $path points]
    lappend drivers [get_full_name [get_property [lindex $points end-1] pin]]
  }
  foreach name [lsort -unique $drivers] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects [get_pins $name]]]
    if {[[$inst getMaster] isSequential] || [dict exists $kept [$inst getName]]} {
      continue
    }
    set master [[$inst getMaster] getName]
    set vt [expr {[string match *_SL $master] ? "L" : "R"}]
    if {![swap $inst $vt]} {
      continue
    }
    if {[sta::max_slew_violation_count] > $slew_base} {
      replace_cell [$inst getName] [lindex [get_lib_cells */$master] 0]
      dict set kept [$inst getName] 1
      puts "eco: [$inst getName] keeps $master, since its slower flavor breaks the slew limit"
      continue
    }
    incr swapped
  }
  puts "eco: pass $pass, [llength $paths] hold endpoints under $hold_margin ps, $swapped cells slowed"
  if {$swapped == 0} {
    break
  }
}
puts "eco: [llength [slew_violators]] pins over the slew limit after the hold repair"

report_worst_slack -max
report_worst_slack -min
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
