# Clock branches moved to taps by measured arrival on the global route

namespace eval route_taps {

  # Free leaves and gates of a root, each as {name input output is_leaf}
  proc branches {root} {
    set found {}
    foreach gate [gate_clock::gates $root] {
      lappend found [list [$gate getName] [$gate findITerm CLK] [$gate findITerm GCLK] 0]
    }
    foreach leaf [gate_clock::leaves $root] {
      lappend found [list [$leaf getName] [$leaf findITerm A] [$leaf findITerm Y] 1]
    }
    return $found
  }

  # Mean arrival of a group's registers, weighted by their count
  proc group_arrival {group} {
    set pins {}
    foreach branch $group {
      lappend pins {*}[gate_clock::sinks [[lindex $branch 2] getNet]]
    }
    return [list [gate_clock::mean_arrival $pins] [llength $pins]]
  }

  proc hang {group net} {
    foreach branch $group {
      set input [lindex $branch 1]
      $input disconnect
      $input connect $net
    }
  }

  # Sum over branches of the distance beyond the tolerance from the mean
  # pins: branch name -> its register clock pins
  proc cost {root pins tolerance_ps} {
    set reference [gate_clock::mean_arrival [gate_clock::registers $root]]
    set total 0.0
    dict for {name branch_pins} $pins {
      set excess [expr {abs([gate_clock::mean_arrival $branch_pins] - $reference)}]
      set total [expr {$total + max(0.0, $excess - $tolerance_ps)}]
    }
    return [list $total $reference]
  }

  # Off branches in groups that share a tap, lie within reach of one another
  # and are off to the same side
  proc groups {branches pins reference tolerance_ps reach} {
    set groups {}
    foreach branch $branches {
      lassign $branch name input output is_leaf
      set branch_pins [dict get $pins $name]
      if {![llength $branch_pins]} {
        continue
      }
      set excess [expr {[gate_clock::mean_arrival $branch_pins] - $reference}]
      if {abs($excess) <= $tolerance_ps} {
        continue
      }
      set key "[[$input getNet] getName] [expr {$excess > 0}]"
      lassign [[$input getInst] getLocation] x y
      set placed 0
      set index 0
      foreach group $groups {
        lassign $group group_key members
        lassign [[[lindex $members 0 1] getInst] getLocation] x0 y0
        if {$group_key eq $key && abs($x - $x0) + abs($y - $y0) <= $reach} {
          lset groups $index 1 [linsert $members end $branch]
          set placed 1
          break
        }
        incr index
      }
      if {!$placed} {
        lappend groups [list $key [list $branch]]
      }
    }
    return [lmap group $groups {lindex $group 1}]
  }

  # Move each group of off branches that share a tap to the tap that, routed
  # and timed, leaves every branch of the root closest to the mean.
  # The balance judges a tap by its driver's arrival alone, and left the west
  # corner's branches 48 to 94 ps late on a tap about 150 um away (run 038).
  # Here candidates are ranked with the group's present delay from its tap.
  # A move is judged by all branches, because a group hung on a delay chain
  # or an upper net of the tree slows every branch below it.
  proc refine {root tolerance_ps reach_um tries} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set branches [branches $root]
    set leaf_nets {}
    set pins {}
    foreach branch $branches {
      lassign $branch name input output is_leaf
      if {$is_leaf} {
        lappend leaf_nets [[$output getNet] getName]
      }
      dict set pins $name [gate_clock::sinks [$output getNet]]
    }

    for {set pass 1} {$pass <= 2} {incr pass} {
      lassign [cost $root $pins $tolerance_ps] pass_cost reference
      set groups [groups $branches $pins $reference $tolerance_ps [expr {$reach_um * $dbu}]]
      puts [format "route_taps: pass %d, %d groups beyond %.0f ps of the mean %.1f ps, %.1f ps beyond in all" \
        $pass [llength $groups] $tolerance_ps $reference $pass_cost]
      set moved 0
      foreach members $groups {
        set names [lmap branch $members {lindex $branch 0}]
        set has_leaf [expr {[lsearch -exact -index 3 $members 1] >= 0}]
        set hung [[lindex $members 0 1] getNet]
        lassign [group_arrival $members] now count
        lassign [cost $root $pins $tolerance_ps] best_cost reference
        set start_cost $best_cost
        set start_error [expr {$now - $reference}]
        set delay [expr {$now - [sram_clock::arrival [sram_clock::driver $hung]]}]
        set xs [lmap branch $members {lindex [[[lindex $branch 1] getInst] getLocation] 0}]
        set ys [lmap branch $members {lindex [[[lindex $branch 1] getInst] getLocation] 1}]
        set x [expr {([tcl::mathfunc::max {*}$xs] + [tcl::mathfunc::min {*}$xs]) / 2}]
        set y [expr {([tcl::mathfunc::max {*}$ys] + [tcl::mathfunc::min {*}$ys]) / 2}]

        # Rank candidates, the group's present delay from its tap counted
        set ranked {}
        foreach net [sram_clock::tree_nets $root] {
          set net_driver [sram_clock::driver $net]
          if {$net eq $hung || $net_driver eq "NULL"} {
            continue
          }
          # A leaf hangs on no leaf net, so that no two leaves can form a loop.
          if {$has_leaf && [$net getName] in $leaf_nets} {
            continue
          }
          lassign [[$net_driver getInst] getLocation] driver_x driver_y
          if {abs($driver_x - $x) + abs($driver_y - $y) > 240 * $dbu} {
            continue
          }
          lappend ranked [list [expr {abs([sram_clock::arrival $net_driver] + $delay - $reference)}] $net]
        }
        set ranked [lrange [lsort -real -index 0 $ranked] 0 [expr {$tries - 1}]]

        # Route and time each
        set best $hung
        set best_error $start_error
        foreach entry $ranked {
          set net [lindex $entry 1]
          hang $members $net
          gate_clock::refresh_parasitics
          lassign [cost $root $pins $tolerance_ps] try_cost reference
          set error [expr {[lindex [group_arrival $members] 0] - $reference}]
          puts [format "route_taps:   %s on %s: %+.1f ps, %.1f ps beyond in all" [lindex $names 0] [$net getName] $error $try_cost]
          if {$try_cost < $best_cost - 1.0} {
            set best $net
            set best_cost $try_cost
            set best_error $error
          }
        }
        if {$best ne [[lindex $members 0 1] getNet]} {
          hang $members $best
          gate_clock::refresh_parasitics
        }
        if {$best ne $hung} {
          incr moved
        }
        puts [format "route_taps: %d branches (%s), %d registers, %+.1f ps on %s, %+.1f ps on %s, %.1f to %.1f ps beyond in all" \
          [llength $members] [join $names " "] $count $start_error [$hung getName] $best_error [$best getName] $start_cost $best_cost]
      }
      puts "route_taps: pass $pass moved $moved of [llength $groups] groups"
      if {$moved == 0} {
        break
      }
    }
  }
}
