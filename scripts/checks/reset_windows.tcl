# Reset pin sampling windows

set root [file normalize [file dirname [info script]]/../..]

# Load one corner in each session. With SS, TT and FF loaded together, the
# timer put clk at the synchronizers 9 ps earlier at FF than sign-off does.
set check_corners [list $::env(CHECK_CORNER)]
source $root/scripts/checks/flat_design.tcl
set window_from [expr {[info exists ::env(CHECK_RESET_FROM_PS)] ? $::env(CHECK_RESET_FROM_PS) : 200}]
set window_to [expr {[info exists ::env(CHECK_RESET_TO_PS)] ? $::env(CHECK_RESET_TO_PS) : 600}]
set failed 0

# Read the top's constraints in func mode
set ::SIGNOFF_MODE func
set ::clock_tree_built 1
read_sdc $root/constraints/dibbler_shf.sdc
set_propagated_clock [all_clocks]

# Remove the hold exceptions on both reset pins in this session only. The
# timer keeps no early arrival behind them, and the window needs it.
unset_path_exceptions -hold -from [get_ports rst_n]
unset_path_exceptions -hold -from [get_ports ring_rst_n]
unset_path_exceptions -hold -from [get_clocks ring_clk] -to [get_clocks clk]
sta::worst_slack_cmd max
sta::worst_slack_cmd min

# Collect a pin's arrivals in ps at one corner, early or late, of data
# paths or of the rising edge of a propagated clock
proc arrivals {pin corner side kind} {
  set found {}
  foreach vertex [$pin vertices] {
    foreach edge {rise fall} {
      set paths [$vertex path_iterator $edge $side]
      while {[$paths has_next]} {
        set path [$paths next]
        set tag [$path tag]
        if {![regexp {^\S+ (\S+) } $tag -> tag_corner] || $tag_corner ne $corner} {
          continue
        }
        set is_clock [string match "*(clock prop)*" $tag]
        if {($kind eq "clock" && $is_clock && $edge eq "rise") || ($kind eq "data" && !$is_clock)} {
          lappend found [sta::time_sta_ui [$path arrival]]
        }
      }
      $paths finish
    }
  }
  if {![llength $found]} {
    error "reset_windows: no $side $kind arrival at [get_full_name $pin] at $corner"
  }
  if {$side eq "min"} {
    return [tcl::mathfunc::min {*}$found]
  }
  return [tcl::mathfunc::max {*}$found]
}

source $root/scripts/reset_loads.tcl

# Report each pin's delay to its loads. Times count from the input of the
# pin's driving cell, as the SDC's input delays do, so they include the
# driver's own delay into the pin's first cell, which is reported first.
foreach corner $check_corners {
  foreach port {clk rst_n ring_rst_n} {
    set port_pin [sta::get_port_pin [get_ports $port]]
    set kind [expr {$port eq "clk" ? "clock" : "data"}]
    set first {}
    foreach pin [get_pins -of_objects [get_nets $port] -filter "direction == input"] {
      lappend first [expr {[arrivals $pin $corner max $kind] - [arrivals $port_pin $corner max $kind]}]
    }
    puts [format "reset_windows: %s %s driver into the first cell %.1f ps late" $corner $port [tcl::mathfunc::min {*}$first]]
  }
  foreach port {rst_n ring_rst_n} {
    set port_pin [sta::get_port_pin [get_ports $port]]
    set loads [reset_loads [get_nets $port]]
    if {![llength $loads]} {
      error "reset_windows: $port reaches no cell"
    }
    foreach pin $loads {
      set early [expr {[arrivals $pin $corner min data] - [arrivals $port_pin $corner min data]}]
      set late [expr {[arrivals $pin $corner max data] - [arrivals $port_pin $corner max data]}]
      puts [format "reset_windows: %s %s at %s (%s) %.1f to %.1f ps after the pin" $corner $port \
        [get_full_name $pin] [get_property [get_lib_cells -of_objects [get_cells -of_objects $pin]] name] $early $late]
    }
  }
}

# Report where each synchronizer on clk samples its pin, counted from the
# rising edge at the clk pin in the same way. A change of the pin before the
# window's start is taken at that edge, and one after its end at the next edge.
foreach {port sync} {
  rst_n u_core_reset_sync.u_sync.stage1_q*
  ring_rst_n u_ring_reset_seen_sync.u_sync.stage1_q*
} {
  set cell [get_cells $sync]
  set data_pin [get_pins [get_full_name $cell]/D]
  set clock_pin [get_pins -of_objects $cell -filter "is_register_clock == 1"]
  set port_pin [sta::get_port_pin [get_ports $port]]
  set clk_pin [sta::get_port_pin [get_ports clk]]
  foreach corner $check_corners {
    # Read each margin at once, because the next search frees the path ends
    foreach {side name} {max setup min hold} {
      set path_end [find_timing_paths -corner $corner -from [get_ports $port] -to $data_pin -path_delay $side]
      if {![llength $path_end]} {
        error "reset_windows: no $side path from $port to [get_full_name $data_pin] at $corner"
      }
      set $name [sta::time_sta_ui [$path_end margin]]
    }
    set data_early [expr {[arrivals $data_pin $corner min data] - [arrivals $port_pin $corner min data]}]
    set data_late [expr {[arrivals $data_pin $corner max data] - [arrivals $port_pin $corner max data]}]
    set clock_early [expr {[arrivals $clock_pin $corner min clock] - [arrivals $clk_pin $corner min clock]}]
    set clock_late [expr {[arrivals $clock_pin $corner max clock] - [arrivals $clk_pin $corner max clock]}]
    set from [expr {$clock_early - $data_late - $setup}]
    set to [expr {$clock_late - $data_early + $hold}]
    puts [format "reset_windows: %s %s into %s %.1f to %.1f ps, clk at its clock pin %.1f to %.1f ps, setup %.1f ps, hold %.1f ps" \
      $corner $port [get_full_name $cell] $data_early $data_late $clock_early $clock_late $setup $hold]
    if {$from > $window_from && $to < $window_to} {
      set verdict ok
    } else {
      set verdict FAIL
      incr failed
    }
    puts [format "reset_windows: %s %s sampled %.1f to %.1f ps after the clk edge, limit %s to %s ps  %s" \
      $corner $port $from $to $window_from $window_to $verdict]
  }
}

if {$failed} {
  puts "reset_windows: FAIL, $failed windows outside $window_from to $window_to ps"
  exit 1
}
puts "reset_windows: PASS"
