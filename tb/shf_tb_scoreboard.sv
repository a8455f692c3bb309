// Operand scoreboard and latency bookkeeping
module shf_tb_scoreboard
  import shf_tb_pkg::*;
();

  fragment_record fragments [$];
  int             next_output = 0;
  int             next_grant [2] = '{0, 0};

  // credits returned since the last core reset, by cycle
  longint credit_cycles [$];
  int     credits_needed = 0;

  // groups in command order, for the limit on groups in flight
  bit     group_need [$];
  longint group_arrival [$];
  int     covered_groups = 0;
  int     covered_need = 0;
  int     arrived_groups = 0;

  // contention history
  longint previous_last_out = -1000;
  longint disturbance_end = -1000;

  // totals over the run
  longint operands_checked = 0;
  longint fragments_completed = 0;
  int     max_latency = -1;
  int     uncontended_count = 0;
  bit     verbose = 0;

  // Forget everything in flight, as a core reset does
  function automatic void flush();
    fragments.delete();
    next_output = 0;
    next_grant[0] = 0;
    next_grant[1] = 0;
    credit_cycles.delete();
    credits_needed = 0;
    group_need.delete();
    group_arrival.delete();
    covered_groups = 0;
    covered_need = 0;
    arrived_groups = 0;
    previous_last_out = -1000;
    disturbance_end = -1000;
  endfunction

  function automatic int outstanding();
    return fragments.size() - next_output;
  endfunction

  // Add an accepted command with each profile that it may have been given
  function automatic fragment_record add(logic [63:0] command, fragment_t registers, logic [15:0] profiles [4],
                                         int count, longint cycle, int serial);
    fragment_record record;
    operands_t      operands;
    bit             any_fp8;
    record = new();
    record.serial = serial;
    record.command = command;
    record.base = command[7:0];
    record.layout = int'(command[9:8]);
    record.tag = command[19:12];
    record.accept_cycle = cycle;
    record.candidates = count;
    any_fp8 = 0;
    for (int c = 0; c < count; c++) begin
      record.profile[c] = profiles[c];
      record.alive[c] = 1;
      record.operand_count[c] = build_operands(registers, record.layout, profiles[c], operands);
      record.expected[c] = operands;
      any_fp8 |= profiles[c][0];
    end
    fragments.push_back(record);
    for (int g = 0; g < 4; g++) begin
      group_need.push_back(!any_fp8 || g % 2 == 0);
      group_arrival.push_back(-1);
    end
    return record;
  endfunction

  // Credits returned before a cycle
  function automatic int credits_before(longint cycle);
    int low;
    int high;
    int middle;
    low = 0;
    high = credit_cycles.size();
    while (low < high) begin
      middle = (low + high) / 2;
      if (credit_cycles[middle] < cycle) begin
        low = middle + 1;
      end else begin
        high = middle;
      end
    end
    return low;
  endfunction

  function automatic void note_credit(longint cycle);
    credit_cycles.push_back(cycle);
  endfunction

  // Record the grant of a port's next register
  function automatic void note_grant(int port, longint cycle);
    fragment_record record;
    int group;
    int index;
    if (next_grant[port] >= fragments.size()) begin
      return;
    end
    record = fragments[next_grant[port]];
    group = record.grants[port];
    record.grant_cycle[port][group] = cycle;
    record.grants[port]++;
    if (record.grant_cycle[1 - port][group] >= 0) begin
      index = 4 * next_grant[port] + group;
      group_arrival[index] = cycle + 2;
    end
    if (record.grants[port] == 4) begin
      next_grant[port]++;
    end
  endfunction

  // Groups that the block can have read by a cycle, at the most
  function automatic int readable_groups(longint cycle);
    int credits;
    credits = CREDITS + credits_before(cycle);
    while (covered_groups < group_need.size() && covered_need + int'(group_need[covered_groups]) <= credits) begin
      covered_need += int'(group_need[covered_groups]);
      covered_groups++;
    end
    while (arrived_groups < group_arrival.size() && group_arrival[arrived_groups] >= 0
           && group_arrival[arrived_groups] < cycle) begin
      arrived_groups++;
    end
    return (covered_groups < arrived_groups) ? covered_groups : arrived_groups;
  endfunction

  // Check one operand register against the oldest fragment
  function automatic void check_operand(longint cycle, logic [1:0] index, bit last, logic [7:0] tag,
                                        register_t data);
    fragment_record record;
    int  k;
    bit  matched;
    bit  alive_before [4];
    int  count;
    int  reference;
    string detail;
    if (next_output >= fragments.size()) begin
      fail($sformatf("cycle %0d: operand register (tag 0x%02h index %0d) with no command outstanding", cycle, tag,
                     index));
      return;
    end
    record = fragments[next_output];
    k = record.seen;
    matched = 0;
    count = 0;
    reference = -1;
    for (int c = 0; c < record.candidates; c++) begin
      alive_before[c] = record.alive[c];
      if (record.alive[c]) begin
        if (reference < 0) begin
          reference = c;
        end
        if (record.operand_count[c] > count) begin
          count = record.operand_count[c];
        end
        if (k < record.operand_count[c] && int'(index) == k && last == (k == record.operand_count[c] - 1)
            && tag == record.tag && data == record.expected[c][k]) begin
          matched = 1;
        end else begin
          record.alive[c] = 0;
        end
      end
    end

    // Report against the first profile still possible
    if (!matched) begin
      detail = "";
      if (int'(index) != k) begin
        detail = {detail, $sformatf(" index %0d expected %0d;", index, k)};
      end
      if (tag != record.tag) begin
        detail = {detail, $sformatf(" tag 0x%02h expected 0x%02h;", tag, record.tag)};
      end
      if (reference >= 0) begin
        if (last != (k == record.operand_count[reference] - 1)) begin
          detail = {detail, $sformatf(" last %0d expected %0d;", last, k == record.operand_count[reference] - 1)};
        end
        if (k < 4 && data != record.expected[reference][k]) begin
          for (int h = 0; h < 64; h++) begin
            if (data[16 * h +: 16] != record.expected[reference][k][16 * h +: 16]) begin
              detail = {detail, $sformatf(" data bits %0d..%0d 0x%04h expected 0x%04h (profile 0x%0h, layout %0d);",
                                          16 * h + 15, 16 * h, data[16 * h +: 16],
                                          record.expected[reference][k][16 * h +: 16], record.profile[reference],
                                          record.layout)};
              break;
            end
          end
        end
      end
      fail($sformatf("cycle %0d: operand register %0d of command %0d (base 0x%02h tag 0x%02h) wrong:%s", cycle, k,
                     record.serial, record.base, record.tag, detail));
      record.failed = 1;
      for (int c = 0; c < record.candidates; c++) begin
        record.alive[c] = alive_before[c];
      end
    end

    if (k < 4) begin
      record.received[k] = data;
      record.out_cycle[k] = cycle;
    end
    record.seen++;
    operands_checked++;
    if (last || record.seen >= count || record.seen >= 4) begin
      complete(record, cycle);
    end
  endfunction

  // Latency and contention of a finished fragment
  function automatic void complete(fragment_record record, longint cycle);
    longint arrival [4];
    longint stall_end;
    int     credits_available;
    record.complete = 1;
    for (int c = 0; c < record.candidates; c++) begin
      if (record.alive[c]) begin
        record.format = int'(record.profile[c][0]);
        break;
      end
    end
    if (record.format < 0) begin
      record.format = int'(record.profile[0][0]);
    end

    // Last read data of the fragment
    record.last_data_cycle = -1;
    record.aligned = 1;
    for (int g = 0; g < 4; g++) begin
      if (record.grant_cycle[0][g] < 0 || record.grant_cycle[1][g] < 0) begin
        fail($sformatf("cycle %0d: command %0d (tag 0x%02h) left before all its registers were granted", cycle,
                       record.serial, record.tag));
        record.failed = 1;
        next_output++;
        return;
      end
      arrival[g] = ((record.grant_cycle[0][g] > record.grant_cycle[1][g]) ? record.grant_cycle[0][g]
                                                                          : record.grant_cycle[1][g]) + 2;
      if (arrival[g] > record.last_data_cycle) begin
        record.last_data_cycle = arrival[g];
      end
      if (record.grant_cycle[0][g] != record.grant_cycle[1][g]) begin
        record.aligned = 0;
      end
    end
    record.latency = int'(cycle - record.last_data_cycle);

    // Did every group find a credit at its nominal read, two cycles after its data?
    // A credit returned in cycle c can be spent by a read in cycle c + 1.
    record.credit_found = 1;
    stall_end = -1000;
    for (int g = 0; g < 4; g++) begin
      if (record.format == 0 || g % 2 == 0) begin
        credits_needed++;
        credits_available = CREDITS + credits_before(arrival[g] + 2);
        if (credits_available < credits_needed) begin
          record.credit_found = 0;
          if (credits_needed - CREDITS - 1 < credit_cycles.size()) begin
            stall_end = credit_cycles[credits_needed - CREDITS - 1] + 1;
          end else begin
            stall_end = cycle;
          end
        end
      end
    end

    // No earlier group may still wait in staging
    record.follows_in_time = previous_last_out <= arrival[0] + NOMINAL_LATENCY - 1;
    record.uncontended = record.aligned && record.credit_found && record.follows_in_time;

    if (record.latency > max_latency) begin
      max_latency = record.latency;
    end
    if (record.uncontended) begin
      uncontended_count++;
      if (record.latency != NOMINAL_LATENCY) begin
        fail($sformatf("cycle %0d: command %0d (tag 0x%02h) met no contention and took %0d cycles, expected %0d (limit %0d)",
                       cycle, record.serial, record.tag, record.latency, NOMINAL_LATENCY, LATENCY_LIMIT));
      end
    end

    // Recovery bound after a credit stall or a skew between the ports
    record.after_recovery = record.aligned && record.credit_found
                            && record.grant_cycle[0][0] >= disturbance_end + RECOVERY_CYCLES;
    if (record.after_recovery && !record.follows_in_time) begin
      fail($sformatf("cycle %0d: command %0d (tag 0x%02h) granted from cycle %0d still waits behind earlier groups %0d cycles after the last stall at %0d (latency %0d)",
                     cycle, record.serial, record.tag, record.grant_cycle[0][0],
                     record.grant_cycle[0][0] - disturbance_end, disturbance_end, record.latency));
    end
    for (int g = 0; g < 4; g++) begin
      if (record.grant_cycle[0][g] != record.grant_cycle[1][g]) begin
        stall_end = (stall_end > arrival[g]) ? stall_end : arrival[g];
      end
    end
    if (stall_end > disturbance_end) begin
      disturbance_end = stall_end;
    end

    if (verbose) begin
      $display("cycle %0d: command %0d tag 0x%02h format %0d grants %0d/%0d %0d/%0d %0d/%0d %0d/%0d latency %0d aligned %0d credit %0d in time %0d",
               cycle, record.serial, record.tag, record.format, record.grant_cycle[0][0], record.grant_cycle[1][0],
               record.grant_cycle[0][1], record.grant_cycle[1][1], record.grant_cycle[0][2], record.grant_cycle[1][2],
               record.grant_cycle[0][3], record.grant_cycle[1][3], record.latency, record.aligned, record.credit_found,
               record.follows_in_time);
    end

    previous_last_out = cycle;
    next_output++;
    fragments_completed++;
  endfunction

endmodule
