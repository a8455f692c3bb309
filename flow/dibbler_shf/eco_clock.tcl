# Clock repairs of the top's cell ECO

namespace eval eco_clock {
  variable slew_limit [expr {[info exists ::env(ECO_CLOCK_SLEW_PS)] ? $::env(ECO_CLOCK_SLEW_PS) : 75.0}]
  variable port_limit [expr {[info exists ::env(ECO_PORT_SKEW_PS)] ? $::env(ECO_PORT_SKEW_PS) : 45.0}]

  proc driver_of {pin} {
    set net [get_nets -quiet -of_objects $pin]
    if {![llength $net]} {
      return ""
    }
    set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {![llength $drivers]} {
      return ""
    }
    return [sta::sta_to_db_inst [get_cells -of_objects [lindex $drivers 0]]]
  }

  # Buffers, inverters and clock gates of the tree, not registers or blocks
  proc clock_cell {inst} {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      return 0
    }
    return [expr {![$master isSequential] || [string match ICG* [$master getName]]}]
  }

  # Same cell in another threshold voltage, or the cell itself where there is none
  proc flavor {master vt} {
    if {![regexp {^(.*_ASAP7_75t_)(L|R|SL)$} $master -> stem old]} {
      return $master
    }
    if {![llength [get_lib_cells -quiet */$stem$vt]]} {
      return $master
    }
    return $stem$vt
  }

  # Next drive strength of the same cell and flavor, or the cell itself
  proc stronger {master} {
    if {![regexp {^([A-Z0-9]+x)(\d+)(f?)(_ASAP7_75t_\w+)$} $master -> stem size suffix tail]} {
      return $master
    }
    set best $master
    set best_size 1000
    foreach cell [get_lib_cells -quiet */$stem*$tail] {
      set name [get_name $cell]
      if {[regexp "^${stem}(\\d+)f?${tail}\$" $name -> other] && $other > $size && $other < $best_size} {
        set best $name
        set best_size $other
      }
    }
    return $best
  }

  proc replace {inst target} {
    if {$target eq [[$inst getMaster] getName]} {
      return 0
    }
    replace_cell [$inst getName] [lindex [get_lib_cells */$target] 0]
    return 1
  }

  # Register clock pins over the slew limit at the slow corner
  proc slow_pins {} {
    variable slew_limit
    set found {}
    foreach pin [all_registers -clock_pins] {
      set slew [expr {[get_property $pin slew_max] * 1.0}]
      if {$slew > $slew_limit} {
        lappend found [list $pin $slew]
      }
    }
    return $found
  }

  # Register clock pins on port paths, each with its latest arrival
  # The arrivals are read only once the paths are collected, because reading
  # one can free the paths found.
  proc port_pins {} {
    set cells {}
    foreach {search end} [list [list -from [all_inputs -no_clocks]] endpoint [list -to [all_outputs]] startpoint] {
      foreach path [find_timing_paths {*}$search -path_delay max -group_path_count 1000000 \
          -endpoint_path_count 1 -unique_paths_to_endpoint] {
        set cell [get_cells -quiet -of_objects [get_property $path $end]]
        if {[llength $cell]} {
          dict set cells [get_full_name $cell] 1
        }
      }
    }
    set found {}
    foreach name [dict keys $cells] {
      set clock_pin [get_pins -quiet -of_objects [get_cells $name] -filter "is_register_clock == 1"]
      if {[llength $clock_pin]} {
        dict set found [get_full_name $clock_pin] [expr {[get_property $clock_pin arrival_max_rise] * 1.0}]
      }
    }
    return $found
  }

  # Port registers further from their mean than the limit, as {pin offset}
  proc port_outliers {} {
    variable port_limit
    set arrivals [port_pins]
    if {![dict size $arrivals]} {
      return {}
    }
    set mean [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]
    set found {}
    dict for {name arrival} $arrivals {
      if {abs($arrival - $mean) > $port_limit} {
        lappend found [list [get_pins $name] [expr {$arrival - $mean}]]
      }
    }
    puts [format "eco_clock: %d port registers, mean arrival %.1f ps, %d beyond %.0f ps" \
      [dict size $arrivals] $mean [llength $found] $port_limit]
    return $found
  }

  proc count {} {
    variable slew_limit
    set slow [slow_pins]
    set outliers [port_outliers]
    puts [format "eco_clock: %d register clock pins over %.0f ps at the slow corner" [llength $slow] $slew_limit]
    foreach item [lrange [lsort -real -decreasing -index 1 $slow] 0 19] {
      lassign $item pin slew
      set driver [driver_of $pin]
      set net [get_nets -of_objects $pin]
      puts [format "eco_clock:   %s %.1f ps, driver %s (%s), %d pins on %s" [get_full_name $pin] $slew \
        [$driver getName] [[$driver getMaster] getName] [llength [get_pins -of_objects $net]] [get_full_name $net]]
    }
    return [expr {[llength $slow] + [llength $outliers]}]
  }

  proc repair {} {
    # Move the leaves of port registers outside the limit by flavor
    # A late register's leaf driver goes to SLVT, an early one's to RVT.
    set swapped 0
    foreach item [port_outliers] {
      lassign $item pin offset
      set driver [driver_of $pin]
      if {$driver eq "" || ![clock_cell $driver]} {
        continue
      }
      incr swapped [replace $driver [flavor [[$driver getMaster] getName] [expr {$offset > 0 ? "SL" : "R"}]]]
    }
    puts "eco_clock: $swapped leaf drivers of port registers swapped"

    # Give the drivers of slow clock pins more drive, first by flavor, then by size
    foreach step {flavor size} {
      set changed 0
      foreach item [slow_pins] {
        set driver [driver_of [lindex $item 0]]
        if {$driver eq "" || ![clock_cell $driver]} {
          continue
        }
        set master [[$driver getMaster] getName]
        set target [expr {$step eq "flavor" ? [flavor $master SL] : [stronger $master]}]
        incr changed [replace $driver $target]
      }
      puts "eco_clock: $changed drivers of slow clock pins changed by $step"
    }
    puts "eco_clock: [llength [slow_pins]] register clock pins over the limit left, [llength [port_outliers]] port registers beyond it"
  }
}
