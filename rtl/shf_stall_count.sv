// Wait counters
module shf_stall_count
  import shf_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [3:0]  wait_event,
  input  logic [3:0]  wait_clear,
  output logic [63:0] wait_count
);

  logic [3:0] event_q;

  // Register events
  // A command wait comes straight from the cmd_valid pin late in the cycle, so
  // events are registered before they reach the gates and count one cycle late.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_q <= '0;
    end else begin
      event_q <= wait_event;
    end
  end

  for (genvar counter = 0; counter < 4; counter++) begin : g_counter
    logic        clear;
    logic        enable;
    logic        counter_clk;
    logic [15:0] count_q;

    // Count until saturated
    assign clear = !rst_n || wait_clear[counter];
    assign enable = clear || (event_q[counter] && !(&count_q));

    shf_clock_gate u_gate (
      .clk         (clk),
      .enable      (enable),
      .test_enable (scan_en),
      .gated_clk   (counter_clk)
    );

    always_ff @(posedge counter_clk) begin
      if (clear) begin
        count_q <= '0;
      end else begin
        count_q <= count_q + 16'd1;
      end
    end

    assign wait_count[16*counter +: 16] = count_q;
  end

endmodule
