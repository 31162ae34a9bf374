diff -ruN a/constraints/shift.sdc b/constraints/shift.sdc
--- a/constraints/shift.sdc
+++ b/constraints/shift.sdc
@@ -86,8 +86,9 @@
 set_input_delay -clock clk  0 [get_ports rst_n]
 set_input_delay -clock pclk 0 [get_ports presetn]
 
-# The resets are asynchronous and enter through two-flop synchronizers, so
-# only a bound of one period is kept and hold is not checked.
+# With test_mode high the bypass drives every register's reset straight from
+# the port, not through the synchronizers. The resets are held still while the
+# chains shift, so only a bound of one period is kept and hold is not checked.
 set_max_delay 10000 -ignore_clock_latency -from [get_ports {rst_n presetn}]
 set_false_path -hold -from [get_ports {rst_n presetn}]
 
diff -ruN a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -3,6 +3,7 @@
   "files": [
     "rtl/fw_sync.v",
     "rtl/fw_reset_sync.v",
+    "rtl/fw_reset_bypass.v",
     "rtl/fw_clock_gate.v",
     "rtl/fw_sram_sp.v",
     "rtl/fw_sram_1r1w.v",
diff -ruN a/rtl/fw_reset_bypass.v b/rtl/fw_reset_bypass.v
--- a/rtl/fw_reset_bypass.v
+++ b/rtl/fw_reset_bypass.v
@@ -0,0 +1,35 @@
+// ----------------------------------------------------------------------------
+// fw_reset_bypass.v  test bypass of a reset synchronizer from kit cells
+// ----------------------------------------------------------------------------
+`default_nettype none
+
+// The select is drawn from kit cells, as the clock gate is, so that synthesis
+// keeps its form. With test_mode low, A1 holds the test-side product at 0 and
+// no timing arc leads from the raw reset port through the cell: the port then
+// reaches the registers only through the synchronizer's two stages.
+module fw_reset_bypass (
+    input  wire test_mode,
+    input  wire reset_n_in,     // raw reset port, active low
+    input  wire sync_reset_n,   // output of the synchronizer, active low
+    output wire reset_n_out     // reset of the domain's registers, active low
+);
+
+    wire test_mode_n;
+
+    INVx1_ASAP7_75t_R u_test_mode_n (
+        .A (test_mode),
+        .Y (test_mode_n)
+    );
+
+    // reset_n_out = test_mode ? reset_n_in : sync_reset_n
+    AO22x1_ASAP7_75t_R u_select (
+        .A1 (test_mode),
+        .A2 (reset_n_in),
+        .B1 (test_mode_n),
+        .B2 (sync_reset_n),
+        .Y  (reset_n_out)
+    );
+
+endmodule
+
+`default_nettype wire
diff -ruN a/rtl/fw_reset_sync.v b/rtl/fw_reset_sync.v
--- a/rtl/fw_reset_sync.v
+++ b/rtl/fw_reset_sync.v
@@ -21,8 +21,18 @@
         stage_second <= stage_first;
     end
 
-    // Scan controls the reset straight from the port
-    assign reset_out = test_mode ? ~reset_n_in : stage_second;
+    // Scan controls the reset straight from the port. The select is a fixed
+    // cell, so that in functional mode no path leads from the port past it.
+    wire reset_n_out;
+
+    fw_reset_bypass u_bypass (
+        .test_mode    (test_mode),
+        .reset_n_in   (reset_n_in),
+        .sync_reset_n (~stage_second),
+        .reset_n_out  (reset_n_out)
+    );
+
+    assign reset_out = ~reset_n_out;
 
 endmodule
 
