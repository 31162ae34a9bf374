--- a/rtl/fw_csr.v
+++ b/rtl/fw_csr.v
@@ -159,7 +159,7 @@
         if (core_reset) begin
             ctrl          <= 3'd0;
             hash_seed     <= 20'd0;
-            time_prescale <= 16'd849;
+            time_prescale <= 16'd999;
             timeout       <= 10'd1023;
         end else begin
             if (write_strobe & hit_ctrl)
