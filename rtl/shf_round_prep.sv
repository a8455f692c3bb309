// Round and sticky bits of the low half
module shf_round_prep
  import shf_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   in_valid,
  input  logic [ELEMENTS*16-1:0] in_low,
  output logic [ELEMENTS-1:0]    round_bit,
  output logic [ELEMENTS-1:0]    sticky_bit
);

  logic                gated_clk;
  logic [ELEMENTS-1:0] round_next;
  logic [ELEMENTS-1:0] sticky_next;

  // Gate by valid
  shf_clock_gate u_gate (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // Reduce bits 15 to 0 of each element
  always_comb begin
    for (int o = 0; o < ELEMENTS; o++) begin
      round_next[o] = in_low[16*o+15];
      sticky_next[o] = |in_low[16*o +: 15];
    end
  end

  // Register at E6
  // These bits matter only behind a valid, so they need no reset and rst_n is unused.
  always_ff @(posedge gated_clk) begin
    round_bit <= round_next;
    sticky_bit <= sticky_next;
  end

endmodule
