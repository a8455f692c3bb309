// Behavioural model of fakeram7_64x256
module fakeram7_64x256 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [5:0]   addr_in,
  input  logic [255:0] wd_in,
  output logic [255:0] rd_out
);

  logic [255:0] memory [64];
  logic [255:0] stuck_mask;
  int           stuck_bit;

  // Plant a stuck-at-0 bit when a BIST test asks for one (+sram_stuck_bit=N)
  initial begin
    stuck_mask = '0;
    if ($value$plusargs("sram_stuck_bit=%d", stuck_bit)) begin
      stuck_mask[stuck_bit] = 1'b1;
    end
  end

  // Write or read one word per enabled edge; rd_out holds between reads
  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        memory[addr_in] <= wd_in & ~stuck_mask;
      end else begin
        rd_out <= memory[addr_in];
      end
    end
  end

endmodule
