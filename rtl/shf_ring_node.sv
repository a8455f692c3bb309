// Ring node
module shf_ring_node
  import shf_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic [31:0] in_data,
  output logic        out_valid,
  output logic [31:0] out_data,
  output logic        access_valid,
  output logic        access_write,
  output logic [7:0]  access_address,
  output logic [15:0] access_write_data,
  input  logic [15:0] access_read_data
);

  logic        in_response;
  logic        in_write;
  logic [5:0]  in_hop;
  logic        for_this_node;
  logic [31:0] next_data;

  // Split the packet
  assign in_response = in_data[31];
  assign in_write = in_data[30];
  assign in_hop = in_data[29:24];

  // Perform requests with hop 0
  assign for_this_node = !in_response && (in_hop == 6'd0);
  assign access_valid = rst_n && in_valid && for_this_node;
  assign access_write = in_write;
  assign access_address = in_data[23:16];
  assign access_write_data = in_data[15:0];

  // Build the outgoing packet
  always_comb begin
    next_data = in_data;
    if (for_this_node) begin
      next_data[31] = 1'b1;
      if (!in_write) begin
        next_data[15:0] = access_read_data;
      end
    end else if (!in_response) begin
      next_data[29:24] = in_hop - 6'd1;
    end
  end

  // Register valid
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= in_valid;
    end
  end

  // Register packet
  always_ff @(posedge clk) begin
    out_data <= next_data;
  end

endmodule
