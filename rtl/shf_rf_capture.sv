// Read-data capture
module shf_rf_capture
  import shf_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,
  input  logic                          rf0_rvalid,
  input  logic [REGISTER_BITS-1:0]      rf0_rdata,
  input  logic                          rf1_rvalid,
  input  logic [REGISTER_BITS-1:0]      rf1_rdata,
  input  logic [1:0]                    return_due,
  input  logic                          test_mode,
  input  logic                          test_value,
  input  logic [1:0]                    test_write_enable,
  input  logic [MACRO_ADDRESS_BITS-1:0] test_write_address,
  output logic [REGISTER_BITS-1:0]      port0_data,
  output logic [REGISTER_BITS-1:0]      port1_data,
  output logic [1:0]                    write_enable,
  output logic [MACRO_ADDRESS_BITS-1:0] write_address,
  output logic                          write_event,
  output logic                          write_set,
  output logic                          idle
);

  logic [1:0]                    capture;
  logic [1:0]                    full_q;
  logic [MACRO_ADDRESS_BITS:0]   write_slot_q;
  logic                          port0_clk;
  logic                          port1_clk;
  logic [REGISTER_BITS-1:0]      port0_q;
  logic [REGISTER_BITS-1:0]      port1_q;

  // Take only data that a grant since reset expects
  assign capture[0] = rf0_rvalid && return_due[0];
  assign capture[1] = rf1_rvalid && return_due[1];

  // Gate each port's register by its valid
  shf_clock_gate u_port0_gate (
    .clk         (clk),
    .enable      (capture[0] || test_mode),
    .test_enable (scan_en),
    .gated_clk   (port0_clk)
  );

  shf_clock_gate u_port1_gate (
    .clk         (clk),
    .enable      (capture[1] || test_mode),
    .test_enable (scan_en),
    .gated_clk   (port1_clk)
  );

  // Load read data, or the BIST background
  always_ff @(posedge port0_clk) begin
    port0_q <= test_mode ? {REGISTER_BITS{test_value}} : rf0_rdata;
  end

  always_ff @(posedge port1_clk) begin
    port1_q <= test_mode ? {REGISTER_BITS{test_value}} : rf1_rdata;
  end

  assign port0_data = port0_q;
  assign port1_data = port1_q;

  // Write the group once both ports hold it
  assign write_event = full_q == 2'b11;
  assign write_set = write_slot_q[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      full_q <= 2'b00;
      write_slot_q <= '0;
    end else begin
      full_q <= capture | (full_q & {2{!write_event}});
      write_slot_q <= write_slot_q + (MACRO_ADDRESS_BITS + 1)'(write_event);
    end
  end

  // Drive the bank writes
  assign write_enable[0] = test_mode ? test_write_enable[0] : write_event && !write_set;
  assign write_enable[1] = test_mode ? test_write_enable[1] : write_event && write_set;
  assign write_address = test_mode ? test_write_address : write_slot_q[MACRO_ADDRESS_BITS:1];

  assign idle = full_q == 2'b00;

endmodule
