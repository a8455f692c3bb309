Dibbler-SHF interface
=====================

Dibbler-SHF takes a command that names eight consecutive accumulator registers, reads them over two register-file read ports, rewrites the 16x16 FP32 fragment that they hold as BF16 or FP8 (E4M3) operand registers, and sends those to the matrix engine's operand collector. This page gives everything that can be seen at the ports and ring registers, so that you can verify the block from it. Cycles are cycles of ``clk``. "In cycle n" means the value sampled at the rising edge that ends cycle n. Every figure on this page in microseconds or in ``ring_clk`` cycles holds with ``clk`` at 1.0 GHz and ``ring_clk`` at 100 MHz.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 60

   * - Port
     - Dir
     - Edge
     - Function
   * - ``clk``
     - in
     - west
     - core clock, 1.0 GHz
   * - ``rst_n``
     - in
     - west
     - core reset, active low, asynchronous to ``clk``
   * - ``ring_clk``
     - in
     - west
     - ring clock, 100 MHz, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - west
     - ring reset, active low, asynchronous to ``ring_clk``
   * - ``cmd_valid``
     - in
     - south
     - command valid
   * - ``cmd_ready``
     - out
     - south
     - command ready, registered
   * - ``cmd_data[63:0]``
     - in
     - south
     - command (see Commands)
   * - ``rf0_req``, ``rf1_req``
     - out
     - south
     - read request of port 0 and port 1, registered
   * - ``rf0_addr[7:0]``, ``rf1_addr[7:0]``
     - out
     - south
     - register requested, registered
   * - ``rf0_gnt``, ``rf1_gnt``
     - in
     - south
     - grant, arrives 400 ps into the cycle
   * - ``rf0_rvalid``, ``rf1_rvalid``
     - in
     - south
     - read data valid, exactly two cycles after the grant
   * - ``rf0_rdata[1023:0]``, ``rf1_rdata[1023:0]``
     - in
     - south
     - read data; lane l in bits 32l+31 to 32l
   * - ``opd_valid``
     - out
     - north
     - operand register valid, registered
   * - ``opd_data[1023:0]``
     - out
     - north
     - operand register (see Operand registers)
   * - ``opd_tag[7:0]``
     - out
     - north
     - tag of the command
   * - ``opd_index[1:0]``
     - out
     - north
     - index of the operand register within its fragment
   * - ``opd_last``
     - out
     - north
     - last operand register of the fragment
   * - ``opd_credit``
     - in
     - north
     - one operand credit returned in each cycle in which it is high
   * - ``ring_in_valid``
     - in
     - west
     - ring packet valid, on ``ring_clk``
   * - ``ring_in_data[31:0]``
     - in
     - west
     - ring packet
   * - ``ring_out_valid``
     - out
     - west
     - ring packet valid, registered on ``ring_clk``
   * - ``ring_out_data[31:0]``
     - out
     - west
     - ring packet, registered on ``ring_clk``
   * - ``scan_mode``
     - in
     - west
     - scan mode; 0 in functional operation
   * - ``scan_en``
     - in
     - west
     - scan shift enable; 0 in functional operation
   * - ``scan_in[17:0]``
     - in
     - west
     - scan chain inputs
   * - ``scan_out[17:0]``
     - out
     - west
     - scan chain outputs, held at 0 while ``scan_mode`` is 0

Commands
--------

A command is taken in a cycle in which ``cmd_valid`` and ``cmd_ready`` are both high. ``cmd_data`` must be stable while ``cmd_valid`` is high and ``cmd_ready`` is low, and ``cmd_valid`` must not fall before the command is taken.

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - Bits
     - Field
     - Meaning
   * - 7:0
     - ``base``
     - first accumulator register; register r of the fragment is ``base + r`` modulo 256
   * - 9:8
     - ``layout``
     - 0 lane-preserving pack, 1 K-major pack; 2 and 3 are reserved and run as 0
   * - 11:10
     - ``profile``
     - format profile (see Ring registers)
   * - 19:12
     - ``tag``
     - returned on ``opd_tag`` with every operand register of the fragment
   * - 63:20
     - reserved
     - ignored

The format profile is sampled when the command is taken, so a later profile write never changes an accepted command. Commands complete in the order in which they are taken. The block accepts commands while it holds fewer than four that have not started, so a steady stream of commands never stalls the read ports. A command starts in the cycle in which the command before it has been granted its last group on both ports, or, when every earlier command has been granted in full by the end of the cycle in which it is taken, in the cycle after it is taken.

``cmd_ready`` is low while the core is in reset, until the core holds all four format profiles after a core or ring reset (see Resets), and from a BIST start until the march has ended.

Fragment and groups
-------------------

Lane l (0 to 31) of fragment register r (0 to 7) holds element C[2r + l div 16][l mod 16]. Group g (0 to 3) is registers 2g and 2g + 1, that is rows 4g to 4g + 3. Input element e (0 to 63) of group g is C[4g + e div 16][e mod 16], which is lane (e mod 32) of register 2g + e div 32.

Read ports
----------

Port 0 reads the fragment's even registers and port 1 its odd ones. For each command, port 0 requests ``base + 2g`` and port 1 requests ``base + 2g + 1`` for g = 0, 1, 2, 3 in that order, and the commands follow each other in order.

A request is accepted in a cycle in which ``rfN_req`` and ``rfN_gnt`` are both high. The register file drives ``rfN_rvalid`` high with the register's data exactly two cycles after each accepted request, and at no other time. The register file can grant in any cycle in which the request is high. The block can withdraw a request that has not been granted, and ``rfN_addr`` names the register requested in each cycle in which ``rfN_req`` is high.

The ports advance together by group. A port never requests group h + 1 before the other port has been granted group h. With both ports granted in every cycle, enough credits and commands waiting, both requests stay high in every cycle, so one group is granted every cycle and one fragment every four cycles.

A group is in flight from its first grant until it is read from staging. Once more than four groups are in flight, the block holds its requests low until at most two are. This is the limit on groups in flight. It also removes any lag between writes and reads that a credit stall leaves: once credits are available again, reads return to one group behind writes within 8 cycles, and every later group that meets no contention leaves with the nominal latency.

Layouts and operand registers
-----------------------------

Each output group is built from one input group. Output element o (0 to 63) of a group is input element ``select[o]`` of the same group.

.. list-table::
   :header-rows: 1
   :widths: 15 30 55

   * - ``layout``
     - Name
     - ``select[o]``
   * - 0
     - lane-preserving pack
     - o
   * - 1
     - K-major pack
     - 16 (o mod 4) + o div 4

The K-major pack places the four K values of each column n next to each other (output element 4n + k holds row 4g + k, column n), as the next multiply's B operand needs.

A BF16 fragment leaves as four operand registers, index 0 to 3, and register i holds output group i with output element o in ``opd_data`` bits 16o + 15 to 16o. An FP8 fragment leaves as two operand registers, index 0 and 1, and register j holds output group 2j in bytes 0 to 63 and output group 2j + 1 in bytes 64 to 127, with byte b in bits 8b + 7 to 8b. ``opd_last`` is high with index 3 in BF16 and index 1 in FP8. Operand registers leave in order of index, and fragments in command order. ``opd_data``, ``opd_tag``, ``opd_index`` and ``opd_last`` are defined only in cycles in which ``opd_valid`` is high.

Conversion
----------

Every element is converted from FP32 with round to nearest, ties to even. ``saturate`` is a field of the format profile. The codes in the table are magnitudes, and the result carries the input's sign in its top bit (a negative NaN gives 0xFFC0 in BF16 and 0xFF in E4M3).

.. list-table::
   :header-rows: 1
   :widths: 25 35 40

   * - Input
     - BF16
     - E4M3
   * - NaN
     - sign kept, 0x7FC0
     - sign kept, 0x7F
   * - infinity
     - saturate: largest finite (0x7F7F), else infinity (0x7F80), sign kept
     - saturate: 448 (0x7E), else NaN (0x7F), sign kept
   * - finite, rounds above the largest finite
     - as infinity
     - as infinity
   * - finite, otherwise
     - rounded, subnormal results kept
     - rounded, subnormal results kept

For BF16 a finite input rounds by adding ``bit 15 & (bit 16 | bits 14 to 0 not all zero)`` to bits 31 to 16. A result whose exponent becomes all ones rounds above the largest finite. FP32 subnormal inputs give BF16 subnormals, zero or the smallest normal.

E4M3 has a bias of 7, no infinity, NaN as 0x7F or 0xFF (the sign kept), largest finite 448 and smallest subnormal 2^-9. A finite input is rounded to the E4M3 grid with an unbounded exponent range above, and the result rounds above the largest finite when it exceeds 448. So 464 rounds to 448, and anything larger overflows. Results below the normal range are rounded to multiples of 2^-9, and a zero result keeps the input's sign.

Flow control and credits
------------------------

After a core reset the block holds 16 operand credits. It needs one credit for each BF16 operand register and one for each FP8 operand register, and reserves it when it reads the group (for FP8, the even group of the pair) from staging. Each cycle in which ``opd_credit`` is high returns one credit. The block never has more operand registers outstanding than credits, so ``opd_valid`` is never held back and the collector must accept every operand register. The collector must return exactly one credit for each operand register that it has taken, and never more than 16 in all.

From the read of a group to the earliest reuse of its credit takes 7 cycles when the collector returns the credit in the cycle after it takes the operand register, so full rate needs at least 7 credits, and each extra cycle of the collector needs one more.

Latency
-------

The latency of a fragment is the number of cycles from the last cycle in which ``rf0_rvalid`` or ``rf1_rvalid`` is high with one of its registers to the cycle in which its ``opd_last`` is high. It is 7 cycles with no contention, against a limit of 11. A fragment meets no contention when all its groups find a credit, no earlier group is waiting in staging, and its two ports' grants of each group fall in the same cycle.

Ring
----

The ring is a daisy chain of nodes on ``ring_clk``. Each packet is one 32-bit word, carried in one cycle in which ``ring_in_valid`` is high. The block passes every packet on with a delay of one ``ring_clk`` cycle.

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - Bits
     - Field
     - Meaning
   * - 31
     - ``response``
     - 0 request, 1 response
   * - 30
     - ``write``
     - 1 write, 0 read
   * - 29:24
     - ``hop``
     - nodes still to pass before the target
   * - 23:16
     - ``address``
     - register address
   * - 15:0
     - ``data``
     - write data, or read data in a response

A request with ``hop`` 0 is for this block. The block performs the access and sends on, in the packet's place, a response with ``response`` 1, the same ``write``, ``hop`` and ``address``, and as ``data`` the register's value for a read or the written data for a write. A request with ``hop`` above 0 is sent on with ``hop`` one lower. A response is sent on unchanged. Cycles without ``ring_in_valid`` give cycles without ``ring_out_valid``.

Ring registers
--------------

Registers are 16 bits. Unlisted addresses read 0 and ignore writes. Unlisted bits read 0. ``BIST_STATUS`` is read-only and ignores writes. ``ring_out_data`` is defined only in cycles in which ``ring_out_valid`` is high.

.. list-table::
   :header-rows: 1
   :widths: 12 20 10 58

   * - Address
     - Name
     - Reset
     - Function
   * - 0x00 to 0x03
     - ``PROFILE0`` to ``PROFILE3``
     - 0x0002
     - bit 0 ``format`` (0 BF16, 1 E4M3), bit 1 ``saturate``
   * - 0x04
     - ``BIST_CONTROL``
     - 0x0000
     - write with bit 0 set starts the BIST; reads 0
   * - 0x05
     - ``BIST_STATUS``
     - 0x0000
     - bits 2 to 0: 0 idle, 1 waiting, 2 running, 3 passed, 4 failed
   * - 0x08
     - ``GRANT_WAIT``
     - 0x0000
     - cycles in which a read port requests and is not granted
   * - 0x09
     - ``CREDIT_WAIT``
     - 0x0000
     - cycles in which a staged group is ready to be read and no credit is held
   * - 0x0A
     - ``SET_WAIT``
     - 0x0000
     - cycles in which a staged group is ready and waits because its set is being written, and a cycle that also lacks a credit counts in both this counter and ``CREDIT_WAIT``
   * - 0x0B
     - ``COMMAND_WAIT``
     - 0x0000
     - cycles in which ``cmd_valid`` is high and ``cmd_ready`` is low

The four wait counters count core cycles and stop at 0xFFFF. They are cleared by a core reset, after which they count from the third cycle after ``rst_n`` rises, and each by any write to its own address. They read through the ring up to 2 us behind the core. ``GRANT_WAIT`` counts a cycle once when either port or both wait.

The core also sends snapshots while it is in reset, and a snapshot taken then holds the reset values. A read made 2 us or more after a core reset began, while the reset lasts, therefore returns 0 from the wait counters and idle from ``BIST_STATUS``. After a core reset of more than 2 us, no read returns a value that the core held before the reset, and this includes the first reads after the release.

A profile write takes effect in the core at most 1 us after its response leaves the block. A command taken earlier can use either value. A counter clear acts in the core at most 1 us after its response leaves the block. Each counter adds a waiting cycle to its count one cycle later, and ``GRANT_WAIT`` two cycles later, so a clear that the core acts on in cycle c leaves ``GRANT_WAIT`` with the cycles from c - 1 on and the other counters with the cycles from c on. Reads of ``BIST_STATUS`` also lag the core by up to 2 us. After a ring reset alone, ``BIST_STATUS`` and the wait counters read 0 until the next copy from the core, within 2 us.

A BIST start or counter clear crosses to the core in a transfer. If the core takes the transfer in cycle a, it acts on the start or clear in cycle a + 3. For a start, ``BIST_STATUS`` becomes waiting at the end of that cycle and ``cmd_ready`` is low from cycle a + 4. A start or clear is lost in these cases:

- It is written while either reset is asserted.
- Either reset is asserted while it waits in the ring domain for a transfer, including while it waits behind an earlier transfer that the core has not yet acknowledged.
- Either reset is asserted while its own transfer is under way, that is, before the core takes it.
- ``ring_rst_n`` is low at the end of cycle a + 1. ``ring_rst_n`` reaches the core through a two-stage synchronizer, and the core waits for it before it acts.

A start or clear is carried out when ``ring_rst_n`` is still high at the end of cycle a + 2 and ``rst_n`` stays high until the core acts. The ring domain sees a core reset through a two-stage synchronizer on ``ring_clk``, up to four ``ring_clk`` cycles late, and may launch a transfer in that time. The core therefore takes no transfer whose request it first sees in its first 63 ``clk`` cycles out of reset, and acknowledges such a transfer without applying it. A start or clear written in the first 7 ``ring_clk`` cycles after ``rst_n`` rises can therefore also be lost, and one written later is carried out. A core reset ends the BIST and clears the counters, so a start or clear that the core acted on just before a core reset has no effect after it either. A profile write in the same position is not lost in effect, because after either reset the core receives all four profiles again.

BIST
----

A write of ``BIST_CONTROL`` with bit 0 set starts the memory BIST unless it is already waiting or running, in which case the write is ignored. The status becomes waiting, and ``cmd_ready`` falls at most 1 us after the write's response. Commands taken before ``cmd_ready`` falls complete normally, and all their operand registers leave with correct data. When the block is idle (no command waiting, no read return due, nothing staged and the output pipeline empty), the status becomes running and a march test runs on all 16 SRAM macros at once. It takes at most 2,000 cycles. The status then becomes passed or failed, and ``cmd_ready`` rises again. The march overwrites the staging banks, which hold nothing that a command needs at that point. A core reset ends the BIST and returns the status to idle.

Resets
------

Both resets are asserted asynchronously and synchronized in their own domain before they reach any register, so every register of a domain enters and leaves reset on the same edge. While ``scan_mode`` is 1 the synchronizers are bypassed.

.. list-table::
   :header-rows: 1
   :widths: 20 15 65

   * - Reset
     - Minimum
     - Effect
   * - ``rst_n`` alone
     - 16 ``clk`` cycles
     - Clears the command queue, scheduler, staging state, output pipeline, credits (back to 16), wait counters and BIST status. Ring reads of the counters and of ``BIST_STATUS`` return the reset values from 2 us after the reset begins. Read data due from requests granted before or during the reset is ignored. After release, the core asks the ring side for all four profiles, and ``cmd_ready`` stays low until they have arrived (within 2 us).
   * - ``ring_rst_n`` alone
     - 4 ``ring_clk`` cycles
     - Returns the profiles to their reset value and clears the ring node. The core sees the ring reset through a synchronizer on ``clk`` and drops ``cmd_ready`` from the fifth cycle in which ``ring_rst_n`` is low, so a command can still be taken in the first four. After release, the ring side sends all four profiles again, and ``cmd_ready`` returns once they have arrived (within 2 us). Commands taken before the core saw the reset keep the profiles they were taken with.
   * - both
     - both minimums
     - Both effects. The resets can be asserted and released in either order and at any phase of each other.

While the core is in reset, ``cmd_ready``, ``rf0_req``, ``rf1_req`` and ``opd_valid`` are low. ``cmd_ready`` and both requests are low from the third cycle in which ``rst_n`` is low, which is the first cycle whose ``cmd_valid`` and grants the core discards, and ``opd_valid`` is low from the fourth. A command taken or a request granted in the first two cycles is cleared with the rest of the core's state. After the release, ``cmd_ready`` stays low until the core holds all four profiles, and the requests stay low until the block has taken a command. While the ring is in reset, ``ring_out_valid`` is low and ring input is ignored. Neither reset accepts a transfer behind it.

The operand collector must be reset together with ``rst_n``: its operand queue and its credit return must both be empty when ``rst_n`` rises, because the block then holds 16 credits. ``opd_credit`` is ignored while the core is in reset.

The register file must not return read data for requests granted before a core reset once ``rst_n`` has risen again. The minimum reset length covers the two-cycle read return with margin.

The core's synchronizers take ``rst_n`` and ``ring_rst_n`` between 0.2 and 0.6 ns after each rising edge of ``clk`` at the pins, and never before it. The cycle figures of both pins on this page therefore hold at the pins for a change that comes 0.6 ns or more after a rising edge. A change in the first 0.6 ns after an edge can count as if it came before that edge, and one in the first 0.2 ns always does, so a figure that counts from the change comes one cycle earlier. For a fall of ``rst_n`` these are the cycles from which ``cmd_ready``, ``rf0_req``, ``rf1_req`` and ``opd_valid`` are low and ``opd_credit`` is ignored. For a rise of ``rst_n`` they are the last cycle in which ``opd_credit`` is ignored and the third cycle after the rise, from which the credits and the wait counters count. For a fall of ``ring_rst_n`` they are the cycle from which ``cmd_ready`` is low and the cycles of section Ring registers.

Requests that meet
------------------

The table gives the outcome when two requests meet on one address or resource, or when a request meets a reset or scan shift. The last column names the run of the Dibbler-SHF testbench that covers the case by its ``+test`` argument, or "none" where no run does.

.. list-table::
   :header-rows: 1
   :widths: 22 58 20

   * - Case
     - Outcome
     - Run
   * - ``rf0_rvalid`` and ``rf1_rvalid`` in one cycle for the two registers of one group
     - This is the normal case. The group is captured at the end of that cycle, written into its slot at the end of the next cycle, and read from staging in the cycle after that if its set is not being written and a credit is held. Data that arrives on one port first waits in that port's register until the other port's data arrives, so the order is free. Returns in one cycle always belong to one group, because a port is granted group h + 1 only after the other port has been granted group h.
     - ``workload``, ``grants``
   * - A command offered while four commands have not started
     - ``cmd_ready`` stays low, and you must hold the command on ``cmd_data`` with ``cmd_valid`` high. ``COMMAND_WAIT`` counts every such cycle. ``cmd_ready`` rises in the cycle after the oldest waiting command starts (see Commands), and the held command is then taken. With no grants the block takes five commands, the one that has started and four that wait.
     - ``workload``, ``formats``, ``ring``
   * - A profile write from the ring while a command uses that profile
     - A command carries the ``format`` and ``saturate`` that its profile had in the core's copy in the cycle in which it was taken, so commands already taken, including those still waiting for their grants, are never changed. A command taken in the cycle in which the core's copy changes carries the old value. Any command taken within 1 us of the write's response can carry either value.
     - ``formats``, ``resets``
   * - A BIST start with traffic in flight
     - The status becomes waiting and ``cmd_ready`` falls in the next cycle. A command taken before it falls completes normally. Requests, staging reads and operand registers go on until the block is idle, and only then does the march begin. Idle includes an empty FP8 pairing register, so the march never begins while an even group waits for its pair. A further start while the BIST is waiting or running is ignored.
     - ``bist_traffic``
   * - ``opd_credit`` during a core reset
     - Ignored from the third cycle in which ``rst_n`` is low to the second cycle in which it is high again, because ``rst_n`` passes a two-stage synchronizer. A credit in the first two cycles of the reset still reaches the counter, which the reset then clears. The block holds exactly 16 credits after release, and it counts every credit from the third cycle after ``rst_n`` rises.
     - ``core_reset``
   * - Scan shift with traffic stopped (``scan_mode`` and ``scan_en`` at 1, both resets held high)
     - Every clock gate is open, because ``scan_en`` is the test enable of each one, and the reset synchronizers are bypassed. Every register is therefore clocked at every edge and, in the netlist, takes its chain's shift data. The state of both domains is lost, and the outputs driven from registers (``cmd_ready``, the read requests and addresses, the ``opd_`` outputs and the ``ring_out_`` outputs) change with the shift data. Every SRAM macro's ``ce_in`` and ``we_in`` are held inactive while ``scan_en`` is 1, so shift neither reads nor writes the staging banks and their contents are kept. In capture (``scan_mode`` 1, ``scan_en`` 0) the enables follow the logic. ``scan_out`` carries the chains. You must apply both resets before functional operation.
     - scan flush of the final netlist (``make scan-flush``)
   * - A staging read and a staging write on one set in one cycle
     - The write goes ahead, because read data cannot wait, and the read of the oldest staged group waits until its set is free. ``SET_WAIT`` counts each cycle of waiting. A macro never sees a read and a write in one cycle.
     - ``credits``, ``grants``
   * - A new group and an unread group on one staging slot
     - This cannot happen. Slots are handed out in order over 128 slots, and at most five groups are in flight.
     - every run (limit on groups in flight)
   * - A credit returned in the cycle before a read needs the last credit
     - A credit in cycle n can be spent by a read in cycle n + 1, which is the cycle in which the registered credit reaches the counter. The read goes ahead, and the counter takes the return and the reservation together.
     - ``credits``, ``staging_full``
   * - A ring read of a wait counter while the core runs and the counter counts
     - The response carries a snapshot that the core took less than 2 us earlier. All 16 bits come from one core cycle.
     - none
   * - A counter clear and a counted cycle in one core cycle
     - The cycle is counted after the clear. Section Ring registers gives the first cycle that each counter keeps.
     - none
   * - A ring write while an earlier transfer to the core is under way
     - The write is held in the ring domain. The next transfer carries all four profiles as the ring holds them at its launch, with every BIST start and counter clear written since the last launch, so writes that meet one transfer are merged and none is lost. If either reset is asserted before the earlier transfer is acknowledged, a BIST start or counter clear held behind it is lost, as the next rows give.
     - ``ring``, ``core_reset``, ``ring_reset``
   * - A core reset during a profile transfer
     - The write takes effect. A request that is still high when the core leaves reset is acknowledged without being applied, and the core then receives all four profiles again.
     - ``resets``
   * - A ring reset during a profile transfer
     - The write is undone. The ring returns its profiles to the reset value and sends all four again, so the core holds the reset values. A write sent while the ring is in reset gets no response.
     - ``resets``, ``ring_reset``
   * - A BIST start or counter clear written while either reset is asserted, or waiting or in transfer when either reset is asserted
     - Lost, with the cycles that the Ring registers section gives. No march runs and no counter is cleared after the reset because of it.
     - ``core_reset``, ``ring_reset``
   * - A ring read of a wait counter or ``BIST_STATUS`` during a core reset
     - From 2 us after the reset began, the reset values. After a reset of more than 2 us, no read returns a value from before it.
     - ``core_reset``
   * - A core reset during a BIST
     - The march ends and the status returns to idle. No march runs after the reset unless a new start is written.
     - ``bist``
   * - A core reset while an FP8 even group waits for its pair
     - The group is dropped, and the block is idle after the reset.
     - ``bist_traffic``
   * - Read data due at a core reset
     - Ignored. The block takes read data only where a grant since the reset expects it.
     - ``core_reset``
   * - A ring packet while the ring is in reset
     - Ignored, and no packet leaves. A packet in the first ring cycle after the ring domain leaves reset is performed and answered.
     - ``ring_reset``
