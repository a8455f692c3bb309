# Clock repairs of the top's cell ECO

namespace eval eco_clock {
  variable slew_limit [expr {[info exists ::env(ECO_CLOCK_SLEW_PS)] ? $::env(ECO_CLOCK_SLEW_PS) : 75.0}]
  variable port_limit [expr {[info exists ::env(ECO_PORT_SKEW_PS)] ? $::env(ECO_PORT_SKEW_PS) : 45.0}]
  variable early_limit [expr {[info exists ::env(ECO_EARLY_LEAF_PS)] ? $::env(ECO_EARLY_LEAF_PS) : $port_limit}]
  variable input_limit [expr {[info exists ::env(ECO_CLOCK_INPUT_SLEW_PS)] ? $::env(ECO_CLOCK_INPUT_SLEW_PS) : 280.0}]
  variable tile_tolerance [expr {[info exists ::env(ECO_TILE_TOLERANCE_PS)] ? $::env(ECO_TILE_TOLERANCE_PS) : 10.0}]
  # Nets whose pins changed and cells that moved, for eco_hold.tcl to route again
  variable touched {}
  variable moved {}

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

  proc driver_iterm {net} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        return $iterm
      }
    }
    return ""
  }

  # Root name of the tree that a clock net belongs to, as the tree builder
  # names its nets, found through any buffers that repair put below the tree
  proc tree_root {net} {
    for {set step 0} {$step < 6} {incr step} {
      if {[regexp {^clknet_(?:leaf_\d+|\d+_\d+_\d+)_(.+)$} [$net getName] -> root]} {
        return $root
      }
      set driver [driver_iterm $net]
      if {$driver eq ""} {
        return ""
      }
      set input [[$driver getInst] findITerm A]
      if {$input eq "NULL" || [$input getNet] eq "NULL"} {
        return ""
      }
      set net [$input getNet]
    }
    return ""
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

  # Clock pins of the registers on clk, outside the tiles and SRAMs
  proc clock_registers {} {
    set found {}
    foreach pin [all_registers -clock clk -clock_pins] {
      if {![[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} {
        lappend found $pin
      }
    }
    return $found
  }

  # Mean clock arrival of the registers on clk, which port budgets count from
  proc clock_mean {} {
    set pins [clock_registers]
    set total 0.0
    foreach pin $pins {
      set total [expr {$total + [get_property $pin arrival_max_rise]}]
    }
    return [expr {$total / [llength $pins]}]
  }

  # Clock pins of the registers on clk that start or end a port path, each
  # with its latest arrival
  # The arrivals are read only once the paths are collected, because reading
  # one can free the paths found.
  proc port_pins {} {
    set on_clk {}
    foreach pin [clock_registers] {
      dict set on_clk [get_full_name [get_cells -of_objects $pin]] 1
    }
    set cells {}
    foreach {search end} [list [list -from [all_inputs -no_clocks]] endpoint [list -to [all_outputs]] startpoint] {
      foreach path [find_timing_paths {*}$search -path_delay max -group_path_count 1000000 \
          -endpoint_path_count 1 -unique_paths_to_endpoint] {
        set cell [get_cells -quiet -of_objects [get_property $path $end]]
        if {[llength $cell] && [dict exists $on_clk [get_full_name $cell]]} {
          dict set cells [get_full_name $cell] 1
        }
      }
    }
    set found {}
    foreach name [dict keys $cells] {
      set clock_pin [get_pins -of_objects [get_cells $name] -filter "is_register_clock == 1"]
      dict set found [get_full_name $clock_pin] [expr {[get_property $clock_pin arrival_max_rise] * 1.0}]
    }
    return $found
  }

  # Port registers further than the limit from the mean of every register on
  # clk, as {pin offset}
  # The ring's registers are on ring_clk, whose 10 ns period gives them 500 ps.
  proc port_outliers {{limit ""}} {
    variable port_limit
    if {$limit eq ""} {
      set limit $port_limit
    }
    set arrivals [port_pins]
    set mean [clock_mean]
    set found {}
    dict for {name arrival} $arrivals {
      if {abs($arrival - $mean) > $limit} {
        lappend found [list [get_pins $name] [expr {$arrival - $mean}]]
      }
    }
    puts [format "eco_clock: %d port registers on clk, mean arrival of clk %.1f ps, %d beyond %.0f ps" \
      [dict size $arrivals] $mean [llength $found] $limit]
    return $found
  }

  proc count {} {
    variable slew_limit
    variable port_limit
    variable early_limit
    set slow [slow_pins]
    set outliers [port_outliers [expr {min($port_limit, $early_limit)}]]
    set far [far_drivers]
    set early [early_tiles]
    puts [format "eco_clock: %d register clock pins over %.0f ps at the slow corner, %d tree buffers far from loads over the input limit, %d tiles clocked early" \
      [llength $slow] $slew_limit [llength $far] [llength $early]]
    foreach item [lrange [lsort -real -decreasing -index 1 $slow] 0 19] {
      lassign $item pin slew
      set driver [driver_of $pin]
      set net [get_nets -of_objects $pin]
      puts [format "eco_clock:   %s %.1f ps, driver %s (%s), %d pins on %s" [get_full_name $pin] $slew \
        [$driver getName] [[$driver getMaster] getName] [llength [get_pins -of_objects $net]] [get_full_name $net]]
    }
    return [expr {[llength $slow] + [llength $outliers] + [llength $far] + [llength $early]}]
  }

  # Latest arrival at an instance terminal at the slow corner
  proc arrival {iterm} {
    set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    return [expr {[get_property $pin arrival_max_rise] * 1.0}]
  }

  # Buffers tried as clock delays
  proc delay_candidates {} {
    set found {}
    foreach size {2 3 4 6f} {
      foreach vt {L R} {
        lappend found BUFx${size}_ASAP7_75t_$vt
      }
    }
    return $found
  }

  # Tile clock pins more than the tolerance before the mean of the other
  # tiles' pins, as {pin target}
  proc early_tiles {} {
    variable tile_tolerance
    set pins {}
    foreach inst [[ord::get_db_block] getInsts] {
      if {[[$inst getMaster] getName] eq "shf_tile"} {
        dict set pins [$inst getName] [$inst findITerm clk]
      }
    }
    set arrivals [dict map {name iterm} $pins {arrival $iterm}]
    set total [tcl::mathop::+ {*}[dict values $arrivals]]
    set found {}
    dict for {name iterm} $pins {
      set now [dict get $arrivals $name]
      set target [expr {($total - $now) / ([dict size $pins] - 1)}]
      puts [format "eco_clock: %s clock pin %.1f ps, the other tiles' mean %.1f ps" $name $now $target]
      if {$target - $now > $tile_tolerance} {
        lappend found [list $iterm $target]
      }
    }
    return $found
  }

  # Put a buffer between an early tile's clock buffer and its clock pin
  # After routing, tile 7's pin was reached 35.6 ps before the other tiles'
  # mean, which put its port registers 51.4 ps before the mean of all copies
  # (runs 027 and 028), and no later tap of the tree lay near its buffer. Each
  # candidate is placed and timed in turn. Its output net loses its extracted
  # wire when it is connected, so that wire's present delay is added back.
  proc delay_tiles {} {
    variable touched
    set block [ord::get_db_block]
    set candidates [delay_candidates]
    set index 0
    foreach item [early_tiles] {
      lassign $item pin_iterm target
      set output [$pin_iterm getNet]
      set buffer [[driver_iterm $output] getInst]
      set buffer_output [$buffer findITerm Y]
      set wire [expr {[arrival $pin_iterm] - [arrival $buffer_output]}]
      lassign [$buffer getLocation] x y
      set name eco_tile_delay_$index
      set net [odb::dbNet_create $block ${name}_net]
      $net setSigType CLOCK
      $buffer_output disconnect
      $buffer_output connect $net

      # Time each candidate
      set best ""
      set best_error 1e9
      foreach cell $candidates {
        set delay [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
        [$delay findITerm A] connect $net
        [$delay findITerm Y] connect $output
        set estimate [expr {[arrival [$delay findITerm Y]] + $wire}]
        set error [expr {abs($estimate - $target)}]
        puts [format "eco_clock:   %s with %s, about %.1f ps" [[$pin_iterm getInst] getName] $cell $estimate]
        if {$error < $best_error} {
          set best $cell
          set best_error $error
        }
        odb::dbInst_destroy $delay
      }

      # Place the nearest
      set delay [odb::dbInst_create $block [[ord::get_db] findMaster $best] $name]
      [$delay findITerm A] connect $net
      [$delay findITerm Y] connect $output
      $delay setLocation $x $y
      $delay setPlacementStatus PLACED
      dict set touched [$net getName] 1
      dict set touched [$output getName] 1
      puts [format "eco_clock: %s delayed by %s, about %.1f ps from the other tiles' mean" \
        [[$pin_iterm getInst] getName] $best $best_error]
      incr index
    }
  }

  # Put a delay buffer in front of each leaf whose port registers are clocked
  # early beyond the early limit
  # A gated branch can sit on the mean while its own tree spreads its leaves,
  # so that on the global route of run 038 six leaves of the read port's
  # capture registers were clocked 51 to 56 ps before the mean at SS. Each
  # candidate is timed in turn, and the wire that the leaf's input net loses
  # with its extracted parasitics is added back, as for the tiles.
  # The leaves are judged once, before any of them is delayed. Delaying some
  # raises the mean, and rerouting their shared input nets moves the leaves
  # beside them, so the early limit lies below the port limit by what those
  # moves took from an untouched leaf in run 041 (up to 10 ps) and a margin.
  proc delay_early_leaves {} {
    variable early_limit
    variable touched
    set block [ord::get_db_block]
    set candidates [delay_candidates]
    set leaves {}
    foreach item [port_outliers $early_limit] {
      lassign $item pin offset
      set driver [driver_of $pin]
      if {$offset < 0 && $driver ne "" && [clock_cell $driver] && ![string match ICG* [[$driver getMaster] getName]]} {
        dict lappend leaves [$driver getName] [sta::sta_to_db_pin $pin]
      }
    }
    set index 0
    dict for {name iterms} $leaves {
      set leaf [$block findInst $name]
      set input [$leaf findITerm A]
      set tap [$input getNet]
      set mean [clock_mean]
      set wire [expr {[arrival $input] - [arrival [driver_iterm $tap]]}]
      set net [odb::dbNet_create $block eco_leaf_delay_${index}_net]
      $net setSigType CLOCK
      $input disconnect
      $input connect $net

      # Time each candidate
      set best ""
      set best_error 1e9
      foreach cell $candidates {
        set delay [odb::dbInst_create $block [[ord::get_db] findMaster $cell] eco_leaf_delay_$index]
        [$delay findITerm A] connect $tap
        [$delay findITerm Y] connect $net
        set offset [expr {[tcl::mathop::+ {*}[lmap iterm $iterms {arrival $iterm}]] / [llength $iterms] + $wire - $mean}]
        if {abs($offset) < $best_error} {
          set best $cell
          set best_error [expr {abs($offset)}]
          set best_offset $offset
        }
        odb::dbInst_destroy $delay
      }

      # Place the nearest beside the leaf
      set delay [odb::dbInst_create $block [[ord::get_db] findMaster $best] eco_leaf_delay_$index]
      [$delay findITerm A] connect $tap
      [$delay findITerm Y] connect $net
      $delay setLocation {*}[$leaf getLocation]
      $delay setPlacementStatus PLACED
      dict set touched [$tap getName] 1
      dict set touched [$net getName] 1
      puts [format "eco_clock: %s delayed by %s, its %d port registers about %+.1f ps from the mean" \
        $name $best [llength $iterms] $best_offset]
      incr index
    }
  }

  # Hang each leaf whose port registers are clocked late beyond the limit on
  # the net of its own tree whose driver switches that much earlier
  # The operand port's tag registers, which the clock tree step moves to their
  # group's side of the tile row, lie about 100 um west of the rest of their
  # branch, and their leaf was clocked 60 ps after the mean at SS on the global
  # route of run 039.
  proc rehome_late_leaves {} {
    variable touched
    set block [ord::get_db_block]
    set taps {}
    foreach net [$block getNets] {
      if {[$net getSigType] ne "CLOCK" || [string match clknet_leaf_* [$net getName]]} {
        continue
      }
      set driver [driver_iterm $net]
      set root [tree_root $net]
      if {$driver eq "" || $root eq "" || ![clock_cell [$driver getInst]]} {
        continue
      }
      # Neither the SRAMs' and tiles' own clock nets nor leaf nets are taps,
      # so that no leaf hangs on another.
      if {[string match *_clock_buffer_* [[$driver getInst] getName]]} {
        continue
      }
      set register_loads 0
      foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$iterm isInputSignal] && ([$master isBlock] || ([$master isSequential] && ![string match ICG* [$master getName]]))} {
          incr register_loads
        }
      }
      if {$register_loads} {
        continue
      }
      dict lappend taps $root $net
    }
    set leaves {}
    foreach item [port_outliers] {
      lassign $item pin offset
      set driver [driver_of $pin]
      if {$offset > 0 && $driver ne "" && [string match BUF* [[$driver getMaster] getName]]} {
        dict lappend leaves [$driver getName] $offset
      }
    }
    set moved 0
    dict for {name offsets} $leaves {
      set leaf [$block findInst $name]
      set input [$leaf findITerm A]
      set hung [$input getNet]
      set output [[$leaf findITerm Y] getNet]
      set root [tree_root $hung]
      if {$root eq "" || ![dict exists $taps $root]} {
        continue
      }
      set excess [expr {[tcl::mathop::+ {*}$offsets] / [llength $offsets]}]
      set target [expr {[arrival [driver_iterm $hung]] - $excess}]
      set best $hung
      set best_error [expr {abs($excess)}]
      foreach net [dict get $taps $root] {
        if {$net eq $hung || $net eq $output} {
          continue
        }
        set error [expr {abs([arrival [driver_iterm $net]] - $target)}]
        if {$error < $best_error - 5} {
          set best $net
          set best_error $error
        }
      }
      if {$best eq $hung} {
        continue
      }
      $input disconnect
      $input connect $best
      dict set touched [$hung getName] 1
      dict set touched [$best getName] 1
      puts [format "eco_clock: %s from %s to %s, its %d port registers %+.1f ps from the mean, about %+.1f ps on the new tap" \
        $name [$hung getName] [$best getName] [llength $offsets] $excess [expr {[arrival [driver_iterm $best]] - $target}]]
      incr moved
    }
    puts "eco_clock: $moved late leaves moved to earlier nets of their tree"
  }

  # Tree buffers whose load pins exceed the input limit, with their loads' centre
  proc far_drivers {} {
    variable input_limit
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set found {}
    foreach net [$block getNets] {
      if {[$net getSigType] ne "CLOCK"} {
        continue
      }
      set driver [driver_iterm $net]
      if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
        continue
      }
      set worst 0.0
      set xs {}
      set ys {}
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        set worst [expr {max($worst, [get_property $pin slew_max])}]
        lassign [[$iterm getInst] getLocation] x y
        lappend xs $x
        lappend ys $y
      }
      if {$worst <= $input_limit} {
        continue
      }
      set x [expr {round(([tcl::mathfunc::max {*}$xs] + [tcl::mathfunc::min {*}$xs]) / 2.0)}]
      set y [expr {round(([tcl::mathfunc::max {*}$ys] + [tcl::mathfunc::min {*}$ys]) / 2.0)}]
      lassign [[$driver getInst] getLocation] driver_x driver_y
      if {abs($x - $driver_x) + abs($y - $driver_y) > 20 * $dbu} {
        lappend found [list [$driver getInst] $x $y $worst]
      }
    }
    return $found
  }

  # Move tree buffers that lie far from all their loads to the loads' centre
  # A branch buffer of the converter's gated clock sat 115 um below its 15 leaf
  # buffers, whose inputs reached 0.3225 ns of slew at FF against 0.32 (run 027).
  # Moved, it drives a short net, and its own input takes the long wire with a
  # single load.
  proc move_far_drivers {} {
    variable touched
    variable moved
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    foreach item [far_drivers] {
      lassign $item inst x y worst
      lassign [$inst getLocation] old_x old_y
      puts [format "eco_clock: %s moved %.1f um to the centre of its loads, worst load slew %.1f ps" [$inst getName] \
        [expr {double(abs($x - $old_x) + abs($y - $old_y)) / $dbu}] $worst]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      dict set moved [$inst getName] 1
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
          dict set touched [$net getName] 1
        }
      }
    }
    puts "eco_clock: [dict size $moved] tree buffers moved to their loads"
  }

  # Hang late port registers that sit behind a repair buffer below their leaf
  # on the nearest leaf of their own tree
  # The tree's long-wire repair put a buffer in front of a port register 207 um
  # from its leaf, which clocked it 88 ps after the mean of the port registers,
  # while four leaves of the same tree lay within 14 um of it (run 026).
  proc rehome {} {
    variable touched
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set leaves {}
    foreach net [$block getNets] {
      if {![regexp {^clknet_leaf_\d+_(.+)$} [$net getName] -> root]} {
        continue
      }
      set driver [driver_iterm $net]
      if {$driver ne ""} {
        dict lappend leaves $root [list $net {*}[[$driver getInst] getLocation]]
      }
    }
    set moved 0
    set removed 0
    foreach item [port_outliers] {
      lassign $item pin offset
      set iterm [sta::sta_to_db_pin $pin]
      set net [$iterm getNet]
      set driver [driver_iterm $net]
      if {$offset <= 0 || $driver eq "" || [string match clkbuf_* [[$driver getInst] getName]]} {
        continue
      }
      set root [tree_root $net]
      if {$root eq "" || ![dict exists $leaves $root]} {
        continue
      }
      lassign [[$iterm getInst] getLocation] x y
      set best ""
      set best_distance [expr {40 * $dbu}]
      foreach leaf [dict get $leaves $root] {
        lassign $leaf leaf_net leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$distance < $best_distance} {
          set best $leaf_net
          set best_distance $distance
        }
      }
      if {$best eq ""} {
        continue
      }
      puts [format "eco_clock: %s from %s to %s, %.1f um from its driver" [get_full_name $pin] \
        [$net getName] [$best getName] [expr {double($best_distance) / $dbu}]]
      $iterm disconnect
      $iterm connect $best
      dict set touched [$best getName] 1
      incr moved

      # Remove the buffer that is left without loads
      set driver [driver_iterm $net]
      if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0 && $driver ne "" && [clock_cell [$driver getInst]]} {
        set buffer [$driver getInst]
        set input [[$buffer findITerm A] getNet]
        if {$input ne "NULL"} {
          dict set touched [$input getName] 1
        }
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $net
        incr removed
      } else {
        dict set touched [$net getName] 1
      }
    }
    puts "eco_clock: $moved port registers moved to a leaf of their tree, $removed buffers left without loads removed"
  }

  # Give the clock pins over the slew limit a buffer of their own beside them
  # Their slew comes from the long wire of a tree net above the leaves, so that
  # more drive at its source did not help (run 026).
  proc split_slow {} {
    variable touched
    set block [ord::get_db_block]
    set groups {}
    foreach item [slow_pins] {
      set iterm [sta::sta_to_db_pin [lindex $item 0]]
      dict lappend groups [[$iterm getNet] getName] $iterm
    }
    set master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
    set index 0
    dict for {name iterms} $groups {
      set net [$block findNet $name]
      set xs [lmap iterm $iterms {lindex [[$iterm getInst] getLocation] 0}]
      set ys [lmap iterm $iterms {lindex [[$iterm getInst] getLocation] 1}]
      set x [expr {round(([tcl::mathfunc::max {*}$xs] + [tcl::mathfunc::min {*}$xs]) / 2.0)}]
      set y [expr {round(([tcl::mathfunc::max {*}$ys] + [tcl::mathfunc::min {*}$ys]) / 2.0)}]
      set buffer [odb::dbInst_create $block $master eco_clock_buffer_$index]
      set output [odb::dbNet_create $block eco_clock_net_$index]
      $output setSigType CLOCK
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $output
      foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $output
      }
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      dict set touched $name 1
      puts "eco_clock: [llength $iterms] clock pins of $name moved to eco_clock_buffer_$index"
      incr index
    }
  }

  proc repair {} {
    delay_tiles
    move_far_drivers
    rehome
    split_slow
    delay_early_leaves
    rehome_late_leaves

    # Move the leaves of late port registers by flavor
    # An early register's leaf already has its delay buffer, and the timing of
    # its input net, now without parasitics, reads early until it is routed.
    set swapped 0
    foreach item [port_outliers] {
      lassign $item pin offset
      set driver [driver_of $pin]
      if {$offset < 0 || $driver eq "" || ![clock_cell $driver]} {
        continue
      }
      incr swapped [replace $driver [flavor [[$driver getMaster] getName] SL]]
    }
    puts "eco_clock: $swapped leaf drivers of port registers swapped"

    puts "eco_clock: [llength [slow_pins]] register clock pins over the limit left, [llength [port_outliers]] port registers beyond it"
  }
}
