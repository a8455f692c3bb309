// FP32 to BF16 and E4M3 conversion
module shf_convert
  import shf_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   in_valid,
  input  logic [ELEMENTS*16-1:0] in_high,
  input  logic                   in_format,
  input  logic                   in_saturate,
  input  logic [7:0]             in_tag,
  input  logic [1:0]             in_group,
  input  logic                   in_last,
  input  logic [ELEMENTS-1:0]    round_bit,
  input  logic [ELEMENTS-1:0]    sticky_bit,
  output logic                   out_valid,
  output logic                   out_format,
  output logic [7:0]             out_tag,
  output logic [1:0]             out_group,
  output logic                   out_last,
  output logic [ELEMENTS*16-1:0] out_bf16,
  output logic [ELEMENTS*8-1:0]  out_e4m3
);

  logic                   gated_clk;
  logic [ELEMENTS*16-1:0] high_q;
  logic                   saturate_q;

  // Round to BF16
  function automatic logic [15:0] round_bf16(
    input logic [15:0] high,
    input logic        round,
    input logic        sticky,
    input logic        saturate
  );
    logic        sign;
    logic        exponent_ones;
    logic        nan;
    logic        increment;
    logic        overflow;
    logic [14:0] rounded;

    sign = high[15];
    exponent_ones = &high[14:7];
    nan = exponent_ones & (|high[6:0] | round | sticky);

    // Add the round bit to the kept bits
    increment = round & (high[0] | sticky);
    rounded = high[14:0] + 15'(increment);

    // Detect overflow from the inputs, not from the sum, to keep the adder off the select path.
    overflow = exponent_ones | (high[14:0] == 15'h7F7F & increment);

    // Select special values
    if (nan) begin
      round_bf16 = {sign, 15'h7FC0};
    end else if (overflow && saturate) begin
      round_bf16 = {sign, 15'h7F7F};
    end else if (overflow) begin
      round_bf16 = {sign, 15'h7F80};
    end else begin
      round_bf16 = {sign, rounded};
    end
  endfunction

  // Round to E4M3
  function automatic logic [7:0] round_e4m3(
    input logic [15:0] high,
    input logic        round,
    input logic        sticky,
    input logic        saturate
  );
    logic       sign;
    logic [7:0] exponent;
    logic [6:0] mantissa;
    logic       nan;
    logic       above_range;
    logic       normal;
    logic [8:0] window;
    logic       lost;
    logic [6:0] field;
    logic       guard;
    logic       increment;
    logic [6:0] rounded;
    logic       overflow;

    sign = high[15];
    exponent = high[14:7];
    mantissa = high[6:0];
    nan = &exponent & (|mantissa | round | sticky);

    // Classify the exponent against the E4M3 range
    above_range = exponent > 8'd135;
    normal = exponent > 8'd120 && !above_range;

    // Align the window to the E4M3 grid
    // Exponents 117 to 120 lie below the normal range and shift right by 4 down
    // to 1. Anything smaller leaves only a sticky bit.
    case (exponent)
      8'd117: window = {4'b0001, mantissa[6:3], 1'b0};
      8'd118: window = {3'b001, mantissa[6:3], 2'b0};
      8'd119: window = {2'b01, mantissa[6:3], 3'b0};
      8'd120: window = {1'b1, mantissa[6:3], 4'b0};
      default: window = normal ? {mantissa[6:3], 5'b0} : 9'b1;
    endcase
    lost = |window[4:0];

    // Form exponent and mantissa fields
    // The E4M3 exponent field is the FP32 exponent minus 120, whose low four bits
    // are those of the exponent with bit 3 inverted.
    if (normal) begin
      field = {~exponent[3], exponent[2:0], window[8:6]};
    end else begin
      field = {4'd0, window[8:6]};
    end
    guard = window[5];

    // Round to nearest even
    increment = guard & (field[0] | lost | |mantissa[2:0] | round | sticky);
    rounded = field + 7'(increment);

    // Detect rounding above 448
    overflow = above_range | (exponent == 8'd135 & mantissa[6] & mantissa[5] & (mantissa[4] | increment));

    // Select special values
    if (nan) begin
      round_e4m3 = {sign, 7'h7F};
    end else if (overflow && saturate) begin
      round_e4m3 = {sign, 7'h7E};
    end else if (overflow) begin
      round_e4m3 = {sign, 7'h7F};
    end else begin
      round_e4m3 = {sign, rounded};
    end
  endfunction

  shf_clock_gate u_gate (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // Track valid
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= in_valid;
    end
  end

  // Register high halves and metadata at E6
  always_ff @(posedge gated_clk) begin
    high_q <= in_high;
    saturate_q <= in_saturate;
    out_format <= in_format;
    out_tag <= in_tag;
    out_group <= in_group;
    out_last <= in_last;
  end

  // Convert every element to both formats
  always_comb begin
    for (int o = 0; o < ELEMENTS; o++) begin
      out_bf16[16*o +: 16] = round_bf16(high_q[16*o +: 16], round_bit[o], sticky_bit[o], saturate_q);
      out_e4m3[8*o +: 8] = round_e4m3(high_q[16*o +: 16], round_bit[o], sticky_bit[o], saturate_q);
    end
  end

endmodule
