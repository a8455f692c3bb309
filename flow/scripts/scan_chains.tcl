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
      reconnect_port "scan_out\[$chain\]" $source
      puts "scan_chains: chain $chain holds [llength [lindex $chains $chain]] flops"
    }
  }
}
