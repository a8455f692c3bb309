011 Bench, coverage and mutants on the RTL
==========================================

The twelve runs of the testbench were run by sign-off on the RTL:

.. code-block:: text

   signoff run signoff/dibbler_shf.toml --only lock,design,bench --out build/signoff/top-bench -j 8
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 12 s
   PASS  bench        16 of 16 items passed, 30 s
   figures: bench_cycles_per_fragment=4 bench_latency_cycles=7

The first mutant run passed its bars but left eight survivors:

.. code-block:: text

   PASS  coverage     3 of 3 items passed, 40 s
   PASS  mutants      2 of 2 items passed, 323 s
         note: survivor 3 (all): rtl/shf_read_seq.sv:119: ... rst_n stuck at 1 ... valid4_q
         note: survivor 9 (all): rtl/dibbler_shf.sv:446: '!operand_busy' stuck at 1 ... block_idle
         note: survivor 20 (all): rtl/shf_mbist.sv:69: bit 0 of a constant inverted in 'DESCENDING[element_q]'
         note: survivor 91 (control): rtl/shf_operand_out.sv:43: in_valid stuck at 1 in 'in_valid & in_format'
         note: survivor 93 (control): rtl/shf_config.sv:318: ... status acknowledge ... mirror_enable
         note: survivor 96 (control): rtl/shf_mbist.sv:76: step_q[0] stuck at 0 ... read_enable
         note: survivor 101 (control): rtl/shf_config.sv:227: '!rst_n' stuck at 1 ... copy_enable
         note: survivor 104 (control): rtl/shf_read_seq.sv:183: valid4_q stuck at 0 in '!valid4_q'

Each survivor was applied to a scratch copy of the RTL and run against the bench. Mutant 91 sets the operand register's even-group flag again after a core reset when the last group converted before it was an FP8 even group, so the block never looks idle and a BIST waits for good. The ``bist_traffic`` run now leaves an FP8 even group held, resets the core, and requires a BIST on the idle block to pass within 2,000 cycles. It catches the mutant.

The others change nothing that the interface specification promises, so no check was written for them:

- 3: ``valid4_q`` clears one edge later in reset, which only a one-cycle reset could show (the minimum is 16 cycles).
- 9 and 104: the march may begin one to four cycles earlier, while the last group is still in stages that load only with a valid, which the march never raises. The march's start and length are free within 2,000 cycles.
- 20 and 96: the march runs one element downward, or never reads set 1. The SRAM model's only fault, a stuck-at-0 bit at every address of every macro, is found in any order and in set 0 alone. A fault in one set or one address alone would need the bench to choose a macro, which it cannot do without reaching inside the block. These two stay listed as weaknesses of the BIST test.
- 93 and 101: the status mirror copies a frozen value earlier during a core reset, or a profile reaches the core two or three cycles earlier. Both orders are allowed.

.. list-table::
   :header-rows: 1

   * - Figure
     - First run
     - After the new check
   * - mutants caught, all modules
     - 27 of 30
     - 27 of 30
   * - mutants caught, control logic
     - 15 of 20
     - 16 of 20
   * - lines and branches covered
     - passed
     - 100% and 100%
