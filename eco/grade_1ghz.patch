--- a/constraints/func.sdc
+++ b/constraints/func.sdc
@@ -6,7 +6,7 @@
 # Clocks
 # ============================================================================
 
-create_clock -name clk  -period 1176  [get_ports clk]
+create_clock -name clk  -period 1000  [get_ports clk]
 create_clock -name pclk -period 10000 [get_ports pclk]
 
 set_clock_uncertainty -setup 35 [all_clocks]
@@ -86,7 +86,7 @@
 
 # The resets are asynchronous and enter through two-flop synchronizers, so
 # only a bound of one destination period is kept and hold is not checked.
-set_max_delay 1176 -ignore_clock_latency -from [get_ports rst_n]
+set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_n]
 set_false_path -hold -from [get_ports rst_n]
 # Same for the APB reset, bounded by one pclk period.
 set_max_delay 10000 -ignore_clock_latency -from [get_ports presetn]
@@ -95,7 +95,7 @@
 # The raw core reset gates s_axis_tready and m_axis_tvalid so that both ports
 # close as soon as it asserts. That port-to-port path is bounded to the core
 # period, output delay included, since the assertion has no clock relation.
-set_max_delay 1176 -ignore_clock_latency -from [get_ports rst_n] -to [get_ports {s_axis_tready m_axis_tvalid}]
+set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_n] -to [get_ports {s_axis_tready m_axis_tvalid}]
 # The raw APB reset gates apb_pready likewise, bounded to the pclk period.
 set_max_delay 10000 -ignore_clock_latency -from [get_ports presetn] -to [get_ports apb_pready]
 
@@ -106,8 +106,8 @@
 # The APB request and acknowledge cross through two-flop synchronizers and the
 # address and data are held while the request is up. Each crossing keeps a
 # bound of one core period instead of a full false path, and no hold check.
-set_max_delay 1176 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
+set_max_delay 1000 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
 set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
 # Acknowledge and status back into pclk, same bound.
-set_max_delay 1176 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
+set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
 set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
--- a/design.json
+++ b/design.json
@@ -23,8 +23,8 @@
   "clocks": [
     {
       "port": "clk",
-      "period_ns": 1.176,
-      "target_ns": 1.176
+      "period_ns": 1.0,
+      "target_ns": 1.0
     },
     {
       "port": "pclk",
