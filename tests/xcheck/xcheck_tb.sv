// Four-state reset check of Dibbler-SHF
`timescale 1ns/1ps
module xcheck_tb;

  logic          clk = 1'b0;
  logic          ring_clk = 1'b0;
  logic          rst_n;
  logic          ring_rst_n;
  logic          cmd_valid;
  logic          cmd_ready;
  logic [63:0]   cmd_data;
  logic          rf0_req;
  logic [7:0]    rf0_addr;
  logic          rf0_gnt;
  logic          rf0_rvalid;
  logic [1023:0] rf0_rdata;
  logic          rf1_req;
  logic [7:0]    rf1_addr;
  logic          rf1_gnt;
  logic          rf1_rvalid;
  logic [1023:0] rf1_rdata;
  logic          opd_valid;
  logic [1023:0] opd_data;
  logic [7:0]    opd_tag;
  logic [1:0]    opd_index;
  logic          opd_last;
  logic          opd_credit;
  logic          ring_in_valid;
  logic [31:0]   ring_in_data;
  logic          ring_out_valid;
  logic [31:0]   ring_out_data;
  logic          scan_mode;
  logic          scan_en;
  logic [17:0]   scan_in;
  logic [17:0]   scan_out;

  bit            checking = 0;
  bit            inputs_driven = 0;
  int            unknown_cycles = 0;
  int            cycle = 0;
  int            operands = 0;
  bit            command_taken = 0;
  logic [1:0]    grant_delay [2];

  dibbler_shf dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .cmd_valid      (cmd_valid),
    .cmd_ready      (cmd_ready),
    .cmd_data       (cmd_data),
    .rf0_req        (rf0_req),
    .rf0_addr       (rf0_addr),
    .rf0_gnt        (rf0_gnt),
    .rf0_rvalid     (rf0_rvalid),
    .rf0_rdata      (rf0_rdata),
    .rf1_req        (rf1_req),
    .rf1_addr       (rf1_addr),
    .rf1_gnt        (rf1_gnt),
    .rf1_rvalid     (rf1_rvalid),
    .rf1_rdata      (rf1_rdata),
    .opd_valid      (opd_valid),
    .opd_data       (opd_data),
    .opd_tag        (opd_tag),
    .opd_index      (opd_index),
    .opd_last       (opd_last),
    .opd_credit     (opd_credit),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_mode      (scan_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  always #0.5 clk = ~clk;

  initial begin
    #3.7;
    forever #5 ring_clk = ~ring_clk;
  end

  // Control outputs must be known once reset has acted
  function automatic string unknown_outputs();
    string names;
    names = "";
    if ((^cmd_ready) === 1'bx) names = {names, " cmd_ready"};
    if ((^rf0_req) === 1'bx) names = {names, " rf0_req"};
    if ((^rf1_req) === 1'bx) names = {names, " rf1_req"};
    if ((^rf0_addr) === 1'bx) names = {names, " rf0_addr"};
    if ((^rf1_addr) === 1'bx) names = {names, " rf1_addr"};
    if ((^opd_valid) === 1'bx) names = {names, " opd_valid"};
    if ((^opd_index) === 1'bx) names = {names, " opd_index"};
    if ((^opd_last) === 1'bx) names = {names, " opd_last"};
    if ((^opd_tag) === 1'bx) names = {names, " opd_tag"};
    if ((^ring_out_valid) === 1'bx) names = {names, " ring_out_valid"};
    if ((^scan_out) === 1'bx) names = {names, " scan_out"};
    return names;
  endfunction

  always @(negedge clk) begin
    string names;
    cycle++;
    if (checking) begin
      names = unknown_outputs();
      if (names != "") begin
        unknown_cycles++;
        if (unknown_cycles <= 10) begin
          $display("XCHECK FAIL %0.1f ns: unknown%s", $realtime, names);
        end
      end
    end
  end

  // Register file and collector once the inputs are driven
  always @(posedge clk) begin
    if (inputs_driven) begin
      #0.25;
      rf0_rvalid = grant_delay[0][1];
      rf1_rvalid = grant_delay[1][1];
      grant_delay[0] = {grant_delay[0][0], rf0_req};
      grant_delay[1] = {grant_delay[1][0], rf1_req};
      rf0_gnt = rf0_req;
      rf1_gnt = rf1_req;
      rf0_rdata = {32{$random}};
      rf1_rdata = {32{$random}};
      opd_credit = opd_valid;
      if (command_taken) begin
        cmd_valid = 1'b0;
        command_taken = 0;
      end
    end
  end

  // Sample handshakes in mid-cycle
  always @(negedge clk) begin
    if (inputs_driven) begin
      if (cmd_valid === 1'b1 && cmd_ready === 1'b1) begin
        command_taken = 1;
      end
      if (opd_valid === 1'b1) begin
        operands++;
      end
    end
  end

  task automatic drive_inputs();
    cmd_valid = 1'b0;
    cmd_data = '0;
    rf0_gnt = 1'b0;
    rf1_gnt = 1'b0;
    rf0_rvalid = 1'b0;
    rf1_rvalid = 1'b0;
    rf0_rdata = '0;
    rf1_rdata = '0;
    opd_credit = 1'b0;
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    scan_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    grant_delay[0] = 2'b00;
    grant_delay[1] = 2'b00;
  endtask

  initial begin
    // Every input unknown, then both resets asserted with the rest still unknown
    #20;
    $display("xcheck: resets asserted at %0.1f ns with every other input unknown", $realtime);
    rst_n = 1'b0;
    ring_rst_n = 1'b0;

    // Four ring_clk edges let both domains act on their reset
    #45;
    checking = 1;
    #15;

    // Release with the inputs driven
    drive_inputs();
    inputs_driven = 1;
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    $display("xcheck: resets released at %0.1f ns with the inputs driven", $realtime);

    // Profiles arrive, then two commands run through
    wait (cmd_ready === 1'b1);
    $display("xcheck: cmd_ready high at %0.1f ns", $realtime);
    @(posedge clk);
    #0.25;
    cmd_data = 64'h0000_0000_0001_2010;
    cmd_valid = 1'b1;
    wait (cmd_valid === 1'b0);
    @(posedge clk);
    #0.25;
    cmd_data = 64'h0000_0000_0003_4C30;
    cmd_valid = 1'b1;
    wait (cmd_valid === 1'b0);
    repeat (200) @(posedge clk);

    // A ring read
    @(posedge ring_clk);
    #2.5;
    ring_in_valid = 1'b1;
    ring_in_data = 32'h0001_0000;
    @(posedge ring_clk);
    #2.5;
    ring_in_valid = 1'b0;
    repeat (4) @(posedge ring_clk);

    $display("xcheck: %0d operand registers, %0d cycles with an unknown control output", operands, unknown_cycles);
    if (operands == 0) begin
      $display("XCHECK FAIL no operand register left the block");
    end
    if (unknown_cycles == 0 && operands != 0) begin
      $display("XCHECK PASS");
    end else begin
      $display("XCHECK FAIL");
    end
    $finish;
  end

  // Watchdog
  initial begin
    #20000;
    $display("XCHECK FAIL watchdog at %0.1f ns, cmd_ready %b", $realtime, cmd_ready);
    $finish;
  end

endmodule
