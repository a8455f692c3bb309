// Staging read sequencer
module shf_read_seq
  import shf_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            scan_en,
  input  logic                            write_event,
  input  logic                            write_set,
  input  logic                            credit_return,
  input  logic                            read_format,
  input  logic                            read_saturate,
  input  logic [7:0]                      read_tag,
  output logic [1:0]                      read_group,
  input  logic                            test_mode,
  input  logic [1:0]                      test_read_enable,
  input  logic [MACRO_ADDRESS_BITS-1:0]   test_read_address,
  output logic [1:0]                      read_enable,
  output logic [MACRO_ADDRESS_BITS-1:0]   read_address,
  output logic                            read_issue,
  output logic                            retire,
  output logic                            stage_set,
  output logic                            stage_valid,
  output logic                            group_format,
  output logic                            group_saturate,
  output logic [7:0]                      group_tag,
  output logic [1:0]                      group_index,
  output logic                            group_last,
  output logic                            credit_wait,
  output logic                            set_wait,
  output logic                            idle
);

  logic [MACRO_ADDRESS_BITS:0]     read_slot_q;
  logic [2:0]                      staged_q;
  logic [CREDIT_BITS-1:0]          credits_q;
  logic                            ready;
  logic                            needs_credit;
  logic                            set_busy;
  logic                            credit_missing;
  logic                            reserve;
  logic                            set_clk;
  logic                            stage3_clk;
  logic                            stage4_clk;
  logic                            stage5_clk;
  logic                            set_q;
  logic                            valid3_q;
  logic                            valid4_q;
  logic                            valid5_q;
  logic                            format3_q;
  logic                            format4_q;
  logic                            format5_q;
  logic                            saturate3_q;
  logic                            saturate4_q;
  logic                            saturate5_q;
  logic [7:0]                      tag3_q;
  logic [7:0]                      tag4_q;
  logic [7:0]                      tag5_q;
  logic [1:0]                      index3_q;
  logic [1:0]                      index4_q;
  logic [1:0]                      index5_q;

  // Decide the read of the oldest staged group; a credit returning now can be
  // spent at once, which keeps the credit loop at seven cycles
  assign read_group = read_slot_q[1:0];
  assign ready = staged_q != 3'd0;
  assign needs_credit = !read_format || !read_slot_q[0];
  assign set_busy = write_event && write_set == read_slot_q[0];
  assign credit_missing = needs_credit && credits_q == '0 && !credit_return;
  assign read_issue = ready && !set_busy && !credit_missing;
  assign retire = read_issue && read_slot_q[1:0] == 2'd3;
  assign reserve = read_issue && needs_credit;

  // Report waits
  assign credit_wait = ready && credit_missing;
  assign set_wait = ready && set_busy;

  // Count staged groups and credits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_slot_q <= '0;
      staged_q <= '0;
      credits_q <= CREDIT_BITS'(CREDITS);
    end else begin
      read_slot_q <= read_slot_q + (MACRO_ADDRESS_BITS + 1)'(read_issue);
      staged_q <= staged_q + 3'(write_event) - 3'(read_issue);
      credits_q <= credits_q + CREDIT_BITS'(credit_return) - CREDIT_BITS'(reserve);
    end
  end

  // Drive the bank reads
  assign read_enable[0] = test_mode ? test_read_enable[0] : read_issue && !read_slot_q[0];
  assign read_enable[1] = test_mode ? test_read_enable[1] : read_issue && read_slot_q[0];
  assign read_address = test_mode ? test_read_address : read_slot_q[MACRO_ADDRESS_BITS:1];

  // Hold the set multiplexer on the set last read
  shf_clock_gate u_set_gate (
    .clk         (clk),
    .enable      (read_enable != 2'b00 || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (set_clk)
  );

  always_ff @(posedge set_clk) begin
    if (!rst_n) begin
      set_q <= 1'b0;
    end else begin
      set_q <= read_enable[1];
    end
  end

  assign stage_set = set_q;

  // Track valid through E3 to E5
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid3_q <= 1'b0;
      valid4_q <= 1'b0;
      valid5_q <= 1'b0;
    end else begin
      valid3_q <= read_issue;
      valid4_q <= valid3_q;
      valid5_q <= valid4_q;
    end
  end

  // Register metadata at the read
  shf_clock_gate u_stage3_gate (
    .clk         (clk),
    .enable      (read_issue),
    .test_enable (scan_en),
    .gated_clk   (stage3_clk)
  );

  always_ff @(posedge stage3_clk) begin
    format3_q <= read_format;
    saturate3_q <= read_saturate;
    tag3_q <= read_tag;
    index3_q <= read_slot_q[1:0];
  end

  // Carry metadata beside the tiles
  shf_clock_gate u_stage4_gate (
    .clk         (clk),
    .enable      (valid3_q),
    .test_enable (scan_en),
    .gated_clk   (stage4_clk)
  );

  always_ff @(posedge stage4_clk) begin
    format4_q <= format3_q;
    saturate4_q <= saturate3_q;
    tag4_q <= tag3_q;
    index4_q <= index3_q;
  end

  shf_clock_gate u_stage5_gate (
    .clk         (clk),
    .enable      (valid4_q),
    .test_enable (scan_en),
    .gated_clk   (stage5_clk)
  );

  always_ff @(posedge stage5_clk) begin
    format5_q <= format4_q;
    saturate5_q <= saturate4_q;
    tag5_q <= tag4_q;
    index5_q <= index4_q;
  end

  assign stage_valid = valid3_q;
  assign group_format = format5_q;
  assign group_saturate = saturate5_q;
  assign group_tag = tag5_q;
  assign group_index = index5_q;
  assign group_last = index5_q == 2'd3;

  assign idle = staged_q == 3'd0 && !valid3_q && !valid4_q && !valid5_q;

endmodule
