// Dibbler-SHF testbench package
package shf_tb_pkg;

  typedef logic [1023:0] register_t;
  typedef register_t fragment_t [8];
  typedef register_t operands_t [4];

  localparam int CREDITS = 16;
  localparam int NOMINAL_LATENCY = 7;
  localparam int LATENCY_LIMIT = 11;
  localparam int RECOVERY_CYCLES = 8;
  localparam int GROUPS_IN_FLIGHT = 4;
  localparam logic [15:0] PROFILE_RESET = 16'h0002;

  // ring register addresses
  localparam logic [7:0] ADDRESS_PROFILE0 = 8'h00;
  localparam logic [7:0] ADDRESS_BIST_CONTROL = 8'h04;
  localparam logic [7:0] ADDRESS_BIST_STATUS = 8'h05;
  localparam logic [7:0] ADDRESS_GRANT_WAIT = 8'h08;
  localparam logic [7:0] ADDRESS_CREDIT_WAIT = 8'h09;
  localparam logic [7:0] ADDRESS_SET_WAIT = 8'h0A;
  localparam logic [7:0] ADDRESS_COMMAND_WAIT = 8'h0B;

  // grant policies of the register-file model
  localparam int GRANT_ALWAYS = 0;
  localparam int GRANT_RANDOM = 1;
  localparam int GRANT_NEVER = 2;

  // BIST status codes
  localparam int BIST_IDLE = 0;
  localparam int BIST_WAITING = 1;
  localparam int BIST_RUNNING = 2;
  localparam int BIST_PASSED = 3;
  localparam int BIST_FAILED = 4;

  int failures = 0;
  int failure_limit = 40;

  // Report one failed check
  function automatic void fail(string message);
    failures++;
    $display("BENCH FAIL %s", message);
    if (failures >= failure_limit) begin
      $display("BENCH FAIL stopping after %0d failures", failures);
      $finish;
    end
  endfunction

  // FP32 to BF16
  function automatic logic [15:0] to_bf16(logic [31:0] value, bit saturate);
    logic        sign;
    logic [7:0]  exponent;
    logic [22:0] mantissa;
    logic [15:0] rounded;
    logic        increment;
    sign = value[31];
    exponent = value[30:23];
    mantissa = value[22:0];
    if (exponent == 8'hFF && mantissa != 0) begin
      return {sign, 15'h7FC0};
    end
    if (exponent == 8'hFF) begin
      return saturate ? {sign, 15'h7F7F} : {sign, 15'h7F80};
    end
    increment = value[15] & (value[16] | (value[14:0] != 0));
    rounded = value[31:16] + {15'b0, increment};
    if (rounded[14:7] == 8'hFF) begin
      return saturate ? {sign, 15'h7F7F} : {sign, 15'h7F80};
    end
    return rounded;
  endfunction

  // FP32 to E4M3
  function automatic logic [7:0] to_e4m3(logic [31:0] value, bit saturate);
    logic        sign;
    int          exponent;
    logic [23:0] significand;
    int          input_exponent;
    int          shift;
    longint      count;
    longint      remainder;
    longint      half;
    int          quantum_exponent;
    int          field;
    sign = value[31];
    exponent = int'(value[30:23]);
    if (exponent == 255 && value[22:0] != 0) begin
      return {sign, 7'h7F};
    end
    if (exponent == 255) begin
      return saturate ? {sign, 7'h7E} : {sign, 7'h7F};
    end

    // value = significand * 2^(input_exponent - 23)
    if (exponent == 0) begin
      significand = {1'b0, value[22:0]};
      input_exponent = -126;
    end else begin
      significand = {1'b1, value[22:0]};
      input_exponent = exponent - 127;
    end

    // round to a multiple of 2^quantum_exponent, ties to even
    quantum_exponent = (input_exponent < -6) ? -9 : input_exponent - 3;
    shift = quantum_exponent - (input_exponent - 23);
    if (shift > 40) begin
      shift = 40;
    end
    count = longint'(significand) >> shift;
    remainder = longint'(significand) & ((longint'(1) << shift) - 1);
    half = longint'(1) << (shift - 1);
    if (remainder > half || (remainder == half && count[0])) begin
      count++;
    end
    if (count == 0) begin
      return {sign, 7'h00};
    end
    if (count >= 16) begin
      count = count >> 1;
      quantum_exponent++;
    end
    if (count < 8) begin
      return {sign, 4'b0000, count[2:0]};
    end

    // encode, overflow above 448
    field = quantum_exponent + 10;
    if (field > 15 || (field == 15 && count[2:0] == 3'b111)) begin
      return saturate ? {sign, 7'h7E} : {sign, 7'h7F};
    end
    return {sign, field[3:0], count[2:0]};
  endfunction

  // Input element of a group for each output element
  function automatic int select_element(int layout, int output_element);
    if (layout == 1) begin
      return 16 * (output_element % 4) + output_element / 4;
    end
    return output_element;
  endfunction

  // Expected operand registers of a fragment
  function automatic int build_operands(input fragment_t registers, input int layout, input logic [15:0] profile,
                                        output operands_t operands);
    bit format;
    bit saturate;
    logic [31:0] element;
    int          input_element;
    format = profile[0];
    saturate = profile[1];
    for (int i = 0; i < 4; i++) begin
      operands[i] = '0;
    end
    if (!format) begin
      for (int group = 0; group < 4; group++) begin
        for (int o = 0; o < 64; o++) begin
          input_element = select_element(layout, o);
          element = registers[2 * group + input_element / 32][32 * (input_element % 32) +: 32];
          operands[group][16 * o +: 16] = to_bf16(element, saturate);
        end
      end
      return 4;
    end
    for (int pair = 0; pair < 2; pair++) begin
      for (int byte_index = 0; byte_index < 128; byte_index++) begin
        input_element = select_element(layout, byte_index % 64);
        element = registers[4 * pair + 2 * (byte_index / 64) + input_element / 32][32 * (input_element % 32) +: 32];
        operands[pair][8 * byte_index +: 8] = to_e4m3(element, saturate);
      end
    end
    return 2;
  endfunction

  // One accepted command and what it must produce
  class fragment_record;
    int          serial;
    logic [63:0] command;
    logic [7:0]  base;
    int          layout;
    logic [7:0]  tag;
    longint      accept_cycle;

    // possible profiles, where a profile change or reset leaves a choice
    int          candidates;
    logic [15:0] profile [4];
    bit          alive [4];
    int          operand_count [4];
    operands_t   expected [4];

    // what the block did
    int          seen;
    operands_t   received;
    longint      grant_cycle [2][4];
    int          grants [2];
    longint      out_cycle [4];
    bit          complete;
    bit          failed;
    int          format;
    longint      last_data_cycle;
    int          latency;
    bit          aligned;
    bit          credit_found;
    bit          follows_in_time;
    bit          uncontended;
    bit          after_recovery;

    function new();
      serial = 0;
      command = '0;
      base = '0;
      layout = 0;
      tag = '0;
      accept_cycle = 0;
      candidates = 0;
      seen = 0;
      complete = 0;
      failed = 0;
      format = -1;
      last_data_cycle = 0;
      latency = -1;
      aligned = 0;
      credit_found = 0;
      follows_in_time = 0;
      uncontended = 0;
      after_recovery = 0;
      for (int i = 0; i < 4; i++) begin
        profile[i] = '0;
        alive[i] = 0;
        operand_count[i] = 0;
        received[i] = '0;
        out_cycle[i] = -1;
        grant_cycle[0][i] = -1;
        grant_cycle[1][i] = -1;
      end
      grants[0] = 0;
      grants[1] = 0;
    endfunction
  endclass

  // Ring packet fields
  function automatic logic [31:0] ring_packet(bit response, bit write, int hop, logic [7:0] address, logic [15:0] data);
    return {response, write, 6'(hop), address, data};
  endfunction

endpackage
