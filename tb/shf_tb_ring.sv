// Ring node model that drives and checks the register ring
module shf_tb_ring
  import shf_tb_pkg::*;
(
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  output logic        ring_in_valid,
  output logic [31:0] ring_in_data,
  input  logic        ring_out_valid,
  input  logic [31:0] ring_out_data
);

  real    period_ns = 10.0;
  bit     verbose = 0;
  longint ring_cycle = 0;

  // own reset synchronizer, as every node on the ring has
  bit reset_stage1 = 0;
  bit reset_stage2 = 0;

  // Set while scan_mode is high. The block's ring domain then follows ring_rst_n at the next edge
  // instead of two synchronizer stages later.
  bit synchronizer_bypass = 0;

  // packets waiting to be sent
  logic [31:0] send_word [$];
  int          send_id [$];
  bit          send_forced [$];
  int          next_id = 0;

  // packet driven in the current and in the previous ring cycle
  bit          current_valid = 0;
  logic [31:0] current_word = '0;
  int          current_id = 0;
  bit          current_ignored = 0;
  int          current_value = 0;
  bit          previous_valid = 0;
  logic [31:0] previous_word = '0;
  int          previous_id = 0;
  bit          previous_ignored = 0;
  int          previous_value = 0;
  bit          previous_tolerant = 0;

  // responses by packet id
  logic [15:0] response_data [int];
  bit          response_lost [int];

  // ring-side register model
  logic [15:0] profile [4] = '{PROFILE_RESET, PROFILE_RESET, PROFILE_RESET, PROFILE_RESET};
  realtime     profile_performed_time [4] = '{0.0, 0.0, 0.0, 0.0};
  int          write_count [256];
  realtime     write_time [256];
  logic [15:0] write_data [256];

  // ring reset history
  longint      reset_fall_cycle = 0;
  longint      reset_rise_cycle = -100;
  realtime     reset_fall_time = 0.0;
  realtime     reset_rise_time = 0.0;
  longint      packets_checked = 0;

  initial begin
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    for (int a = 0; a < 256; a++) begin
      write_count[a] = 0;
      write_time[a] = 0.0;
      write_data[a] = '0;
    end
  end

  // Profiles return to their reset value with the ring
  always @(negedge ring_rst_n) begin
    reset_fall_cycle = ring_cycle;
    reset_fall_time = $realtime / 1ns;
    for (int p = 0; p < 4; p++) begin
      profile[p] = PROFILE_RESET;
    end
  end

  always @(posedge ring_rst_n) begin
    reset_rise_cycle = ring_cycle;
    reset_rise_time = $realtime / 1ns;
    for (int p = 0; p < 4; p++) begin
      profile[p] = PROFILE_RESET;
    end
  end

  always @(posedge ring_clk) begin
    ring_cycle++;
    reset_stage2 = reset_stage1;
    reset_stage1 = ring_rst_n;
    #(period_ns * 0.25 * 1ns);
    drive();
    #(period_ns * 0.5 * 1ns);
    sample();
  end

  function automatic bit reset_recent(int cycles);
    return !ring_rst_n || (ring_cycle - reset_rise_cycle <= longint'(cycles))
           || (ring_cycle - reset_fall_cycle <= longint'(cycles));
  endfunction

  // Queue one packet and return its id
  function automatic int enqueue(logic [31:0] word, bit forced = 0);
    int id;
    id = next_id;
    next_id++;
    send_word.push_back(word);
    send_id.push_back(id);
    send_forced.push_back(forced);
    return id;
  endfunction

  // Register value that a read response must carry, or -1 where only the test knows it
  function automatic int read_value(logic [7:0] address);
    if (address < 8'h04) begin
      return int'(profile[address]);
    end
    if (address == ADDRESS_BIST_STATUS || (address >= ADDRESS_GRANT_WAIT && address <= ADDRESS_COMMAND_WAIT)) begin
      return -1;
    end
    return 0;
  endfunction

  // Drive one packet a cycle from the queue
  function automatic void drive();
    bit send;
    previous_valid = current_valid;
    previous_word = current_word;
    previous_id = current_id;
    previous_ignored = current_ignored;
    previous_value = current_value;
    previous_tolerant = reset_recent(2);
    current_valid = 0;
    current_ignored = 0;
    send = send_word.size() != 0 && ((reset_stage2 && ring_rst_n) || send_forced[0]);
    if (send) begin
      current_valid = 1;
      current_word = send_word.pop_front();
      current_id = send_id.pop_front();
      current_ignored = synchronizer_bypass ? !ring_rst_n : (!reset_stage2 || !ring_rst_n);
      void'(send_forced.pop_front());

      // The block reads the register at the next edge, before a ring reset can reach it
      current_value = read_value(current_word[23:16]);

      // Apply a write as the block will see it at the next edge
      if (!current_ignored && !current_word[31] && current_word[29:24] == 0 && current_word[30]
          && current_word[23:16] < 8'h04) begin
        profile[current_word[17:16]] = current_word[15:0] & 16'h0003;
        profile_performed_time[current_word[17:16]] = $realtime / 1ns + 0.75 * period_ns;
      end
    end
    if (verbose && (current_valid || ring_out_valid)) begin
      $display("ring cycle %0d: in %0d 0x%08h%s, ring_rst_n %0d", ring_cycle, current_valid, current_word,
               current_ignored ? " (ignored)" : "", ring_rst_n);
    end
    ring_in_valid = current_valid;
    ring_in_data = current_valid ? current_word : 32'($urandom());
  endfunction

  // Check the block's output against the packet of the previous cycle
  function automatic void sample();
    logic [31:0] expected;
    int          value;
    bit          data_known;
    bit          expect_valid;
    expect_valid = previous_valid && !previous_ignored;
    if (verbose && (ring_out_valid || previous_valid)) begin
      $display("ring cycle %0d: out %0d 0x%08h", ring_cycle, ring_out_valid, ring_out_data);
    end
    data_known = 1;
    expected = previous_word;
    if (expect_valid && !previous_word[31]) begin
      if (previous_word[29:24] != 0) begin
        expected[29:24] = previous_word[29:24] - 6'd1;
      end else begin
        expected[31] = 1'b1;
        if (!previous_word[30]) begin
          value = previous_value;
          data_known = value >= 0;
          expected[15:0] = data_known ? 16'(value) : 16'h0000;
        end
      end
    end

    // Outputs while the ring is held in reset
    if (!ring_rst_n && ring_cycle - reset_fall_cycle >= (synchronizer_bypass ? 1 : 3) && ring_out_valid) begin
      fail($sformatf("ring cycle %0d: ring_out_valid high while ring_rst_n is low%s", ring_cycle,
                     synchronizer_bypass ? " and scan_mode high" : ""));
      return;
    end

    if (!expect_valid) begin
      if (ring_out_valid && !reset_recent(2)) begin
        fail($sformatf("ring cycle %0d: ring_out_valid high with no packet in the previous cycle (0x%08h)",
                       ring_cycle, ring_out_data));
      end
      if (previous_valid && previous_ignored && ring_out_valid) begin
        fail($sformatf("ring cycle %0d: packet 0x%08h sent during the ring reset was passed on", ring_cycle,
                       previous_word));
      end
      if (previous_valid) begin
        response_lost[previous_id] = 1;
      end
      return;
    end

    if (!ring_out_valid) begin
      if (previous_tolerant || reset_recent(2)) begin
        response_lost[previous_id] = 1;
        return;
      end
      fail($sformatf("ring cycle %0d: no output one cycle after packet 0x%08h", ring_cycle, previous_word));
      response_lost[previous_id] = 1;
      return;
    end

    if ((data_known && ring_out_data !== expected) || (!data_known && ring_out_data[31:16] !== expected[31:16])) begin
      fail($sformatf("ring cycle %0d: packet 0x%08h left as 0x%08h, expected 0x%08h%s", ring_cycle, previous_word,
                     ring_out_data, expected, data_known ? "" : " (data not compared)"));
    end
    packets_checked++;
    response_data[previous_id] = ring_out_data[15:0];

    // Record when a write's response leaves the ring
    if (!previous_word[31] && previous_word[29:24] == 0 && previous_word[30]) begin
      write_count[previous_word[23:16]]++;
      write_time[previous_word[23:16]] = $realtime / 1ns + 0.25 * period_ns;
      write_data[previous_word[23:16]] = previous_word[15:0];
    end
  endfunction

  // Wait for the response of one packet
  task automatic wait_response(input int id, output logic [15:0] data, output bit received);
    int waited;
    waited = 0;
    while (!response_data.exists(id) && !response_lost.exists(id)) begin
      @(posedge ring_clk);
      waited++;
      if (waited > 2000) begin
        fail($sformatf("ring cycle %0d: packet %0d never left the ring", ring_cycle, id));
        received = 0;
        data = '0;
        return;
      end
    end
    received = response_data.exists(id);
    data = received ? response_data[id] : 16'h0000;
    #(period_ns * 0.8 * 1ns);
  endtask

  // Read one register of this block
  task automatic read(input logic [7:0] address, output logic [15:0] data);
    bit received;
    wait_response(enqueue(ring_packet(0, 0, 0, address, 16'h0000)), data, received);
    if (!received) begin
      fail($sformatf("ring cycle %0d: read of 0x%02h got no response", ring_cycle, address));
    end
  endtask

  // Write one register of this block
  task automatic write(input logic [7:0] address, input logic [15:0] data);
    logic [15:0] echoed;
    bit          received;
    wait_response(enqueue(ring_packet(0, 1, 0, address, data)), echoed, received);
    if (!received) begin
      fail($sformatf("ring cycle %0d: write of 0x%02h got no response", ring_cycle, address));
    end
  endtask

  // Wait until every queued packet has left
  task automatic drain();
    while (send_word.size() != 0 || current_valid || previous_valid) begin
      @(posedge ring_clk);
      #(period_ns * 0.8 * 1ns);
    end
  endtask

endmodule
