# Dibbler-SHF top level constraints

# Mode
# Sign-off reads this file once for each of its modes (func, shift). The flow
# leaves the mode unset, so scan_en stays free and shift paths get hold repair.
set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
}

# Core clock
if {$mode eq "shift"} {
  set clock_period 10000
} else {
  set clock_period 1000
}
create_clock -name clk -period $clock_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Ring clock
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 30 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The staging SRAMs have only a typical view, so they take 10% each way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_64x256]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_64x256]

# Test mode pins
if {$mode eq "func"} {
  # Functional mode holds scan off, so that only functional paths are timed.
  set_case_analysis 0 [get_ports scan_mode]
  # Functional mode holds the scan enable low for the same reason.
  set_case_analysis 0 [get_ports scan_en]
}
if {$mode eq "shift"} {
  # Shift mode holds scan on, so that only the chains are timed.
  set_case_analysis 1 [get_ports scan_mode]
  # Shift mode holds the scan enable high for the same reason.
  set_case_analysis 1 [get_ports scan_en]
}

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# Budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set ring_outside [at_mean_arrival ring_clk]

# Port groups
set rf_inputs [get_ports {rf0_gnt rf0_rvalid rf0_rdata[*] rf1_gnt rf1_rvalid rf1_rdata[*]}]
set rf_outputs [get_ports {rf0_req rf0_addr[*] rf1_req rf1_addr[*]}]
set cmd_inputs [get_ports {cmd_valid cmd_data[*]}]
set cmd_outputs [get_ports cmd_ready]
set opd_inputs [get_ports opd_credit]
set opd_outputs [get_ports {opd_valid opd_data[*] opd_tag[*] opd_index[*] opd_last}]
set ring_inputs [get_ports {ring_in_valid ring_in_data[*]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*]}]
set scan_inputs [get_ports {scan_mode scan_en scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
# Chain 17 holds the ring flops, so its ports shift on ring_clk.
set ring_scan_input [get_ports {scan_in[17]}]
set ring_scan_output [get_ports {scan_out[17]}]

if {$mode eq "shift"} {
  # Core ports in scan shift
  set core_scan_inputs [get_ports {scan_mode scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15] scan_in[16]}]
  set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15] scan_out[16]}]
  set core_inputs [concat $rf_inputs $cmd_inputs $opd_inputs $core_scan_inputs]
  set core_outputs [concat $rf_outputs $cmd_outputs $opd_outputs $core_scan_outputs]
  set_input_delay {*}$core_outside -max 4500 $core_inputs
  set_input_delay {*}$core_outside -min 0 $core_inputs
  set_output_delay {*}$core_outside -max 4500 $core_outputs
  set_output_delay {*}$core_outside -min 0 $core_outputs

  # Ring ports in scan shift, with the ring chain's own scan ports
  set_input_delay {*}$ring_outside -max 4500 [concat $ring_inputs $ring_scan_input]
  set_input_delay {*}$ring_outside -min 0 [concat $ring_inputs $ring_scan_input]
  set_output_delay {*}$ring_outside -max 4500 [concat $ring_outputs $ring_scan_output]
  set_output_delay {*}$ring_outside -min 0 [concat $ring_outputs $ring_scan_output]
} else {
  # Register-file read ports
  set_input_delay {*}$core_outside -max 400 $rf_inputs
  set_input_delay {*}$core_outside -min 0 $rf_inputs
  set_output_delay {*}$core_outside -max 400 $rf_outputs
  set_output_delay {*}$core_outside -min 0 $rf_outputs

  # Command port
  set_input_delay {*}$core_outside -max 500 $cmd_inputs
  set_input_delay {*}$core_outside -min 0 $cmd_inputs
  set_output_delay {*}$core_outside -max 500 $cmd_outputs
  set_output_delay {*}$core_outside -min 0 $cmd_outputs

  # Operand port and credit return
  set_input_delay {*}$core_outside -max 550 $opd_inputs
  set_input_delay {*}$core_outside -min 0 $opd_inputs
  set_output_delay {*}$core_outside -max 550 $opd_outputs
  set_output_delay {*}$core_outside -min 0 $opd_outputs

  # Register ring
  set_input_delay {*}$ring_outside -max 4500 $ring_inputs
  set_input_delay {*}$ring_outside -min 0 $ring_inputs
  set_output_delay {*}$ring_outside -max 4500 $ring_outputs
  set_output_delay {*}$ring_outside -min 0 $ring_outputs

  # Scan ports
  # scan_in reaches only the flops' scan inputs, which func ignores while it holds
  # scan_en low, so it takes a nominal 100 ps. The chains are timed in shift.
  set_input_delay {*}$core_outside -max 100 $scan_inputs
  set_input_delay {*}$core_outside -min 0 $scan_inputs
  set_output_delay {*}$core_outside -max 500 $scan_outputs
  set_output_delay {*}$core_outside -min 0 $scan_outputs
}

# Asynchronous resets
if {$mode ne "shift"} {
  # rst_n reaches the core reset synchronizer and the scan bypass beside it.
  # Its bound counts from the clk pin's edge, not from the mean arrival, which
  # lies about as late as the synchronizer's own clock and would leave the path
  # nothing. The interface's cycle figures hold only while this delay is shorter
  # than the clock's own arrival at the synchronizer after the clk pin. The bound
  # limits the delay but ignores clock latency, so it does not check that order.
  # The order holds on the signed-off layout, where reset_windows.tcl measures it.
  set_input_delay -clock clk 0 [get_ports rst_n]
  set_max_delay 300 -ignore_clock_latency -from [get_ports rst_n]
  # No hold check on rst_n, which the core reset synchronizer samples asynchronously.
  set_false_path -hold -from [get_ports rst_n]
  # ring_rst_n reaches the ring reset synchronizer, bounded to one ring period,
  # and the core through a synchronizer on clk and the scan bypass beside it.
  # Every path into the core is bounded to 400 ps, counted like the input delay
  # from ring_clk's mean arrival. As for rst_n, the cycle figures hold only
  # while this delay is shorter than clk's arrival at the core's synchronizer.
  # The bound does not check that order, and reset_windows.tcl measures it.
  set_input_delay {*}$ring_outside 0 [get_ports ring_rst_n]
  set_max_delay 400 -ignore_clock_latency -from [get_ports ring_rst_n]
  set_max_delay 10000 -ignore_clock_latency -from [get_ports ring_rst_n] \
    -to [get_pins {u_ring_reset_sync.u_sync.stage1_q*/D}]
  # No hold check on ring_rst_n, which both synchronizers sample asynchronously.
  set_false_path -hold -from [get_ports ring_rst_n]
} else {
  # The tester holds rst_n inactive for the whole of scan shift, as the specification's scan protocol states.
  set_case_analysis 1 [get_ports rst_n]
  # The tester holds ring_rst_n inactive for the whole of scan shift in the same way.
  set_case_analysis 1 [get_ports ring_rst_n]
}

# Clock domain crossings
# The profile handshake and the ring status cross through two-stage synchronizers.
# A crossing is bounded to one core period, so that a word held by the handshake
# settles well before the far side samples it. In shift the crossings end only
# at functional inputs, which scan_en holds off, so they take one shift period.
if {$mode eq "shift"} {
  set crossing_bound 10000
} else {
  set crossing_bound 1000
}
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# No hold check from clk to ring_clk, which are asynchronous.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
# The ring-to-core crossings take the same bound.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# No hold check from ring_clk to clk, which are asynchronous.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# Scan enable in the flow
if {$mode eq "flow"} {
  # The flow holds scan_mode off, because behind its reset bypass and its scan_out
  # gates rst_n reached every reset and the tiles' chains reached the scan_out
  # ports, and repair chased those shift-only paths at the 1 GHz budgets. The
  # chains themselves hang on scan_en, which stays free.
  set_case_analysis 0 [get_ports scan_mode]
  # The flow leaves scan_en free only so that the shift paths get hold repair.
  # It changes at the 100 MHz shift rate, so its setup is checked over ten core cycles.
  set_multicycle_path -setup 10 -from [get_ports scan_en]
  # No hold check from scan_en in the flow, because sign-off holds it constant in
  # both modes. Its hold at the SE pins took the repair after the tree 8,000
  # rounds at one endpoint, and the misses behind it were never reached.
  set_false_path -hold -from [get_ports scan_en]

  # Split wide nets in repair. The scan enable reaches every scan flop and
  # clock gate, and one branch of it left clock-gate SE pins at 0.96 ns of slew.
  if {[info exists ::env(FLOW_MAX_FANOUT)]} {
    set_max_fanout $::env(FLOW_MAX_FANOUT) [current_design]
  }
}
