# Clock at port registers and clock-tree slew

set root [file normalize [file dirname [info script]]/../..]
set check_corners {SS TT FF}
source $root/scripts/checks/flat_design.tcl
set mode $::env(CHECK_MODE)
set failed 0

# Check for a clock tree at the top
set direct [llength [get_pins -quiet -of_objects [get_nets clk] -filter "is_register_clock == 1"]]
if {!$direct} {
  set ::clock_tree_built 1
}

# Read the top's constraints, and any added for a test
set ::SIGNOFF_MODE $mode
set sdc_files [list $root/constraints/dibbler_shf.sdc]
if {[info exists ::env(CHECK_EXTRA_SDC)]} {
  lappend sdc_files $::env(CHECK_EXTRA_SDC)
}
foreach sdc $sdc_files {
  puts "port_clock: reading $sdc in mode $mode"
  read_sdc $sdc
}

# Propagate clocks. Before the top's tree only the tiles' trees are timed, from
# each tile's clock pin, and the top's registers see an ideal clock. The tiles'
# latencies then include the slew of the unbuffered top clock net.
if {$direct} {
  puts "port_clock: FAIL, the top has no clock tree ($direct registers on clk), top clocks ideal"
  incr failed
  foreach tile $tiles {
    set_propagated_clock [get_pins -of_objects [get_nets [get_full_name $tile]/clk] -filter "direction == input"]
  }
} else {
  set_propagated_clock [all_clocks]
}

# Update timing
sta::worst_slack_cmd max

# Measure a register clock pin's latency as {clock {corner ps}}, midway between the
# early and late arrivals of the rising clock edge
proc latency {pin} {
  set vertex [lindex [$pin vertices] 0]
  set arrivals {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop} [$path tag] -> corner clock]} {
        dict lappend arrivals [list $clock $corner] [sta::time_sta_ui [$path arrival]]
      }
    }
    $paths finish
  }
  set found {}
  dict for {key times} $arrivals {
    dict set found {*}$key [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2.0}]
  }
  return $found
}

# Sort registers by level
set tile_names [lmap tile $tiles {get_full_name $tile}]
proc level_of {name} {
  foreach tile $::tile_names {
    if {[string first $tile/ $name] == 0} {
      return tile
    }
  }
  return top
}

# Measure every edge-triggered register
set latencies {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  dict set latencies [get_full_name $pin] [latency $pin]
}
puts "port_clock: [dict size $latencies] register clock pins"

# Find registers on port paths at each level
proc clock_pin_of {pin} {
  if {[catch {get_cells -quiet -of_objects $pin} cell] || ![llength $cell]} {
    return ""
  }
  set clock_pins [get_pins -quiet -of_objects $cell -filter "is_register_clock == 1"]
  if {![llength $clock_pins]} {
    return ""
  }
  return [get_full_name [lindex $clock_pins 0]]
}
set into {}
set out_of {}
foreach name $tile_names {
  foreach pin [get_pins -filter "direction == input" $name/*] {
    if {[get_name $pin] ne "clk"} {
      lappend into $pin
    }
  }
  lappend out_of {*}[get_pins -filter "direction == output" $name/*]
}
set at_ports {top {} tile {}}
set searches [list \
  top endpoint [list -from [all_inputs -no_clocks]] \
  top startpoint [list -to [all_outputs]] \
  tile endpoint [list -through $into] \
  tile startpoint [list -through $out_of]]
foreach {level end search} $searches {
  foreach path [find_timing_paths {*}$search -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set clock_pin [clock_pin_of [get_property $path $end]]
    if {$clock_pin ne "" && [dict exists $latencies $clock_pin] && [level_of $clock_pin] eq $level} {
      dict set at_ports $level $clock_pin 1
    }
  }
}
puts "port_clock: [dict size [dict get $at_ports top]] top and [dict size [dict get $at_ports tile]] tile registers on port paths"

# Hold port registers to the mean of their level
foreach level {top tile} {
  if {$level eq "top" && $direct} {
    continue
  }
  set measured 0
  foreach clock [lmap item [all_clocks] {get_name $item}] {
    set period [get_property [get_clocks $clock] period]
    set bar [expr {max(0.05 * $period, 30.0)}]
    if {[info exists ::env(CHECK_PORT_SKEW_PS)]} {
      set bar [expr {min($bar, $::env(CHECK_PORT_SKEW_PS))}]
    }
    foreach corner $check_corners {
      set all {}
      set ports {}
      dict for {pin clocks} $latencies {
        if {[level_of $pin] ne $level || ![dict exists $clocks $clock $corner]} {
          continue
        }
        set time [dict get $clocks $clock $corner]
        lappend all $time
        if {[dict exists $at_ports $level $pin]} {
          lappend ports [list $time $pin]
        }
      }
      if {![llength $ports]} {
        continue
      }
      set mean [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
      set times [lmap entry $ports {lindex $entry 0}]
      set low [tcl::mathfunc::min {*}$times]
      set high [tcl::mathfunc::max {*}$times]
      set worst [expr {max($high - $mean, $mean - $low)}]
      incr measured
      set verdict pass
      if {$worst > $bar} {
        set verdict FAIL
        incr failed
      }
      puts [format "port_clock: %-4s %-8s %s  mean %6.1f ps, %5d port registers %6.1f to %6.1f ps, skew %5.1f ps, %5.1f ps from the mean (at most %.1f)  %s" \
        $level $clock $corner $mean [llength $ports] $low $high [expr {$high - $low}] $worst $bar $verdict]
    }
  }
  if {!$measured} {
    puts "port_clock: FAIL, no propagated clock reaches the port registers of the $level"
    incr failed
  }
}

# Report each tile copy's mean against the top's
foreach corner $check_corners {
  set sums {}
  dict for {pin clocks} $latencies {
    if {[dict exists $clocks clk $corner]} {
      set owner [lindex [split $pin /] 0]
      if {$owner ni $tile_names} {
        set owner top
      }
      dict lappend sums $owner [dict get $clocks clk $corner]
    }
  }
  set means [dict map {owner times} $sums {expr {[tcl::mathop::+ {*}$times] / [llength $times]}}]
  set copies [lmap tile $tile_names {expr {[dict exists $means $tile] ? [dict get $means $tile] : "none"}}]
  if {"none" in $copies} {
    puts "port_clock: FAIL, clk $corner reaches a tile copy's registers with no propagated clock"
    incr failed
    continue
  }
  set top_mean [expr {[dict exists $means top] ? [dict get $means top] : 0.0}]
  puts [format "port_clock: clk %s  tile copies' mean %.1f to %.1f ps, top's mean %.1f ps" $corner \
    [tcl::mathfunc::min {*}$copies] [tcl::mathfunc::max {*}$copies] $top_mean]
}

# Find a clock-path slew limit in the constraints
set slew_limit {}
foreach sdc $sdc_files {
  set file [open $sdc]
  foreach line [split [read $file] \n] {
    if {[regexp {^\s*set_max_transition\s} $line] && [string match *-clock_path* $line]
        && ![regexp {\s(\d+(?:\.\d+)?)(?:\s|$)} $line -> slew_limit]} {
      puts "port_clock: FAIL, no plain number in the clock-path slew limit of $sdc"
      incr failed
    }
  }
  close $file
}

# Read the worse edge's slew of a pin at a corner
proc slew_at {pin corner} {
  set vertex [lindex [$pin vertices] 0]
  set scene [list [sta::find_scene $corner]]
  return [expr {max([$vertex slew_scenes_string rise $scene max 0 3], [$vertex slew_scenes_string fall $scene max 0 3])}]
}

if {$slew_limit ne ""} {
  # Check every pin of the clock network at every corner
  set network {}
  foreach pin [get_pins -hierarchical *] {
    if {![get_property $pin is_hierarchical] && [sta::is_clock $pin]} {
      lappend network $pin
    }
  }
  puts "port_clock: clock paths limited to $slew_limit ps, checking [llength $network] clock-network pins"
  foreach corner $check_corners {
    set worst 0
    set worst_pin ""
    set over 0
    foreach pin $network {
      set slew [slew_at $pin $corner]
      if {$slew > $slew_limit} {
        incr over
      }
      if {$slew > $worst} {
        set worst $slew
        set worst_pin [get_full_name $pin]
      }
    }
    set verdict pass
    if {$over} {
      set verdict FAIL
      incr failed
    }
    puts [format "port_clock: slew %s %s  worst %.1f ps at %s, %d pins over %s ps  %s" $mode $corner $worst $worst_pin $over $slew_limit $verdict]
  }
} else {
  # Report clock-pin slew at typical for information
  puts "port_clock: the constraints set no set_max_transition -clock_path, so clock-tree slew has no limit here"
  set worst 0
  set worst_pin ""
  set over 0
  set pins [all_registers -clock_pins]
  foreach pin $pins {
    set slew [slew_at $pin TT]
    if {$slew > 60.0} {
      incr over
    }
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
  }
  puts [format "port_clock: information, clock-pin slew at TT worst %.1f ps at %s, %d of %d pins over 60 ps" $worst $worst_pin $over [llength $pins]]
}

if {$failed} {
  puts "port_clock: FAIL in mode $mode, $failed items"
  exit 1
}
puts "port_clock: PASS in mode $mode"
