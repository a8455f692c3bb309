// Operand collector model
module shf_tb_collector
  import shf_tb_pkg::*;
(
  input  logic rst_n,
  input  logic opd_valid,
  output logic opd_credit
);

  // return policy, set by the tests
  int  delay = 1;
  bit  hold = 0;
  int  hold_percent = 0;
  bit  noise_in_reset = 1;

  // credits owed to the block, each with the cycle from which it may return
  longint due_cycle [$];
  int     outstanding = 0;
  longint taken = 0;
  longint returned = 0;
  int     peak_outstanding = 0;
  bit     was_reset = 0;

  initial begin
    opd_credit = 1'b0;
  end

  // Empty the queue and the credit return, as a reset of the collector does
  function automatic void clear();
    due_cycle.delete();
    outstanding = 0;
    peak_outstanding = 0;
  endfunction

  // Take the operand register of one cycle and see the returned credit
  function automatic void sample(longint cycle);
    if (!rst_n) begin
      clear();
      was_reset = 1;
      return;
    end
    if (opd_valid) begin
      outstanding++;
      taken++;
      due_cycle.push_back(cycle + longint'(delay));
      if (outstanding > peak_outstanding) begin
        peak_outstanding = outstanding;
      end
      if (outstanding > CREDITS) begin
        fail($sformatf("cycle %0d: operand register sent with %0d outstanding, beyond the %0d credits", cycle,
                       outstanding, CREDITS));
      end
    end

    // A credit returned in this cycle is usable only from the next one
    if (opd_credit) begin
      outstanding--;
      returned++;
    end
  endfunction

  // Return at most one credit a cycle
  function automatic void drive(longint cycle);
    bit held;
    opd_credit = 1'b0;

    // Pulse at random in reset, where the block must ignore opd_credit
    if (!rst_n) begin
      opd_credit = noise_in_reset && $urandom_range(1);
      return;
    end
    held = hold || ($urandom_range(99) < hold_percent);
    if (!held && due_cycle.size() != 0 && due_cycle[0] <= cycle) begin
      opd_credit = 1'b1;
      void'(due_cycle.pop_front());
    end
  endfunction

endmodule
