# Scan flop swap and chain stitching

namespace eval scan_chains {

  # Swap every DFFHQN for the SDFH of the same drive and Vt
  proc swap_flops {} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set scan_enable [$block findNet scan_en]
    if {$scan_enable eq "NULL"} {
      error "scan_chains: no net scan_en"
    }
    set swapped 0
    foreach inst [$block getInsts] {
      set name [[$inst getMaster] getName]
      if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $name -> drive vt]} {
        continue
      }
      set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
      if {$scan_master eq "NULL"} {
        error "scan_chains: no scan twin for $name"
      }

      # Record the connections, then rebuild the flop under its own name
      set nets {}
      foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
      }
      set inst_name [$inst getName]
      set location [$inst getLocation]
      set status [$inst getPlacementStatus]
      odb::dbInst_destroy $inst
      set flop [odb::dbInst_create $block $scan_master $inst_name]
      dict for {pin net} $nets {
        if {$net ne "NULL"} {
          [$flop findITerm $pin] connect $net
        }
      }
      [$flop findITerm SE] connect $scan_enable
      if {$status ne "NONE"} {
        $flop setLocation {*}$location
        $flop setPlacementStatus $status
      }
      incr swapped
    }
    puts "scan_chains: swapped $swapped flops to SDFH"
    return $swapped
  }

  # Every scan flop, ordered by name
  proc scan_flops {} {
    set flops {}
    foreach inst [[ord::get_db_block] getInsts] {
      if {[string match SDFH* [[$inst getMaster] getName]]} {
        lappend flops [list [$inst getName] $inst]
      }
    }
    return [lmap entry [lsort -dictionary -index 0 $flops] {lindex $entry 1}]
  }

  # Net on a flop's QN, created where the flop drives nothing
  proc output_net {flop} {
    set iterm [$flop findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create [ord::get_db_block] "[$flop getName]_scan_qn"]
      $iterm connect $net
    }
    return $net
  }

  # Move a port onto a net, removing a tie cell that is then left without load
  proc reconnect_port {port_name net} {
    set bterm [[ord::get_db_block] findBTerm $port_name]
    if {$bterm eq "NULL"} {
      error "scan_chains: no port $port_name"
    }
    set old [$bterm getNet]
    if {$old ne "NULL" && $old eq $net} {
      return
    }
    $bterm disconnect
    $bterm connect $net
    if {$old eq "NULL"} {
      return
    }
    set loads [llength [$old getBTerms]]
    foreach iterm [$old getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads == 0} {
      foreach iterm [$old getITerms] {
        set cell [[$iterm getInst] getMaster]
        if {[string match TIE* [$cell getName]]} {
          odb::dbInst_destroy [$iterm getInst]
        }
      }
      odb::dbNet_destroy $old
    }
  }

  # Serpentine order inside one chain's region: columns west to east, up and down
  proc by_location {flops columns left width} {
    set keyed {}
    set column_width [expr {double($width) / $columns}]
    foreach flop $flops {
      set x [[$flop getBBox] xMin]
      set y [[$flop getBBox] yMin]
      set column [expr {min($columns - 1, int(($x - $left) / $column_width))}]
      set key [expr {$column % 2 ? -$y : $y}]
      lappend keyed [list $column $key $flop]
    }
    set sorted [lsort -integer -index 1 $keyed]
    set sorted [lsort -integer -index 0 $sorted]
    return [lmap entry $sorted {lindex $entry 2}]
  }

  # Stitch the flops into chains of equal length
  # Unplaced flops are chained by name. Placed ones are split by x into one region
  # a chain and ordered in a serpentine, so that each chain starts and ends at the
  # south edge, where its ports are.
  proc stitch {chain_count {columns 4}} {
    set block [ord::get_db_block]
    set flops [scan_flops]
    set count [llength $flops]
    set placed [expr {$count > 0 && [[lindex $flops 0] isPlaced]}]
    set chains {}
    if {$placed} {
      set keyed [lmap flop $flops {list [[$flop getBBox] xMin] $flop}]
      set flops [lmap entry [lsort -integer -index 0 $keyed] {lindex $entry 1}]
    }
    for {set chain 0} {$chain < $chain_count} {incr chain} {
      set first [expr {$chain * $count / $chain_count}]
      set last [expr {($chain + 1) * $count / $chain_count - 1}]
      set members [lrange $flops $first $last]
      if {$placed} {
        set left [[[lindex $members 0] getBBox] xMin]
        set right [[[lindex $members end] getBBox] xMax]
        set members [by_location $members $columns $left [expr {$right - $left + 1}]]
      }
      lappend chains $members
    }

    # Connect scan_in, each flop's QN to the next SI, the last QN to scan_out
    for {set chain 0} {$chain < $chain_count} {incr chain} {
      set scan_in [$block findBTerm "scan_in\[$chain\]"]
      if {$scan_in eq "NULL"} {
        error "scan_chains: no port scan_in\[$chain\]"
      }
      set source [$scan_in getNet]
      if {$source eq "NULL"} {
        set source [odb::dbNet_create $block "scan_in_$chain"]
        $scan_in connect $source
      }
      foreach flop [lindex $chains $chain] {
        set si [$flop findITerm SI]
        if {[$si getNet] ne "NULL"} {
          $si disconnect
        }
        $si connect $source
        set source [output_net $flop]
      }
      buffer_output "scan_out\[$chain\]" $source
      puts "scan_chains: chain $chain holds [llength [lindex $chains $chain]] flops"
    }
  }
  # Clock port behind a clock pin's net, through buffers, inverters and clock gates
  proc clock_root {net} {
    for {set hop 0} {$hop < 64 && $net ne "NULL"} {incr hop} {
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
          return [$bterm getName]
        }
      }
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver $iterm
          break
        }
      }
      if {$driver eq ""} {
        return ""
      }
      set inst [$driver getInst]
      set master [[$inst getMaster] getName]
      if {[string match ICG* $master]} {
        set net [[$inst findITerm CLK] getNet]
      } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
        set net [[$inst findITerm A] getNet]
      } else {
        return ""
      }
    }
    return ""
  }

  # Flop whose D a flop's output reaches, directly or through one buffer or inverter
  proc next_stage {flop} {
    set net [[$flop findITerm QN] getNet]
    if {$net eq "NULL"} {
      return ""
    }
    set nets [list $net]
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$iterm isInputSignal] && [regexp {^(BUF|INV)} [$master getName]]} {
        lappend nets [[[$iterm getInst] findITerm Y] getNet]
      }
    }
    foreach net $nets {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {$inst ne $flop && [string match SDFH* [[$inst getMaster] getName]]
            && [[$iterm getMTerm] getName] eq "D"} {
          return $inst
        }
      }
    }
    return ""
  }

  # Greedy nearest-neighbour order from a start point, on {x y flop} entries
  proc nearest_order {entries x y} {
    set order {}
    while {[llength $entries]} {
      set best 0
      set best_distance -1
      set index 0
      foreach entry $entries {
        lassign $entry fx fy
        set distance [expr {abs($fx - $x) + abs($fy - $y)}]
        if {$best_distance < 0 || $distance < $best_distance} {
          set best $index
          set best_distance $distance
        }
        incr index
      }
      lassign [lindex $entries $best] x y flop
      lappend order $flop
      set entries [lreplace $entries $best $best]
    }
    return $order
  }

  # Location of a net's driver, or of a port on it
  proc net_origin {net} {
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      return [list [$box xMin] [$box yMin]]
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        return [[$iterm getInst] getLocation]
      }
    }
    return {0 0}
  }

  # Drive an output port from a chain's last net, keeping its output buffer,
  # or through a new one where the port was tied and so left unbuffered
  proc drive_output {port_name net} {
    set bterm [[ord::get_db_block] findBTerm $port_name]
    set port_net [$bterm getNet]
    if {$port_net ne "NULL"} {
      foreach iterm [$port_net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
          set input [$inst findITerm A]
          set old [$input getNet]
          $input disconnect
          $input connect $net
          remove_tie $old
          return
        }
      }
    }
    buffer_output $port_name $net
  }

  # Drive an output port from a chain's last net through a new buffer beside the port
  # The flow buffers its ports before the chains exist, while scan_out is still tied.
  proc buffer_output {port_name net} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $port_name]
    if {$bterm eq "NULL"} {
      error "scan_chains: no port $port_name"
    }
    set index [regsub -all {[^0-9]} $port_name ""]

    # Restitching after placement keeps the buffer of the first stitch
    set buffer [$block findInst scan_out_buffer_$index]
    if {$buffer eq "NULL"} {
      set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
      set buffer [odb::dbInst_create $block $master scan_out_buffer_$index]
    } else {
      [$buffer findITerm A] disconnect
    }
    [$buffer findITerm A] connect $net

    # Give the port a new net unless the buffer drives it already. Timing-driven
    # placement removes the first stitch's buffer and merges its nets.
    set port_net [$bterm getNet]
    if {$port_net eq "NULL" || [[$buffer findITerm Y] getNet] ne $port_net} {
      set name scan_out_port_$index
      set suffix 0
      while {[$block findNet $name] ne "NULL"} {
        incr suffix
        set name scan_out_port_${index}_$suffix
      }
      set port_net [odb::dbNet_create $block $name]
      [$buffer findITerm Y] disconnect
      [$buffer findITerm Y] connect $port_net
      reconnect_port $port_name $port_net
    }

    # Start beside the chain's last flop; detailed placement legalizes it.
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lassign [[$iterm getInst] getLocation] x y
        $buffer setLocation $x $y
      }
    }
    $buffer setPlacementStatus PLACED
  }

  # Drive a chain from an input port through a new buffer beside the port
  proc buffer_input {port_name net} {
    set block [ord::get_db_block]
    set index [regsub -all {[^0-9]} $port_name ""]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] scan_in_buffer_$index]
    set buffered [odb::dbNet_create $block scan_in_buffered_$index]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $buffered
    lassign [net_origin $net] x y
    $buffer setLocation [expr {int($x)}] [expr {int($y)}]
    $buffer setPlacementStatus PLACED
    return $buffered
  }

  # Gate a top chain's last net by scan_mode, as the RTL gates the tiles' chains
  proc gate_by_scan_mode {chain net} {
    set block [ord::get_db_block]
    set mode [[$block findBTerm scan_mode] getNet]
    # Take scan_mode behind its input buffer, where there is one
    foreach iterm [$mode getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
        set mode [[$inst findITerm Y] getNet]
        break
      }
    }
    set gate [odb::dbInst_create $block [[ord::get_db] findMaster AND2x2_ASAP7_75t_L] scan_out_gate_$chain]
    set gated [odb::dbNet_create $block scan_out_gated_$chain]
    [$gate findITerm A] connect $net
    [$gate findITerm B] connect $mode
    [$gate findITerm Y] connect $gated
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        $gate setLocation {*}[[$iterm getInst] getLocation]
      }
    }
    $gate setPlacementStatus PLACED
    return $gated
  }

  # Remove a tie cell whose net is left without load
  proc remove_tie {net} {
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
      return
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        return
      }
    }
    foreach iterm [$net getITerms] {
      if {[string match TIE* [[[$iterm getInst] getMaster] getName]]} {
        odb::dbInst_destroy [$iterm getInst]
      }
    }
    odb::dbNet_destroy $net
  }

  # Stitch the top's flops by location into its chains
  # Chains 0 to 15 run from their scan_in port through top flops and a lockup
  # latch into one tile chain, whose scan_out already reaches the port. Chain 16
  # holds core flops only and chain 17 the ring flops. Each synchronizer's second
  # stage follows its first, so that no chain ends on a first stage and the first
  # stage feeds nothing but the second.
  proc stitch_top {tile_chain_length {tile_chains 2}} {
    set block [ord::get_db_block]
    set db [ord::get_db]

    # Sort the flops by clock and find the synchronizers' second stages
    set domains {}
    set follower {}
    set followers {}
    foreach flop [scan_flops] {
      set root [clock_root [[$flop findITerm CLK] getNet]]
      dict lappend domains $root $flop
      if {[string match *stage1_q* [$flop getName]]} {
        set next [next_stage $flop]
        if {$next eq ""} {
          error "scan_chains: no second stage after [$flop getName]"
        }
        dict set follower $flop $next
        lappend followers $next
      }
    }
    foreach root [dict keys $domains] {
      puts "scan_chains: [llength [dict get $domains $root]] flops on clock '$root'"
    }
    if {[lsort [dict keys $domains]] ne {clk ring_clk}} {
      error "scan_chains: flops on clocks [dict keys $domains], expected clk and ring_clk"
    }

    # Tiles by index
    set tiles {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] eq "shf_tile"} {
        regexp {g_tile\\?\[(\d+)\\?\]} [$inst getName] -> index
        dict set tiles $index $inst
      }
    }
    set tile_count [dict size $tiles]
    set tile_chain_count [expr {$tile_count * $tile_chains}]

    # Split the core flops by x: the west share to the core chain beside the
    # ports, the rest in order to the tile chains
    set core {}
    foreach flop [dict get $domains clk] {
      if {$flop ni $followers} {
        lappend core [list [lindex [$flop getLocation] 0] $flop]
      }
    }
    set core [lmap entry [lsort -integer -index 0 $core] {lindex $entry 1}]
    set total [expr {[llength $core] + $tile_chain_count * $tile_chain_length}]
    set core_share [expr {($total + $tile_chain_count) / ($tile_chain_count + 1)}]
    set groups [list]
    set rest [lrange $core $core_share end]
    for {set chain 0} {$chain < $tile_chain_count} {incr chain} {
      set first [expr {$chain * [llength $rest] / $tile_chain_count}]
      set last [expr {($chain + 1) * [llength $rest] / $tile_chain_count - 1}]
      lappend groups [lrange $rest $first $last]
    }
    lappend groups [lrange $core 0 [expr {$core_share - 1}]]
    lappend groups [lmap flop [dict get $domains ring_clk] {expr {$flop in $followers ? [continue] : $flop}}]

    # Order each chain from its scan_in, then put second stages behind first ones
    set chain 0
    set chains {}
    foreach members $groups {
      set port [$block findBTerm "scan_in\[$chain\]"]
      if {$port eq "NULL"} {
        error "scan_chains: no port scan_in\[$chain\]"
      }
      set source [$port getNet]
      if {$source eq "NULL"} {
        set source [odb::dbNet_create $block "scan_in_$chain"]
        $port connect $source
      }

      # Start behind the port's input buffer, or add one
      # The flow buffers its ports before the chains exist, so a scan_in that the
      # RTL leaves unread has no buffer yet.
      set buffered 0
      foreach iterm [$source getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
          set source [[$inst findITerm Y] getNet]
          set buffered 1
          break
        }
      }
      if {!$buffered} {
        set source [buffer_input "scan_in\[$chain\]" $source]
      }
      lassign [net_origin $source] x y
      set entries [lmap flop $members {list {*}[$flop getLocation] $flop}]
      set ordered {}
      foreach flop [nearest_order $entries $x $y] {
        lappend ordered $flop
        while {[dict exists $follower $flop]} {
          set flop [dict get $follower $flop]
          lappend ordered $flop
        }
      }
      lappend chains [list $source $ordered]
      incr chain
    }

    # Connect each flop's SI to the net before it
    set lockups 0
    for {set chain 0} {$chain < [llength $chains]} {incr chain} {
      lassign [lindex $chains $chain] source flops
      foreach flop $flops {
        set si [$flop findITerm SI]
        if {[$si getNet] ne "NULL"} {
          $si disconnect
        }
        $si connect $source
        set source [output_net $flop]
      }

      # Tile chains: a lockup latch on the ungated clock, then the tile
      # On the last top flop's gated clock, the tree builder cloned the clock
      # gate for the latch at the tile's pin, and the clone missed setup at its
      # enable and slew at its SE pin. Every gate is open in shift.
      if {$chain < $tile_chain_count} {
        set tile [dict get $tiles [expr {$chain / $tile_chains}]]
        set tile_pin [$tile findITerm "scan_in\[[expr {$chain % $tile_chains}]\]"]
        set latch [odb::dbInst_create $block [$db findMaster DLLx1_ASAP7_75t_L] scan_lockup_$chain]
        [$latch findITerm D] connect $source
        [$latch findITerm CLK] connect [[$block findBTerm clk] getNet]
        set latch_net [odb::dbNet_create $block scan_lockup_${chain}_q]
        [$latch findITerm Q] connect $latch_net
        $tile_pin disconnect
        $tile_pin connect $latch_net
        # Place the latch at the tile's pin, since its output has half a cycle.
        # Beside the last top flop it drove 100 um of wire into the tile and
        # missed setup in func by 103 ps, the tile's pin having no case analysis.
        lassign [$tile_pin getAvgXY] found pin_x pin_y
        $latch setLocation $pin_x [expr {$pin_y - 1000}]
        $latch setPlacementStatus PLACED
        incr lockups
        puts "scan_chains: chain $chain holds [llength $flops] top flops and [$tile getName]"
      } else {
        drive_output "scan_out\[$chain\]" [gate_by_scan_mode $chain $source]
        puts "scan_chains: chain $chain holds [llength $flops] top flops"
      }
    }
    puts "scan_chains: $lockups lockup latches"
  }
}
