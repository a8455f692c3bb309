# Release 1.1 netlist changes on the top's database

set block [ord::get_db_block]

# Cells of the patch
# The new logic is mapped by hand to the flow's LVT cells, and sign-off's equiv
# proves the result against the synthesized patched RTL.
set ::masters {
  flop SDFHx1_ASAP7_75t_L
  inv INVx2_ASAP7_75t_L
  and2 AND2x2_ASAP7_75t_L
  and3 AND3x1_ASAP7_75t_L
  nand2 NAND2x1_ASAP7_75t_L
  ao22 AO22x1_ASAP7_75t_L
  xor2 XOR2x1_ASAP7_75t_L
  and2_fast AND2x2_ASAP7_75t_SL
  delay HB2xp67_ASAP7_75t_L
  delay_long HB4xp67_ASAP7_75t_L
  ao22_fast AO22x2_ASAP7_75t_SL
  repeater INVx6_ASAP7_75t_SL
}
set ::added {}
set ::removed {}
set ::touched {}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "eco_patch: no instance $name"
  }
  return $inst
}

proc find_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    error "eco_patch: no net $name"
  }
  return $net
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "eco_patch: [$inst getName]/$pin is not connected"
  }
  return $net
}

proc touch {net} {
  dict set ::touched [$net getName] $net
}

# Add a cell of a kind in the masters table, with its pins on the nets given
proc add_cell {kind name connections} {
  set master [[ord::get_db] findMaster [dict get $::masters $kind]]
  set inst [odb::dbInst_create [ord::get_db_block] $master $name]
  if {$inst eq "NULL"} {
    error "eco_patch: cannot add $name"
  }
  dict for {pin net} $connections {
    [$inst findITerm $pin] connect $net
    touch $net
  }
  lappend ::added $inst
  return $inst
}

# Add a net driven by a new cell
proc add_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  if {$net eq "NULL"} {
    error "eco_patch: cannot add net $name"
  }
  touch $net
  return $net
}

# Move a pin to another net
proc move_pin {iterm net} {
  touch [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  touch $net
}

# Sinks of a load pin, through buffers, inverters and delay cells
proc sinks {iterm} {
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  if {![regexp {^(BUF|INV|HB)} $master]} {
    return [list $iterm]
  }
  set found {}
  foreach out [$inst getITerms] {
    if {![$out isOutputSignal] || [$out getNet] eq "NULL"} {
      continue
    }
    foreach load [[$out getNet] getITerms] {
      if {[$load isInputSignal]} {
        lappend found {*}[sinks $load]
      }
    }
    if {[llength [[$out getNet] getBTerms]]} {
      lappend found port
    }
  }
  return $found
}

# Scan inputs and lockup latches among a load pin's sinks
proc is_scan_sink {sink} {
  return [expr {$sink ne "port" && ([[$sink getMTerm] getName] eq "SI"
    || [string match DLL* [[[$sink getInst] getMaster] getName]])}]
}

# Split a flop's output loads into the scan chain's, the logic's and those
# that reach both
# A hold buffer on the chain can also feed logic, since repair shares it.
proc output_loads {flop} {
  set chain {}
  set logic {}
  set both {}
  foreach iterm [[pin_net $flop QN] getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set scan 0
    set other 0
    foreach sink [sinks $iterm] {
      if {[is_scan_sink $sink]} {
        incr scan
      } else {
        incr other
      }
    }
    if {$scan && $other} {
      lappend both $iterm
    } elseif {$scan} {
      lappend chain $iterm
    } else {
      lappend logic $iterm
    }
  }
  return [list $chain $logic $both]
}

# Insert new scan flops into the chain right after an existing one
# A load that reaches the chain and logic keeps the logic, and the chain's
# pins behind it move to the new flops. Each new scan input, and the chain's
# next element, takes a delay cell, because the flow's hold repair does not
# run again after the ECO: a flop's output straight into its neighbour's scan
# input read about +14 ps of hold on estimated wires, and the last counter
# flop into command_accepted_q's scan input -20.4 ps at FF in sign-off. That
# hand-off's capture clock comes about 47 ps after its launch clock, and with
# an HB2 it read +1.9 ps at FF in sign-off, so it takes an HB4 (about 17 ps
# more at FF).
proc chain_after {flop new_flops} {
  lassign [output_loads $flop] chain logic both
  set previous [pin_net $flop QN]
  foreach new $new_flops {
    set stem [regsub -all {[^A-Za-z0-9]+} [lindex [split [$new getName] $] 0] _]
    set delayed [add_net eco_${stem}_scan_in]
    add_cell delay eco_${stem}_scan_hold [list A $previous Y $delayed]
    [$new findITerm SI] connect $delayed
    set previous [pin_net $new QN]
  }
  set stem [regsub -all {[^A-Za-z0-9]+} [lindex [split [[lindex $new_flops end] getName] $] 0] _]
  set delayed [add_net eco_${stem}_scan_out]
  add_cell delay_long eco_${stem}_scan_out_hold [list A $previous Y $delayed]
  set previous $delayed
  set moved 0
  foreach iterm $chain {
    move_pin $iterm $previous
    incr moved
  }
  foreach iterm $both {
    foreach sink [sinks $iterm] {
      if {[is_scan_sink $sink]} {
        move_pin $sink $previous
        incr moved
      }
    }
  }
  if {!$moved} {
    error "eco_patch: [$flop getName] is on no chain"
  }
}

# Remove combinational cells whose outputs are left without loads
proc sweep {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]]} {
    return
  }
  set driver "NULL"
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "NULL"} {
    dict unset ::touched [$net getName]
    odb::dbNet_destroy $net
    return
  }
  set master [[$driver getMaster] getName]
  if {[[$driver getMaster] isBlock] || [regexp {^(SDF|DFF|DHL|DLL|ICG|TIE)} $master]} {
    return
  }
  set inputs {}
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  lappend ::removed "[$driver getName] $master"
  odb::dbInst_destroy $driver
  dict unset ::touched [$net getName]
  odb::dbNet_destroy $net
  foreach input $inputs {
    touch $input
    sweep $input
  }
}

# Net of an input port behind its input buffer
proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "eco_patch: no port $name"
  }
  set net [$bterm getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [$iterm getInst]
    }
  }
  if {[llength $loads] == 1 && [string match BUF* [[[lindex $loads 0] getMaster] getName]]} {
    return [pin_net [lindex $loads 0] Y]
  }
  return $net
}

# Build a synchronized reset as its synchronizer's users see it
# Synthesis merged the scan-mode bypass of each reset synchronizer into the
# logic that the reset feeds, so the patch makes its own copy of the bypass.
set scan_mode [find_net scan_mode]
set scan_mode_n [add_net eco_scan_mode_n]
add_cell inv eco_scan_mode_inv [list A $scan_mode Y $scan_mode_n]

proc reset_copy {stem sync_name port} {
  set synced [add_net eco_${stem}_synced]
  set reset [add_net eco_${stem}]
  add_cell inv eco_${stem}_synced_inv [list A [pin_net [find_inst $sync_name] QN] Y $synced]
  add_cell ao22 eco_${stem}_bypass \
    [list A1 $::scan_mode A2 [port_net $port] B1 $::scan_mode_n B2 $synced Y $reset]
  return $reset
}

set core_rst_n [reset_copy core_rst_n {u_core_reset_sync.u_sync.sync_out$_DFF_P_} rst_n]
set ring_reset_seen_n [reset_copy ring_reset_seen_n {u_ring_reset_seen_sync.u_sync.sync_out$_DFF_P_} ring_rst_n]

# Ring side: follow the core's reset
# A BIST start or counter clear written during a core reset, or still waiting
# when one comes, is dropped.
set start_pending [find_inst {u_config.start_pending_q$_SDFF_PN0_}]
set ring_clock [pin_net $start_pending CLK]
set ring_scan_enable [pin_net $start_pending SE]
set seen_stage1_n [add_net eco_core_reset_seen_stage1_n]
set seen_stage1 [add_net eco_core_reset_seen_stage1]
set seen_n [add_net eco_core_reset_seen_sync_n]
set core_reset_seen [add_net eco_core_reset_seen]
set seen_flops [list \
  [add_cell flop {u_config.u_core_reset_seen_sync.stage1_q$_DFF_P_} \
    [list D $core_rst_n CLK $ring_clock SE $ring_scan_enable QN $seen_stage1_n]] \
  [add_cell flop {u_config.u_core_reset_seen_sync.sync_out$_DFF_P_} \
    [list D $seen_stage1 CLK $ring_clock SE $ring_scan_enable QN $seen_n]]]
add_cell inv eco_core_reset_seen_stage1_inv [list A $seen_stage1_n Y $seen_stage1]
add_cell inv eco_core_reset_seen_inv [list A $seen_n Y $core_reset_seen]
chain_after $start_pending $seen_flops

# Gate the pending start and clears with it
set pending [list $start_pending]
foreach counter {0 1 2 3} {
  lappend pending [find_inst "u_config.clear_pending_q\\\[$counter\\\]\$_SDFF_PN0_"]
}
foreach flop $pending {
  set data [$flop findITerm D]
  set stem [regsub -all {[^A-Za-z0-9]+} [lindex [split [$flop getName] $] 0] _]
  set gated [add_net eco_${stem}_next]
  add_cell and2 eco_${stem}_gate [list A [$data getNet] B $core_reset_seen Y $gated]
  move_pin $data $gated
}

# Core side: act on a start or clear three cycles after the accept
# The two new flops follow command_accepted_q on its chain and clock.
set accepted [find_inst {u_config.command_accepted_q$_SDFF_PN0_}]
set core_clock [pin_net $accepted CLK]
set core_scan_enable [pin_net $accepted SE]
set accepted_n [pin_net $accepted QN]
lassign [output_loads $accepted] accepted_chain accepted_logic accepted_both
set accepted_q [add_net eco_command_accepted]
add_cell inv eco_command_accepted_inv [list A $accepted_n Y $accepted_q]
set commit_d0 [add_net eco_command_commit_next_0]
set commit_n0 [add_net eco_command_commit_n_0]
set commit_q0 [add_net eco_command_commit_0]
set commit_d1 [add_net eco_command_commit_next_1]
set commit_n1 [add_net eco_command_commit_n_1]
set commit_q1 [add_net eco_command_commit_1]
set apply_n [add_net eco_command_apply_n]
add_cell and3 eco_command_commit_gate_0 [list A $accepted_q B $ring_reset_seen_n C $core_rst_n Y $commit_d0]
set commit_flops [list \
  [add_cell flop {u_config.command_commit_q\[0\]$_SDFF_PN0_} \
    [list D $commit_d0 CLK $core_clock SE $core_scan_enable QN $commit_n0]]]
add_cell inv eco_command_commit_inv_0 [list A $commit_n0 Y $commit_q0]
add_cell and3 eco_command_commit_gate_1 [list A $commit_q0 B $ring_reset_seen_n C $core_rst_n Y $commit_d1]
lappend commit_flops [add_cell flop {u_config.command_commit_q\[1\]$_SDFF_PN0_} \
  [list D $commit_d1 CLK $core_clock SE $core_scan_enable QN $commit_n1]]
add_cell inv eco_command_commit_inv_1 [list A $commit_n1 Y $commit_q1]
add_cell nand2 eco_command_apply_gate [list A $commit_q1 B $ring_reset_seen_n Y $apply_n]
chain_after $accepted $commit_flops

# Feed the start and clear logic from the delayed accept
foreach iterm [concat $accepted_logic $accepted_both] {
  move_pin $iterm $apply_n
}
puts "eco_patch: [llength [concat $accepted_logic $accepted_both]] loads of command_accepted_q moved to the delayed accept"

# Core side: arm for transfers only after 63 cycles out of reset
# The six counter flops follow command_armed_q on its chain and clock. Each
# bit toggles while the lower ones are all 1 and the count is not yet full.
set command_armed [find_inst {u_config.command_armed_q$_SDFF_PN0_}]
set count_bits {}
set count_flops {}
foreach bit {0 1 2 3 4 5} {
  set next [add_net eco_release_count_next_$bit]
  set count_n [add_net eco_release_count_n_$bit]
  lappend count_flops [add_cell flop "u_config.release_count_q\\\[$bit\\\]\$_SDFF_PN0_" \
    [list D $next CLK [pin_net $command_armed CLK] SE [pin_net $command_armed SE] QN $count_n]]
  set count [add_net eco_release_count_$bit]
  add_cell inv eco_release_count_inv_$bit [list A $count_n Y $count]
  lappend count_bits $count
}
set lower_ones [lindex $count_bits 0]
set all_ones [list $lower_ones]
foreach bit {1 2 3 4 5} {
  set lower_ones_next [add_net eco_release_count_ones_$bit]
  add_cell and2 eco_release_count_ones_gate_$bit [list A $lower_ones B [lindex $count_bits $bit] Y $lower_ones_next]
  set lower_ones $lower_ones_next
  lappend all_ones $lower_ones
}
set release_done $lower_ones
set counting [add_net eco_release_counting]
add_cell inv eco_release_counting_inv [list A $release_done Y $counting]
foreach bit {0 1 2 3 4 5} {
  if {$bit == 0} {
    set toggle $counting
  } else {
    set toggle [add_net eco_release_count_toggle_$bit]
    add_cell and2 eco_release_count_toggle_gate_$bit [list A $counting B [lindex $all_ones [expr {$bit - 1}]] Y $toggle]
  }
  set flipped [add_net eco_release_count_flipped_$bit]
  add_cell xor2 eco_release_count_xor_$bit [list A [lindex $count_bits $bit] B $toggle Y $flipped]
  add_cell and2 eco_release_count_reset_gate_$bit \
    [list A $flipped B $core_rst_n Y [find_net eco_release_count_next_$bit]]
}
chain_after $command_armed $count_flops

# Hold the armed flag low until the count is full
set armed_data [$command_armed findITerm D]
set armed_next [add_net eco_command_armed_next]
add_cell and2 eco_command_armed_gate [list A [$armed_data getNet] B $release_done Y $armed_next]
move_pin $armed_data $armed_next

# Core side: hold cmd_ready and both requests low from the reset's first cycle
# Each of these ports is driven by a buffer of its own, whose input takes an
# AND with the synchronized reset next to that buffer. The ports lie about
# 300 um from the synchronizer on the south edge, past the SRAMs, so the reset
# is made again beside the synchronizer, as an active-high AO22 of its output
# and the scan bypass, and runs south along the west side and then east under
# the SRAMs, through an inverter at each quarter of the way. The AO22, the
# inverters and the gates are SLVT: with LVT cells and a buffer at each third,
# cmd_ready missed its 500 ps budget by 36 ps at SS on the clock tree's
# placement estimate, and these cells met it by 74 ps there.
set ::anchors {}
set port_buffers {}
set ports_x 0
set ports_y 0
foreach port {cmd_ready rf0_req rf1_req} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    error "eco_patch: no port $port"
  }
  set port_drivers {}
  foreach iterm [[$bterm getNet] getITerms] {
    if {![$iterm isOutputSignal]} {
      error "eco_patch: $port also feeds [[$iterm getInst] getName]"
    }
    lappend port_drivers $iterm
  }
  set buffer [[lindex $port_drivers 0] getInst]
  if {[llength $port_drivers] != 1 || ![string match BUF* [[$buffer getMaster] getName]]} {
    error "eco_patch: $port is not driven by one buffer"
  }
  lappend port_buffers $port $buffer
  lassign [$buffer getLocation] x y
  incr ports_x $x
  incr ports_y $y
}
set ports_x [expr {$ports_x / 3}]
set ports_y [expr {$ports_y / 3}]

set core_sync [find_inst {u_core_reset_sync.u_sync.sync_out$_DFF_P_}]
lassign [$core_sync getLocation] sync_x sync_y
set rst_inverted [add_net eco_core_reset_ports_pin]
set port_reset [add_net eco_core_reset_ports_active]
add_cell inv eco_core_reset_ports_pin_inv [list A [port_net rst_n] Y $rst_inverted]
add_cell ao22_fast eco_core_reset_ports_bypass \
  [list A1 $scan_mode A2 $rst_inverted B1 $scan_mode_n B2 [pin_net $core_sync QN] Y $port_reset]
foreach name {eco_core_reset_ports_pin_inv eco_core_reset_ports_bypass} {
  dict set ::anchors [find_inst $name] [list $sync_x $sync_y]
}

# Repeat the reset at each quarter of its way to the ports
# Three inverters turn the active-high reset into core_rst_n at the gates.
set drop [expr {abs($sync_y - $ports_y)}]
set way [expr {$drop + abs($ports_x - $sync_x)}]
set step [expr {$ports_x > $sync_x ? 1 : -1}]
foreach quarter {1 2 3} {
  set reach [expr {$way * $quarter / 4}]
  if {$reach <= $drop} {
    set point [list $sync_x [expr {$sync_y + ($ports_y > $sync_y ? $reach : -$reach)}]]
  } else {
    set point [list [expr {$sync_x + $step * ($reach - $drop)}] $ports_y]
  }
  set repeated [add_net eco_core_reset_ports_$quarter]
  set repeater [add_cell repeater eco_core_reset_ports_repeater_$quarter [list A $port_reset Y $repeated]]
  dict set ::anchors $repeater $point
  set port_reset $repeated
}

foreach {port buffer} $port_buffers {
  set buffer_input [$buffer findITerm A]
  set gated [add_net eco_${port}_gated]
  set gate [add_cell and2_fast eco_${port}_reset_gate [list A [$buffer_input getNet] B $port_reset Y $gated]]
  move_pin $buffer_input $gated
  dict set ::anchors $gate [$buffer getLocation]
}

# Status handshake: answer in reset too, without the armed flag
set request_sync [find_inst {u_config.u_status_request_sync.sync_out$_DFF_P_}]
set acknowledge [find_inst {u_config.status_acknowledge_q$_SDFF_PN0_}]
set armed [find_inst {u_config.status_armed_q$_SDFF_PN0_}]
set holding_gate [find_inst u_config.u_holding_gate.u_icg]
set request [add_net eco_status_request]
set capture [add_net eco_status_capture]
add_cell inv eco_status_request_inv [list A [pin_net $request_sync QN] Y $request]
add_cell and2 eco_status_capture_gate [list A $request B [pin_net $acknowledge QN] Y $capture]
set old_data [pin_net $acknowledge D]
move_pin [$acknowledge findITerm D] $request
sweep $old_data
set old_enable [pin_net $holding_gate ENA]
move_pin [$holding_gate findITerm ENA] $capture
sweep $old_enable

# Take the armed flag off its chain and out
# Its own next state reads it, so that logic goes first.
set armed_d [pin_net $armed D]
touch $armed_d
[$armed findITerm D] disconnect
sweep $armed_d
set armed_si [pin_net $armed SI]
lassign [output_loads $armed] armed_chain armed_logic armed_both
if {[llength $armed_logic] || [llength $armed_both]} {
  error "eco_patch: status_armed_q still feeds [llength [concat $armed_logic $armed_both]] logic pins"
}
foreach iterm $armed_chain {
  move_pin $iterm $armed_si
}
set armed_out [pin_net $armed QN]
lappend ::removed "[$armed getName] [[$armed getMaster] getName]"
odb::dbInst_destroy $armed
dict unset ::touched [$armed_out getName]
odb::dbNet_destroy $armed_out

# SRAM enables: hold ce_in and we_in inactive while scan_en is 1
# Each macro takes scan_en from the scan enable net of the flop nearest its
# pins, a leaf of the enable's buffer tree, through an inverter of its own.
# One inverter for each half of the die left its 16 gates' inputs at 0.531 ns
# of slew at SS in sign-off, and the two macros of a bank lie in different
# halves. The gates are SLVT, because the enables
# reach the macros late in the cycle.
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_64x256"} {
    lappend macros $inst
  }
}
if {[llength $macros] != 16} {
  error "eco_patch: [llength $macros] SRAM macros, where 16 were expected"
}
foreach macro $macros {
  set x 0
  set y 0
  foreach pin {ce_in we_in} {
    set box [[$macro findITerm $pin] getBBox]
    incr x [expr {([$box xMin] + [$box xMax]) / 4}]
    incr y [expr {([$box yMin] + [$box yMax]) / 4}]
  }
  set nearest "NULL"
  set best 0
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    lassign [$inst getLocation] fx fy
    set distance [expr {abs($fx - $x) + abs($fy - $y)}]
    if {$nearest eq "NULL" || $distance < $best} {
      set nearest $inst
      set best $distance
    }
  }
  set stem [regsub -all {[^A-Za-z0-9]+} [string map {.u_macro {}} [$macro getName]] _]
  set scan_enable_n [add_net eco_${stem}_scan_en_n]
  add_cell inv eco_${stem}_scan_en_inv [list A [pin_net $nearest SE] Y $scan_enable_n]
  foreach pin {ce_in we_in} {
    set iterm [$macro findITerm $pin]
    set gated [add_net eco_${stem}_$pin]
    add_cell and2_fast eco_${stem}_${pin}_gate [list A [$iterm getNet] B $scan_enable_n Y $gated]
    move_pin $iterm $gated
  }
}
puts "eco_patch: [llength $::added] cells added, [llength $::removed] removed"
foreach entry $::removed {
  puts "eco_patch: removed $entry"
}

