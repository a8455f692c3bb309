diff -ruN a/constraints/dibbler_shf.sdc b/constraints/dibbler_shf.sdc
--- a/constraints/dibbler_shf.sdc
+++ b/constraints/dibbler_shf.sdc
@@ -132,10 +132,17 @@
   set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_n]
   # No hold check on rst_n, which the core reset synchronizer samples asynchronously.
   set_false_path -hold -from [get_ports rst_n]
-  # ring_rst_n reaches only the ring reset synchronizer and is bounded to one ring period.
+  # ring_rst_n reaches the ring reset synchronizer, bounded to one ring period,
+  # and the core through a synchronizer on clk and the scan bypass beside it.
+  # Every path into the core is bounded to 400 ps, counted like the input delay
+  # from ring_clk's mean arrival. The clock reaches the core's synchronizer at
+  # least 0.38 ns after the clk pin, so the core never samples ring_rst_n before
+  # the clk edge at the pins, as the interface's cycle figures require.
   set_input_delay {*}$ring_outside 0 [get_ports ring_rst_n]
-  set_max_delay 10000 -ignore_clock_latency -from [get_ports ring_rst_n]
-  # No hold check on ring_rst_n, which the ring reset synchronizer samples asynchronously.
+  set_max_delay 400 -ignore_clock_latency -from [get_ports ring_rst_n]
+  set_max_delay 10000 -ignore_clock_latency -from [get_ports ring_rst_n] \
+    -to [get_pins {u_ring_reset_sync.u_sync.stage1_q*/D}]
+  # No hold check on ring_rst_n, which both synchronizers sample asynchronously.
   set_false_path -hold -from [get_ports ring_rst_n]
 } else {
   # The tester holds rst_n inactive for the whole of scan shift, as the specification's scan protocol states.
