// Reset synchronizer
module shf_reset_sync (
  input  logic clk,
  input  logic scan_mode,
  input  logic async_rst_n,
  output logic sync_rst_n
);

  logic synced_rst_n;

  // Synchronize assertion as well as release, so that every register of the
  // domain enters and leaves reset on the same timed edge.
  shf_sync #(.WIDTH(1)) u_sync (
    .clk      (clk),
    .async_in (async_rst_n),
    .sync_out (synced_rst_n)
  );

  // Bypass in scan mode so that the tester controls reset directly
  assign sync_rst_n = scan_mode ? async_rst_n : synced_rst_n;

endmodule
