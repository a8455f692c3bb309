// Select register of one tile
module shf_select_stage
  import shf_pkg::*;
(
  input  logic                            clk,
  input  logic                            scan_en,
  input  logic                            load,
  input  logic [1:0]                      layout,
  input  logic [1:0]                      group,
  output logic [ELEMENTS*SELECT_BITS-1:0] select
);

  logic       select_clk;
  logic [1:0] layout_q;
  logic [1:0] group_q;

  shf_clock_gate u_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (select_clk)
  );

  // Register layout and group beside the tile
  // Each tile keeps its own copy, because synthesis would otherwise merge the
  // equal registers of all eight tiles into one flop that drives every tile.
  (* keep *)
  always_ff @(posedge select_clk) begin
    layout_q <= layout;
    group_q <= group;
  end

  // Expand to the tile's selects
  shf_select_table u_table (
    .layout (layout_q),
    .group  (group_q),
    .select (select)
  );

endmodule
