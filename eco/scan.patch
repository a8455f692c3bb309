diff -ruN a/tests/scan/README.rst b/tests/scan/README.rst
--- a/tests/scan/README.rst
+++ b/tests/scan/README.rst
@@ -1,7 +1,7 @@
 Scan flush
 ==========
 
-The scan flush shifts a pseudo-random stream through every scan chain of a final netlist and checks that each chain returns every bit, delayed by its length and with its polarity. It runs on the tile alone (``shf_tile``, two chains) and on the top level with its eight tiles (``dibbler_shf``, 18 chains).
+The scan flush shifts a pseudo-random stream through every scan chain of a final netlist and checks that each chain returns every bit, delayed by its length and with its polarity. It also checks that shift neither reads nor writes the SRAM macros. It runs on the tile alone (``shf_tile``, two chains) and on the top level with its eight tiles (``dibbler_shf``, 18 chains).
 
 How it works
 ------------
@@ -32,7 +32,16 @@
    * - Every other input
      - 0
 
-Outputs are sampled a quarter period before each rising edge. The check fails whenever it cannot run to the end, for example on a missing netlist, a cell without a model, a simulator error, a time-out or a trace file with missing cycles.
+Outputs and the macro enables are sampled a quarter period before each rising edge. The check fails whenever it cannot run to the end, for example on a missing netlist, a cell without a model, a simulator error, a time-out or a trace file with missing cycles.
+
+SRAM enables in shift
+---------------------
+
+Every instance of ``fakeram7_64x256`` is found in the netlist, including those inside a block, and its ``ce_in`` and ``we_in`` are sampled in every cycle of the shift simulation. Because ``scan_en`` is 1 in every cycle, each sample must be 0. A pin at 1 or unknown in any cycle fails the check, and so does an enable pin with no net, which Verilator would read as 0. Each failing pin is reported with its macro, the number of cycles and the first cycle. Release 1.0's placed top level, whose enables follow chain data in shift, gives lines such as::
+
+   FAIL sram: g_bank[0].u_bank.u_sram_0.u_macro we_in is 1 or unknown in 179 of 1476 shift cycles (0 unknown), first at cycle 149
+
+The macros are clocked by ``clk``, which the testbench pulses in every cycle, so a sample is taken at each of their rising edges. The progress output gives the number of macros watched and the clock ports behind them. The tile holds no macros, and its run reports that it watched none. Every run must give ``--macros`` with the number of macros that the netlist must hold, 16 for the top level and 0 for the tile. A top netlist in which no macro is found therefore fails instead of passing with nothing watched.
 
 Running it
 ----------
@@ -76,7 +85,7 @@
    make scan-netlist-top
    make scan-flush-top SCAN_TOP_NETLIST=build/scan/dibbler_shf.v
 
-Each run prints the traced route of every chain, the simulator's progress, a line with ``PASS`` or ``FAIL`` for every chain and a closing count of passed and failed chains. It exits non-zero on any failure. ``chains.json`` in the run's folder holds the trace, ``shift_trace.txt`` the input and output bits of every cycle, and ``compile.log`` and ``run.log`` the simulator's output.
+Each run prints the traced route of every chain, the number of macros watched, the simulator's progress, a line with ``PASS`` or ``FAIL`` for every chain, the result of the macro check and a closing count of passed and failed chains and of held macros. It exits non-zero on any failure. ``chains.json`` in the run's folder holds the trace, ``shift_trace.txt`` the input and output bits and the macro enables of every cycle, and ``compile.log`` and ``run.log`` the simulator's output.
 
 With Verilator the top level takes about two minutes, nearly all of it to compile, and the tile about 20 seconds. Icarus takes about seven minutes on the top level.
 
diff -ruN a/tests/scan/scan_flush.py b/tests/scan/scan_flush.py
--- a/tests/scan/scan_flush.py
+++ b/tests/scan/scan_flush.py
@@ -13,6 +13,7 @@
 
 import cells
 import netlist
+import sram_watch
 import trace_chains
 
 HERE = os.path.dirname(os.path.abspath(__file__))
@@ -37,6 +38,8 @@
     parser.add_argument("--seed", type=int, default=1)
     parser.add_argument("--jobs", type=int, default=8, help="compile threads for Verilator")
     parser.add_argument("--expect", help="chain trace to check against instead of this netlist's own")
+    parser.add_argument("--macros", type=int, required=True,
+                        help=f"{sram_watch.MACRO_CELL} macros that the netlist must hold")
     return parser.parse_args()
 
 
@@ -125,20 +128,25 @@
                args.timeout, "simulate", stream=True)
 
 
-def read_trace(path, chains, cycles):
+def read_trace(path, chains, macros, cycles):
     if not os.path.exists(path):
         return None, "the simulation wrote no trace"
-    inputs, outputs = [], []
+    inputs, outputs, enables = [], [], []
+
+    # Expect one dash in place of the enables when there are no macros
+    width = 2 * macros if macros else 1
     with open(path) as handle:
         for line in handle:
             fields = line.split()
-            if len(fields) != 2 or len(fields[0]) != chains or len(fields[1]) != chains:
+            if (len(fields) != 3 or len(fields[0]) != chains or len(fields[1]) != chains
+                    or len(fields[2]) != width):
                 return None, f"malformed trace line {len(inputs) + 1}: {line.strip()}"
             inputs.append(fields[0][::-1])
             outputs.append(fields[1][::-1])
+            enables.append(fields[2])
     if len(inputs) != cycles:
         return None, f"the trace holds {len(inputs)} of {cycles} cycles"
-    return (inputs, outputs), None
+    return (inputs, outputs, enables), None
 
 
 def diagnose(bits_in, bits_out, length):
@@ -250,9 +258,27 @@
         say("FAIL no chain could be traced, nothing to simulate")
         return 1
 
+    # Find the SRAM macros
+    macros = sram_watch.find_macros(modules, args.top)
+    clocks = sorted({design.level(parent).clock_root(design.level(parent).net(inst, "clk") or "")
+                     for _, parent, inst in macros})
+    if macros:
+        say(f"watching {len(macros)} {sram_watch.MACRO_CELL} macros on {', '.join(clocks)}: "
+            f"{', '.join(sram_watch.ENABLES)} must stay 0 in every shift cycle")
+    else:
+        say(f"watching 0 macros, {args.top} holds no {sram_watch.MACRO_CELL}")
+    if len(macros) != args.macros:
+        error = f"{len(macros)} {sram_watch.MACRO_CELL} macros found in {args.top}, {args.macros} expected"
+        say(f"FAIL {error}")
+        failures.append(error)
+    loose = set(sram_watch.open_pins(macros))
+    for name, pin in sorted(loose):
+        say(f"FAIL sram: {name} {pin} is not connected")
+
     # Shift a full chain's worth of bits through the longest chain after filling it
     cycles = 2 * max(lengths) + 64
     write_bench(top, chain_count, os.path.join(args.out, "scan_dut.svh"))
+    sram_watch.write_watch(macros, os.path.join(args.out, "scan_sram.svh"))
     files = [models, *args.sram, *args.netlist, os.path.join(HERE, "scan_tb.sv")]
     trace_path = os.path.abspath(os.path.join(args.out, "shift_trace.txt"))
     if os.path.exists(trace_path):
@@ -260,11 +286,11 @@
     error = compile_and_run(args, files, chain_count, cycles, trace_path)
     data = None
     if error is None:
-        data, error = read_trace(trace_path, chain_count, cycles)
+        data, error = read_trace(trace_path, chain_count, len(macros), cycles)
     if error:
         say(f"FAIL {error}")
         return 1
-    inputs, outputs = data
+    inputs, outputs, enables = data
 
     # Compare every chain
     passed = failed = 0
@@ -284,9 +310,26 @@
     if len(expected) != chain_count:
         say(f"FAIL {len(expected)} chains expected, {chain_count} in the netlist")
         failed += 1
+
+    # Check the macro enables, held at 0 while scan_en is 1
+    for name, pin, high, unknown, first in sram_watch.check(macros, enables):
+        say(f"FAIL sram: {name} {pin} is 1 or unknown in {high + unknown} of {cycles} shift cycles "
+            f"({unknown} unknown), first at cycle {first}")
+        loose.add((name, pin))
+    enabled = {name for name, _ in loose}
+    if loose:
+        counts = " and ".join(f"{pin} on {sum(other == pin for _, other in loose)}" for pin in sram_watch.ENABLES)
+        error = f"{len(enabled)} of {len(macros)} macros not held in shift, {counts}"
+        say(f"sram: FAIL, {error}")
+        failures.append(error)
+    elif macros:
+        say(f"sram: {' and '.join(sram_watch.ENABLES)} at 0 on all {len(macros)} macros "
+            f"in all {cycles} shift cycles, PASS")
+
     result = "PASS" if failed == 0 and not failures else "FAIL"
     say(f"{args.top}: {result} after {time.monotonic() - START:.0f} s")
     print(f"scan_flush: {passed} passed, {failed} failed")
+    print(f"scan_flush: {len(macros) - len(enabled)} of {len(macros)} macros held in shift")
     return 0 if result == "PASS" else 1
 
 
diff -ruN a/tests/scan/scan_flush_bad.sh b/tests/scan/scan_flush_bad.sh
--- a/tests/scan/scan_flush_bad.sh
+++ b/tests/scan/scan_flush_bad.sh
@@ -15,14 +15,14 @@
 # Check the copy on its own trace
 echo "scan_flush_bad: checking the broken netlist"
 "$python" tests/scan/scan_flush.py --top shf_tile --netlist "$out/shf_tile_broken.v" \
-  --sram macros/fakeram7_64x256.sv --simulator "$simulator" --out "$out/traced" > "$out/traced.log" 2>&1
+  --sram macros/fakeram7_64x256.sv --macros 0 --simulator "$simulator" --out "$out/traced" > "$out/traced.log" 2>&1
 traced=$?
 grep -E "FAIL|PASS" "$out/traced.log"
 
 # Check the copy against the intact netlist's chains, so that the simulation has to find the cut
 echo "scan_flush_bad: simulating the broken netlist against the intact chains"
 "$python" tests/scan/scan_flush.py --top shf_tile --netlist "$out/shf_tile_broken.v" \
-  --sram macros/fakeram7_64x256.sv --simulator "$simulator" --out "$out/simulated" \
+  --sram macros/fakeram7_64x256.sv --macros 0 --simulator "$simulator" --out "$out/simulated" \
   --expect "$out/intact_chains.json" > "$out/simulated.log" 2>&1
 simulated=$?
 grep -E "FAIL|PASS" "$out/simulated.log"
diff -ruN a/tests/scan/scan_tb.sv b/tests/scan/scan_tb.sv
--- a/tests/scan/scan_tb.sv
+++ b/tests/scan/scan_tb.sv
@@ -17,6 +17,9 @@
   // Netlist under test, its ports held for shift
   `include "scan_dut.svh"
 
+  // SRAM macro enables
+  `include "scan_sram.svh"
+
   // Step a xorshift generator
   function automatic logic [63:0] next_state(logic [63:0] value);
     value ^= value << 13;
@@ -39,13 +42,13 @@
       $display("scan_tb: FAIL cannot write %s", trace_path);
       $finish;
     end
-    $display("scan_tb: shifting %0d chains for %0d cycles", CHAINS, cycles);
+    $display("scan_tb: shifting %0d chains for %0d cycles, watching %0d macros", CHAINS, cycles, MACROS);
 
-    // Record each chain's input and output a quarter period before the rising edge,
-    // then drive the next input bits on the falling edge
+    // Record each chain's input and output and the macro enables a quarter period
+    // before the rising edge, then drive the next input bits on the falling edge
     for (int cycle = 0; cycle < cycles; cycle++) begin
       #(PERIOD / 4);
-      $fdisplay(trace, "%b %b", chain_in, chain_out);
+      $fdisplay(trace, "%b %b %s", chain_in, chain_out, macro_enables());
       #(PERIOD / 4);
       shift_clock = 1'b1;
       #(PERIOD / 2);
diff -ruN a/tests/scan/sram_watch.py b/tests/scan/sram_watch.py
--- a/tests/scan/sram_watch.py
+++ b/tests/scan/sram_watch.py
@@ -0,0 +1,64 @@
+# SRAM enables in scan shift
+
+MACRO_CELL = "fakeram7_64x256"
+ENABLES = ("ce_in", "we_in")
+
+
+def find_macros(modules, top):
+    """Every SRAM macro below top, as (hierarchy of instance names, parent module, instance)."""
+    found = []
+    pending = [(top, [])]
+    while pending:
+        name, path = pending.pop()
+        for inst in modules[name].instances:
+            if inst.cell == MACRO_CELL:
+                found.append((path + [inst.name], name, inst))
+            elif inst.cell in modules:
+                pending.append((inst.cell, path + [inst.name]))
+    found.sort(key=lambda macro: macro[0])
+    return found
+
+
+def label(path):
+    return "/".join(name.lstrip("\\") for name in path)
+
+
+def reference(path, pin):
+    # An escaped name needs a space before the next dot of a hierarchical name
+    parts = [f"{name} " if name.startswith("\\") else name for name in path]
+    return ".".join(["dut", *parts, pin])
+
+
+def write_watch(macros, path):
+    """Write the bench's sampling function, two characters per macro in ENABLES order."""
+    lines = [f"  localparam int MACROS = {len(macros)};", "",
+             "  function automatic string macro_enables();"]
+    if macros:
+        pins = [reference(hierarchy, pin) for hierarchy, _, _ in macros for pin in ENABLES]
+        lines.append(f"    return $sformatf(\"{'%b' * len(pins)}\",")
+        lines.append(",\n".join(f"      {pin}" for pin in pins) + ");")
+    else:
+        lines.append("    return \"-\";")
+    lines.append("  endfunction\n")
+    with open(path, "w") as handle:
+        handle.write("\n".join(lines))
+
+
+def open_pins(macros):
+    """Enable pins with no net, which a two-state simulator would read as 0."""
+    return [(label(hierarchy), pin) for hierarchy, _, inst in macros for pin in ENABLES
+            if not inst.pins.get(pin)]
+
+
+def check(macros, enables):
+    """Describe every enable pin that is not 0 in some shift cycle."""
+    problems = []
+    for index, (hierarchy, _, _) in enumerate(macros):
+        for offset, pin in enumerate(ENABLES):
+            column = [row[2 * index + offset] for row in enables]
+            high = column.count("1")
+            unknown = sum(bit not in "01" for bit in column)
+            if high or unknown:
+                first = next(cycle for cycle, bit in enumerate(column) if bit != "0")
+                problems.append((label(hierarchy), pin, high, unknown, first))
+    return problems
