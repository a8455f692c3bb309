// Register-file model with two read ports
module shf_tb_regfile
  import shf_tb_pkg::*;
(
  input  logic          rf0_req,
  input  logic [7:0]    rf0_addr,
  output logic          rf0_gnt,
  output logic          rf0_rvalid,
  output logic [1023:0] rf0_rdata,
  input  logic          rf1_req,
  input  logic [7:0]    rf1_addr,
  output logic          rf1_gnt,
  output logic          rf1_rvalid,
  output logic [1023:0] rf1_rdata
);

  register_t memory [256];

  // grant policy, set by the tests
  int grant_mode = GRANT_ALWAYS;
  int grant_percent = 100;
  bit stray_grants = 0;
  longint deny_from [2] = '{-1, -1};
  longint deny_to [2] = '{-1, -1};

  // expected register sequence of each port
  logic [7:0] expected_address [2][$];
  longint     granted [2] = '{0, 0};
  longint     grant_cycles [2][$];

  // read data due two cycles after each grant
  logic [7:0] return_address [2][$];
  longint     return_cycle [2][$];

  bit checking = 0;

  initial begin
    rf0_gnt = 1'b0;
    rf1_gnt = 1'b0;
    rf0_rvalid = 1'b0;
    rf1_rvalid = 1'b0;
    rf0_rdata = '0;
    rf1_rdata = '0;
  end

  // Fill the memory from the seeded generator
  function automatic void fill_random();
    for (int r = 0; r < 256; r++) begin
      for (int w = 0; w < 32; w++) begin
        memory[r][32 * w +: 32] = $urandom();
      end
    end
  endfunction

  function automatic register_t random_register();
    register_t value;
    for (int w = 0; w < 32; w++) begin
      value[32 * w +: 32] = $urandom();
    end
    return value;
  endfunction

  // Expect the eight registers of an accepted command
  function automatic void add_command(logic [7:0] base);
    for (int g = 0; g < 4; g++) begin
      expected_address[0].push_back(base + 8'(2 * g));
      expected_address[1].push_back(base + 8'(2 * g + 1));
    end
  endfunction

  // Forget every command, as a core reset does
  function automatic void flush();
    for (int p = 0; p < 2; p++) begin
      expected_address[p].delete();
      grant_cycles[p].delete();
      granted[p] = 0;
    end
  endfunction

  function automatic longint pending_groups(int port);
    return longint'(expected_address[port].size());
  endfunction

  // Check the requests of one cycle and record its grants
  function automatic void sample(longint cycle, output bit granted_now [2]);
    bit         request [2];
    logic [7:0] address [2];
    bit         grant [2];
    request[0] = rf0_req;
    request[1] = rf1_req;
    address[0] = rf0_addr;
    address[1] = rf1_addr;
    grant[0] = rf0_gnt;
    grant[1] = rf1_gnt;
    for (int p = 0; p < 2; p++) begin
      granted_now[p] = request[p] && grant[p];
      if (checking && request[p]) begin
        if (expected_address[p].size() == 0) begin
          fail($sformatf("cycle %0d: port %0d requests register 0x%02h with no command waiting", cycle, p,
                         address[p]));
        end else if (address[p] !== expected_address[p][0]) begin
          fail($sformatf("cycle %0d: port %0d requests register 0x%02h, expected 0x%02h", cycle, p, address[p],
                         expected_address[p][0]));
        end
        if (granted[p] > granted[1 - p]) begin
          fail($sformatf("cycle %0d: port %0d requests group %0d before port %0d was granted group %0d", cycle, p,
                         granted[p], 1 - p, granted[p] - 1));
        end
      end
    end
    for (int p = 0; p < 2; p++) begin
      if (granted_now[p]) begin
        return_address[p].push_back(address[p]);
        return_cycle[p].push_back(cycle + 2);
        if (checking) begin
          if (expected_address[p].size() != 0) begin
            void'(expected_address[p].pop_front());
          end
          grant_cycles[p].push_back(cycle);
          granted[p]++;
        end
      end
    end
  endfunction

  // Drive grants and read data for one cycle
  function automatic void drive(longint cycle);
    bit request [2];
    bit grant [2];
    request[0] = rf0_req;
    request[1] = rf1_req;
    for (int p = 0; p < 2; p++) begin
      case (grant_mode)
        GRANT_ALWAYS: grant[p] = request[p];
        GRANT_NEVER: grant[p] = 1'b0;
        default: begin
          grant[p] = ($urandom_range(99) < grant_percent);
          if (!stray_grants) begin
            grant[p] = grant[p] && request[p];
          end
        end
      endcase
      if (cycle >= deny_from[p] && cycle <= deny_to[p]) begin
        grant[p] = 1'b0;
      end
    end
    rf0_gnt = grant[0];
    rf1_gnt = grant[1];

    // Return data due now; garbage otherwise, which the block must ignore
    rf0_rvalid = 1'b0;
    rf1_rvalid = 1'b0;
    rf0_rdata = random_register();
    rf1_rdata = random_register();
    if (return_cycle[0].size() != 0 && return_cycle[0][0] == cycle) begin
      rf0_rvalid = 1'b1;
      rf0_rdata = memory[return_address[0].pop_front()];
      void'(return_cycle[0].pop_front());
    end
    if (return_cycle[1].size() != 0 && return_cycle[1][0] == cycle) begin
      rf1_rvalid = 1'b1;
      rf1_rdata = memory[return_address[1].pop_front()];
      void'(return_cycle[1].pop_front());
    end
  endfunction

endmodule
