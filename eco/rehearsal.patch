Metal-only rehearsal on the speed grade's lane: STATUS bit 4 holds a freeze of the taps by the
error monitor until a one is written to it, and the testbench run frozen_status checks it in
every lane. make applies this patch after the grade's (eco/metal.mk).

diff -ruN a/rtl/lane/lane_registers.sv b/rtl/lane/lane_registers.sv
--- a/rtl/lane/lane_registers.sv
+++ b/rtl/lane/lane_registers.sv
@@ -164,6 +164,7 @@
   // An event in the cycle of a write-one-to-clear keeps its bit set.
   logic overflow_seen;
   logic underflow_seen;
+  logic frozen_seen;
   logic status_write;
 
   assign status_write = write_strobe & (address == STATUS);
@@ -172,9 +173,11 @@
     if (reset) begin
       overflow_seen <= 1'b0;
       underflow_seen <= 1'b0;
+      frozen_seen <= 1'b0;
     end else begin
       overflow_seen <= overflow_event | (overflow_seen & ~(status_write & write_data[2]));
       underflow_seen <= underflow_event | (underflow_seen & ~(status_write & write_data[3]));
+      frozen_seen <= frozen | (frozen_seen & ~(status_write & write_data[4]));
     end
   end
 
@@ -192,7 +195,7 @@
       MONITOR_WINDOW:  read_value = {28'h000_0000, window_log2};
       MONITOR_LOW:     read_value = {8'h00, low_threshold};
       MONITOR_HIGH:    read_value = {8'h00, high_threshold};
-      STATUS:          read_value = {28'h000_0000, underflow_seen, overflow_seen, converged, frozen};
+      STATUS:          read_value = {27'h000_0000, frozen_seen, underflow_seen, overflow_seen, converged, frozen};
       MONITOR_SUM:     read_value = {11'h000, window_sum};
       FFE_LENGTH:      read_value = 32'(FFE_TAPS);
       default: begin
diff -ruN a/tb/chautauqua_tb.sv b/tb/chautauqua_tb.sv
--- a/tb/chautauqua_tb.sv
+++ b/tb/chautauqua_tb.sv
@@ -2554,6 +2554,74 @@
     stream_checks_on = 1'b0;
   endtask
 
+  // FROZEN STATUS RUN
+  // Every lane's monitor freezes on windows of 16 random symbols and is then
+  // released. STATUS bit 4 holds the freeze until a one is written to it.
+  task automatic drive_random_traffic(input int cycles);
+    repeat (cycles) begin
+      drive_line({4'h0, 8'h00, 4'hF, 32'($urandom()), 32'($urandom())});
+      @(negedge core_clk);
+    end
+    drive_idle();
+  endtask
+
+  task automatic check_frozen_bits(input logic [31:0] expected, input string name);
+    logic [31:0] status;
+    for (int lane = 0; lane < 4; lane++) begin
+      read_value(lane_address(lane, LANE_STATUS), status);
+      if ((status & 32'h11) !== expected)
+        report_error($sformatf("lane %0d STATUS %s reads %08h, expected bits 4 and 0 to read %08h", lane, name,
+                               status, expected));
+    end
+  endtask
+
+  task automatic write_monitor(input logic [31:0] low, input logic [31:0] high);
+    for (int lane = 0; lane < 4; lane++) begin
+      check_write(lane_address(lane, LANE_MONITOR_WINDOW), 32'd4);
+      check_write(lane_address(lane, LANE_MONITOR_LOW), low);
+      check_write(lane_address(lane, LANE_MONITOR_HIGH), high);
+    end
+  endtask
+
+  task automatic write_status(input logic [31:0] data);
+    for (int lane = 0; lane < 4; lane++) check_write(lane_address(lane, LANE_STATUS), data);
+  endtask
+
+  task automatic run_frozen_status();
+    watchdog_limit = AXI_RUN_CYCLES;
+    segment_count = 0;
+    reset_all();
+    check_startup();
+    axi_acquire();
+    check_frozen_bits(32'h00, "after reset");
+
+    write_monitor(32'hFF_FFFF, 32'hFF_FFFF);
+    drive_random_traffic(300);
+    check_frozen_bits(32'h11, "while frozen");
+    write_status(32'h10);
+    check_frozen_bits(32'h11, "cleared while frozen");
+
+    write_monitor(32'h0, 32'h0);
+    drive_random_traffic(300);
+    check_frozen_bits(32'h10, "after release");
+    write_status(32'h0F);
+    check_frozen_bits(32'h10, "written with bit 4 clear");
+    write_status(32'h10);
+    check_frozen_bits(32'h00, "after clearing");
+    drive_random_traffic(300);
+    check_frozen_bits(32'h00, "released, in traffic");
+
+    write_monitor(32'hFF_FFFF, 32'hFF_FFFF);
+    drive_random_traffic(300);
+    check_frozen_bits(32'h11, "frozen again");
+    axi_release();
+    core_reset_pulse(4);
+    repeat (RELEASE_CYCLES) @(negedge core_clk);
+    axi_acquire();
+    check_frozen_bits(32'h00, "after a core reset");
+    axi_release();
+  endtask
+
   // MAIN
   initial begin
     core_cycle = 0;
@@ -2670,6 +2738,7 @@
       report_error($sformatf("+revision=%s is neither base nor final", revision_name));
     if (test_name == "") report_error("no +test=NAME given");
     else if (test_name == "axi") run_axi();
+    else if (test_name == "frozen_status") run_frozen_status();
     else run_case();
     finish_run();
   end
