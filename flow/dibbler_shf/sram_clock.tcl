# SRAM clock taps chosen by clock arrival

namespace eval sram_clock {

  # Timing pin of an instance terminal
  proc sta_pin {iterm} {
    return [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  }

  # Latest clock arrival at an instance terminal (ps, slowest corner)
  proc arrival {iterm} {
    set pin [sta_pin $iterm]
    if {$pin eq "NULL" || $pin eq ""} {
      error "sram_clock: no timing pin for [[$iterm getInst] getName]"
    }
    return [get_property $pin arrival_max_rise]
  }

  # Nets of the ungated tree below a root, reached through buffers only
  proc tree_nets {root} {
    set nets {}
    set pending [list $root]
    while {[llength $pending]} {
      set net [lindex $pending 0]
      set pending [lrange $pending 1 end]
      lappend nets $net
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        # The SRAMs' and tiles' own buffers are no taps for one another.
        if {[string match *_clock_buffer_* [$inst getName]]} {
          continue
        }
        if {[string match BUF* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "A"} {
          set out [[$inst findITerm Y] getNet]
          if {$out ne "NULL"} {
            lappend pending $out
          }
        }
      }
    }
    return $nets
  }

  # Driver terminal of a net, or NULL for a net driven by a port
  proc driver {net} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        return $iterm
      }
    }
    return NULL
  }

  # Registers that launch the data inputs of an SRAM: mean clock arrival
  proc launch_arrival {sram} {
    set pins {}
    foreach iterm [$sram getITerms] {
      set name [[$iterm getMTerm] getName]
      if {[$iterm isInputSignal] && $name ne "clk" && [$iterm getNet] ne "NULL"} {
        lappend pins [sta_pin $iterm]
      }
    }
    set total 0.0
    set count 0
    foreach start [get_fanin -to $pins -startpoints_only -flat] {
      set inst [sta::sta_to_db_inst [get_cells -of_objects $start]]
      set clock_pin [$inst findITerm CLK]
      if {$clock_pin eq "NULL"} {
        continue
      }
      set total [expr {$total + [arrival $clock_pin]}]
      incr count
    }
    if {$count == 0} {
      error "sram_clock: no launching register for [$sram getName]"
    }
    return [list [expr {$total / $count}] $count]
  }

  # Reconnect each SRAM's clock buffer to the tree net whose arrival puts the
  # SRAM the given time ahead of its launching registers. The delay from a tap
  # to the SRAM changes as taps move and leaf nets lose load, so the choice is
  # made again from fresh arrivals, up to three times.
  # buffers: SRAM name -> {buffer, root net}
  proc advance {buffers advance_ps} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set launches {}
    dict for {name entry} $buffers {
      dict set launches $name [launch_arrival [$block findInst $name]]
    }
    for {set pass 1} {$pass <= 3} {incr pass} {
      set moved 0
      dict for {name entry} $buffers {
        lassign $entry buffer root
        set clock_pin [[$block findInst $name] findITerm clk]
        set input [$buffer findITerm A]
        set hung [$input getNet]
        lassign [dict get $launches $name] launch launchers
        set now [arrival $clock_pin]
        # Delay from the tap's driver to the SRAM pin, through the buffer and wires
        set delay [expr {$now - [arrival [driver $hung]]}]
        set target [expr {$launch - $advance_ps - $delay}]
        lassign [$buffer getLocation] x y
        set best $hung
        set best_error [expr {abs([arrival [driver $hung]] - $target)}]
        # Taps far from the SRAM would stretch the tree's upper nets across the die.
        foreach reach {80 160} {
          foreach net [tree_nets $root] {
            set net_driver [driver $net]
            if {$net_driver eq "NULL"} {
              continue
            }
            lassign [[$net_driver getInst] getLocation] driver_x driver_y
            if {abs($driver_x - $x) + abs($driver_y - $y) > $reach * $dbu} {
              continue
            }
            set error [expr {abs([arrival $net_driver] - $target)}]
            # A new tap must gain more than the estimate's own spread.
            if {$error < $best_error - 5} {
              set best $net
              set best_error $error
            }
          }
          if {$best_error < 20} {
            break
          }
        }
        if {$best ne $hung} {
          $input disconnect
          $input connect $best
          incr moved
        }
      }
      estimate_parasitics -placement
      puts "sram_clock: pass $pass moved $moved SRAM clock taps"
      if {$moved == 0} {
        break
      }
    }

    # Report the arrivals with the final taps
    dict for {name entry} $buffers {
      lassign $entry buffer root
      lassign [dict get $launches $name] launch launchers
      set tap [[$buffer findITerm A] getNet]
      set after [arrival [[$block findInst $name] findITerm clk]]
      puts [format "sram_clock: %s launch %.1f ps (%d registers), SRAM %.1f ps, %.1f ps ahead, tap %s" \
        $name $launch $launchers $after [expr {$launch - $after}] [$tap getName]]
    }
  }
}
