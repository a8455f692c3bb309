// Crossbar tile
module shf_tile
  import shf_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            scan_mode,
  input  logic                            scan_en,
  input  logic [TILE_SCAN_CHAINS-1:0]     scan_in,
  output logic [TILE_SCAN_CHAINS-1:0]     scan_out,
  input  logic                            stage_valid,
  input  logic [WINDOW*TILE_BITS-1:0]     stage_data,
  input  logic [ELEMENTS*SELECT_BITS-1:0] stage_select,
  output logic                            xbar_valid,
  output logic [ELEMENTS*TILE_BITS-1:0]   xbar_data
);

  logic                 input_clk;
  logic                 output_clk;
  logic                 input_valid_q;
  logic [TILE_BITS-1:0] element_q [WINDOW];
  logic [SELECT_BITS-1:0] select_q [ELEMENTS];
  logic [TILE_BITS-1:0] crossbar [ELEMENTS];
  logic [TILE_BITS-1:0] output_q [ELEMENTS];

  // Scan chains are stitched after placement
  assign scan_out = '0;

  // Gate input and output registers by valid
  shf_clock_gate u_input_gate (
    .clk         (clk),
    .enable      (stage_valid),
    .test_enable (scan_en),
    .gated_clk   (input_clk)
  );

  shf_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (input_valid_q),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  // Track valid through both stages
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_valid_q <= 1'b0;
      xbar_valid <= 1'b0;
    end else begin
      input_valid_q <= stage_valid;
      xbar_valid <= input_valid_q;
    end
  end

  // Register staging data and selects
  always_ff @(posedge input_clk) begin
    for (int e = 0; e < WINDOW; e++) begin
      element_q[e] <= stage_data[e*TILE_BITS +: TILE_BITS];
    end
    for (int o = 0; o < ELEMENTS; o++) begin
      select_q[o] <= stage_select[o*SELECT_BITS +: SELECT_BITS];
    end
  end

  // Select one input element for each output
  always_comb begin
    for (int o = 0; o < ELEMENTS; o++) begin
      crossbar[o] = element_q[select_q[o]];
    end
  end

  // Register crossbar output
  always_ff @(posedge output_clk) begin
    for (int o = 0; o < ELEMENTS; o++) begin
      output_q[o] <= crossbar[o];
    end
  end

  always_comb begin
    for (int o = 0; o < ELEMENTS; o++) begin
      xbar_data[o*TILE_BITS +: TILE_BITS] = output_q[o];
    end
  end

endmodule
