// Staging memory BIST
module shf_mbist
  import shf_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          start,
  input  logic                          idle,
  input  logic [GROUP_BITS-1:0]         stage_data,
  output logic                          hold_commands,
  output logic                          test_mode,
  output logic                          test_value,
  output logic [1:0]                    write_enable,
  output logic [MACRO_ADDRESS_BITS-1:0] write_address,
  output logic [1:0]                    read_enable,
  output logic [MACRO_ADDRESS_BITS-1:0] read_address,
  output logic [2:0]                    status
);

  localparam logic [2:0] STATUS_IDLE = 3'd0;
  localparam logic [2:0] STATUS_WAITING = 3'd1;
  localparam logic [2:0] STATUS_RUNNING = 3'd2;
  localparam logic [2:0] STATUS_PASSED = 3'd3;
  localparam logic [2:0] STATUS_FAILED = 3'd4;

  // March C-: w0, up (r0 w1), up (r1 w0), down (r0 w1), down (r1 w0), up r0
  localparam int MARCH_ELEMENTS = 6;
  localparam logic [MARCH_ELEMENTS-1:0] HAS_READ = 6'b111110;
  localparam logic [MARCH_ELEMENTS-1:0] HAS_WRITE = 6'b011111;
  localparam logic [MARCH_ELEMENTS-1:0] READ_VALUE = 6'b010100;
  localparam logic [MARCH_ELEMENTS-1:0] WRITE_VALUE = 6'b001010;
  localparam logic [MARCH_ELEMENTS-1:0] DESCENDING = 6'b011000;

  // Each element takes two steps an address and two more to drain the compare
  localparam logic [7:0] SWEEP_STEPS = 8'(2 * MACRO_DEPTH);
  localparam logic [7:0] LAST_STEP = SWEEP_STEPS + 8'd1;
  localparam int CHUNKS = GROUP_BITS / MACRO_BITS;

  logic [2:0]                    status_q;
  logic [2:0]                    status_next;
  logic [2:0]                    element_q;
  logic [7:0]                    step_q;
  logic                          compare_q;
  logic                          expected_q;
  logic                          reduce_q;
  logic                          reduce_expected_q;
  logic [CHUNKS-1:0]             chunk_all_ones_q;
  logic [CHUNKS-1:0]             chunk_any_one_q;
  logic                          sweeping;
  logic                          fail_q;
  logic                          running;
  logic                          element_end;
  logic                          march_end;
  logic                          element_read;
  logic                          element_write;
  logic [MACRO_ADDRESS_BITS-1:0] read_index;
  logic [MACRO_ADDRESS_BITS-1:0] write_index;
  logic [MACRO_ADDRESS_BITS-1:0] address_flip;
  logic                          mismatch;

  assign running = status_q == STATUS_RUNNING;
  assign element_end = step_q == LAST_STEP;
  assign sweeping = step_q < SWEEP_STEPS;
  assign march_end = element_end && element_q == 3'(MARCH_ELEMENTS - 1);

  // Decode the element
  assign element_read = HAS_READ[element_q];
  assign element_write = HAS_WRITE[element_q];
  assign address_flip = {MACRO_ADDRESS_BITS{DESCENDING[element_q]}};

  // Read set 0 on even steps and set 1 on odd steps, each write one step behind its read
  assign read_index = step_q[MACRO_ADDRESS_BITS:1];
  assign write_index = read_index - MACRO_ADDRESS_BITS'(!step_q[0]);

  assign read_enable[0] = running && element_read && !step_q[0] && sweeping;
  assign read_enable[1] = running && element_read && step_q[0] && sweeping;
  assign write_enable[0] = running && element_write && step_q[0] && sweeping;
  assign write_enable[1] = running && element_write && !step_q[0] && step_q != 8'd0 && step_q <= SWEEP_STEPS;
  assign read_address = read_index ^ address_flip;
  assign write_address = write_index ^ address_flip;

  assign test_mode = running;
  assign test_value = WRITE_VALUE[element_q];

  // Reduce each macro's word beside its set multiplexer, then compare a cycle later
  always_ff @(posedge clk) begin
    for (int chunk = 0; chunk < CHUNKS; chunk++) begin
      chunk_all_ones_q[chunk] <= &stage_data[chunk*MACRO_BITS +: MACRO_BITS];
      chunk_any_one_q[chunk] <= |stage_data[chunk*MACRO_BITS +: MACRO_BITS];
    end
  end

  assign mismatch = reduce_q && (reduce_expected_q ? !(&chunk_all_ones_q) : |chunk_any_one_q);

  // Move through waiting, running and the result
  always_comb begin
    status_next = status_q;
    case (status_q)
      STATUS_WAITING: begin
        if (idle) begin
          status_next = STATUS_RUNNING;
        end
      end
      STATUS_RUNNING: begin
        if (march_end) begin
          status_next = (fail_q || mismatch) ? STATUS_FAILED : STATUS_PASSED;
        end
      end
      default: begin
        if (start) begin
          status_next = STATUS_WAITING;
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status_q <= STATUS_IDLE;
      element_q <= '0;
      step_q <= '0;
      compare_q <= 1'b0;
      expected_q <= 1'b0;
      reduce_q <= 1'b0;
      reduce_expected_q <= 1'b0;
      fail_q <= 1'b0;
    end else begin
      status_q <= status_next;
      compare_q <= read_enable != 2'b00;
      expected_q <= READ_VALUE[element_q];
      reduce_q <= compare_q;
      reduce_expected_q <= expected_q;
      if (!running) begin
        element_q <= '0;
        step_q <= '0;
        fail_q <= 1'b0;
      end else begin
        element_q <= element_q + 3'(element_end);
        step_q <= element_end ? 8'd0 : step_q + 8'd1;
        fail_q <= fail_q || mismatch;
      end
    end
  end

  assign hold_commands = status_next == STATUS_WAITING || status_next == STATUS_RUNNING;
  assign status = status_q;

endmodule
