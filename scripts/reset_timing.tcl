# Reset pin and port register timing

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(MEASURE_ODB) $::env(MEASURE_SDC)
proc read_wires {} {
  if {[info exists ::env(MEASURE_SPEF)]} {
    read_spef $::env(MEASURE_SPEF)
  } else {
    estimate_parasitics -global_routing
  }
}
read_wires

# Read the constraints again on these wires, so that the port budgets count
# from the mean arrival that they give, as in sign-off
# The wires are read once more after them, because a port load set after
# the wires is timed wrongly until they are read again.
set ::clock_tree_built 1
read_sdc $::env(MEASURE_CONSTRAINTS)
set_propagated_clock [all_clocks]
read_wires
set corner [lindex $::env(CORNERS) 0]
set limit_ps 50.0

proc arrival {pin edge} {
  return [expr {[get_property $pin arrival_${edge}_rise] * 1.0}]
}

# Report the worst setup and hold paths
foreach {delay kind} {max setup min hold} {
  set worst {}
  foreach path [find_timing_paths -path_delay $delay] {
    lappend worst [list [get_property $path slack] [get_full_name [get_property $path endpoint]]]
  }
  puts [format "reset_timing: %s worst %s slack %.1f ps at %s" $corner $kind {*}[lindex [lsort -real -index 0 $worst] 0]]
}
puts [format "reset_timing: %s total negative setup slack %.1f ps" $corner [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]

# Report the slack of the ports that the core reset gates
foreach port {cmd_ready rf0_req rf1_req} {
  set path [find_timing_paths -to [get_ports $port] -path_delay max]
  if {![llength $path]} {
    error "reset_timing: no path to $port"
  }
  puts [format "reset_timing: %s %s slack %.1f ps from %s" $corner $port [get_property $path slack] \
    [get_full_name [get_property $path startpoint]]]
  report_checks -to [get_ports $port] -path_delay max -format full_clock
}

# Report each reset pin into its synchronizers
foreach {port sync} {
  rst_n u_core_reset_sync.u_sync.stage1_q*
  ring_rst_n u_ring_reset_seen_sync.u_sync.stage1_q*
  ring_rst_n u_ring_reset_sync.u_sync.stage1_q*
} {
  set cell [get_cells $sync]
  set clock_pin [get_pins -of_objects $cell -filter "is_register_clock == 1"]
  set path [find_timing_paths -from [get_ports $port] -to [get_pins [get_full_name $cell]/D] -path_delay max]
  if {![llength $path]} {
    error "reset_timing: no path from $port to $sync"
  }
  set data [expr {[get_property [lindex [get_property $path points] end] arrival] * 1.0}]
  set required [expr {$data + [get_property $path slack]}]
  puts [format "reset_timing: %s %s to %s slack %.1f ps, arrival %.1f ps, required %.1f ps, clock %.1f to %.1f ps" \
    $corner $port [get_full_name $cell] [get_property $path slack] $data $required \
    [arrival $clock_pin min] [arrival $clock_pin max]]
  report_checks -from [get_ports $port] -to [get_pins [get_full_name $cell]/D] -path_delay min_max -format full_clock
}

# Report each reset pin at every cell that it reaches through buffers,
# the scan bypass beside each synchronizer among them
# Only late arrivals are kept, because the hold false path on both pins
# leaves their early arrivals untimed.
source [file dirname [info script]]/reset_loads.tcl
foreach port {rst_n ring_rst_n} {
  set loads [reset_loads [get_nets $port]]
  if {![llength $loads]} {
    error "reset_timing: $port reaches no cell"
  }
  foreach pin $loads {
    set cell [get_cells -of_objects $pin]
    puts [format "reset_timing: %s %s at %s (%s), late arrival %.1f ps falling, %.1f ps rising" $corner $port \
      [get_full_name $pin] [get_name [get_lib_cells -of_objects $cell]] \
      [get_property $pin arrival_max_fall] [get_property $pin arrival_max_rise]]
  }
}

# Collect the registers on clk and their mean clock arrival
set registers {}
set clk_cells {}
foreach pin [all_registers -clock clk -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {![[[sta::sta_to_db_inst $cell] getMaster] isBlock]} {
    lappend registers $pin
    dict set clk_cells [get_full_name $cell] 1
  }
}
set total 0.0
foreach pin $registers {
  set total [expr {$total + [arrival $pin max]}]
}
set mean [expr {$total / [llength $registers]}]
puts [format "reset_timing: %s %d registers on clk, mean clock arrival %.1f ps" $corner [llength $registers] $mean]

# Find the registers on clk that start or end a port path
set port_cells {}
foreach {search end} [list [list -from [all_inputs -no_clocks]] endpoint [list -to [all_outputs]] startpoint] {
  foreach path [find_timing_paths {*}$search -path_delay max -group_path_count 1000000 \
      -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set point [get_property $path $end]
    set cell [get_cells -quiet -of_objects $point]
    if {[llength $cell] && [dict exists $clk_cells [get_full_name $cell]]} {
      dict set port_cells [get_full_name $cell] 1
    }
  }
}

# Report the port registers furthest from the mean
set offsets {}
foreach name [dict keys $port_cells] {
  set pin [get_pins -of_objects [get_cells $name] -filter "is_register_clock == 1"]
  lappend offsets [list $name [expr {[arrival $pin max] - $mean}]]
}
set beyond 0
foreach item $offsets {
  if {abs([lindex $item 1]) > $limit_ps} {
    incr beyond
  }
}
set sorted [lsort -real -index 1 $offsets]
puts [format "reset_timing: %s %d port registers, %.1f to %+.1f ps from the mean, %d beyond %.0f ps" $corner \
  [llength $offsets] [lindex $sorted 0 1] [lindex $sorted end 1] $beyond $limit_ps]
foreach item [concat [lrange $sorted 0 4] [lrange $sorted end-9 end]] {
  puts [format "reset_timing:   %s %+.1f ps" {*}$item]
}

# Report the leaf nets that clock port registers beyond the limit
set leaves {}
foreach item $offsets {
  lassign $item name offset
  if {abs($offset) <= $limit_ps} {
    continue
  }
  set pin [get_pins -of_objects [get_cells $name] -filter "is_register_clock == 1"]
  dict lappend leaves [get_full_name [get_nets -of_objects $pin]] $offset
}
dict for {net values} $leaves {
  set values [lsort -real $values]
  puts [format "reset_timing:   leaf %s %d beyond, %+.1f to %+.1f ps" $net [llength $values] [lindex $values 0] [lindex $values end]]
}
