// Operand register and FP8 pairing
module shf_operand_out
  import shf_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic                    in_valid,
  input  logic                    in_format,
  input  logic [7:0]              in_tag,
  input  logic [1:0]              in_group,
  input  logic                    in_last,
  input  logic [ELEMENTS*16-1:0]  in_bf16,
  input  logic [ELEMENTS*8-1:0]   in_e4m3,
  output logic                    opd_valid,
  output logic [OPERAND_BITS-1:0] opd_data,
  output logic [7:0]              opd_tag,
  output logic [1:0]              opd_index,
  output logic                    opd_last,
  output logic                    busy
);

  logic                      lower_load;
  logic                      upper_load;
  logic                      even_arrives;
  logic                      odd_arrives;
  logic                      lower_clk;
  logic                      upper_clk;
  logic                      upper_enable;
  logic                      even_held;
  logic [OPERAND_BITS/2-1:0] lower_next;
  logic [OPERAND_BITS/2-1:0] upper_next;
  logic [OPERAND_BITS/2-1:0] lower_q;
  logic [OPERAND_BITS/2-1:0] upper_q;
  logic [1:0]                index_next;

  // Decode loads
  // An even FP8 group waits in the lower half of the operand register until its
  // odd group arrives, to avoid a separate 512-bit hold register. The lower half
  // therefore changes while opd_valid is low.
  assign lower_load = in_valid & (~in_format | ~in_group[0]);
  assign upper_load = in_valid & (~in_format | in_group[0]);
  assign even_arrives = in_valid & in_format & ~in_group[0];
  assign odd_arrives = in_valid & in_format & in_group[0];

  shf_clock_gate u_lower_gate (
    .clk         (clk),
    .enable      (lower_load),
    .test_enable (scan_en),
    .gated_clk   (lower_clk)
  );

  // Open the upper gate in reset so that the port's sideband clears
  assign upper_enable = upper_load | ~rst_n;

  shf_clock_gate u_upper_gate (
    .clk         (clk),
    .enable      (upper_enable),
    .test_enable (scan_en),
    .gated_clk   (upper_clk)
  );

  // Track valid and the held even group
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      opd_valid <= 1'b0;
      even_held <= 1'b0;
    end else begin
      opd_valid <= upper_load;
      even_held <= even_arrives | (even_held & ~odd_arrives);
    end
  end

  // Select BF16 or FP8 halves
  assign lower_next = in_format ? in_e4m3 : in_bf16[OPERAND_BITS/2-1:0];
  assign upper_next = in_format ? in_e4m3 : in_bf16[OPERAND_BITS-1:OPERAND_BITS/2];
  assign index_next = in_format ? {1'b0, in_group[1]} : in_group;

  // Register the operand at E7
  always_ff @(posedge lower_clk) begin
    lower_q <= lower_next;
  end

  always_ff @(posedge upper_clk) begin
    upper_q <= upper_next;
  end

  always_ff @(posedge upper_clk) begin
    if (!rst_n) begin
      opd_tag <= '0;
      opd_index <= '0;
      opd_last <= 1'b0;
    end else begin
      opd_tag <= in_tag;
      opd_index <= index_next;
      opd_last <= in_last;
    end
  end

  assign opd_data = {upper_q, lower_q};

  assign busy = even_held | in_valid | opd_valid;

  // Check only once a reset has acted, since the state before it is arbitrary
  logic checking = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      checking <= 1'b1;
    end
  end

  // Check FP8 pairing order
  pairing_order : assert property (
    @(posedge clk) disable iff (!rst_n || !checking)
    !(in_valid && in_format) || in_group[0] == even_held
  );

  unpaired_even : assert property (
    @(posedge clk) disable iff (!rst_n || !checking)
    !(in_valid && !in_format) || !even_held
  );

endmodule
