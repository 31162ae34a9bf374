--- a/tb/README.rst
+++ b/tb/README.rst
@@ -152,7 +152,7 @@
                    open, aged out, refused and reopened beside full-rate
                    traffic, policing windows that roll and do not, ``AGED``,
                    ``AGE_POINTER``, ``TIME_NOW`` and the tick rate of
-                   ``TIME_PRESCALE``. Frames are placed on ticks of 850 cycles
+                   ``TIME_PRESCALE``. Frames are placed on ticks of 1,000 cycles
                    counted from the end of ``rst_n``, some of them in pairs on
                    one entry two cycles apart, one always rolling its window
                    and one refused, so that the second frame takes its state
--- a/tb/vouzela_fw_tb.sv
+++ b/tb/vouzela_fw_tb.sv
@@ -9,7 +9,7 @@
     // Constants
     // ========================================================================
 
-    localparam int  TICK_CYCLES   = 850;
+    localparam int  TICK_CYCLES   = 1000;
     localparam int  TICK_START    = 3;
     localparam int  INGRESS_DEPTH = 65536;
     localparam int  APB_DEPTH     = 16384;
@@ -528,7 +528,7 @@
 
         configure();
         random_state = random_state ^ 64'(seed) * 64'h2545F4914F6CDD1D;
-        case_folder = {"tests/cases/", test_name};
+        case_folder = {"build/grade_1ghz_eco1/src/tests/cases/", test_name};
         case_dir = {case_folder, "/"};
         $display("run %s, clk period %0.3f ns, seed %0d, power-up reset %0d clk and %0d pclk cycles",
                  test_name, period_ns, seed, core_reset_cycles, apb_reset_cycles);
--- a/model/fw_model.py
+++ b/model/fw_model.py
@@ -13,7 +13,7 @@
 WINDOW_BEATS       = PARSE_WINDOW_BYTES // BEAT_BYTES
 DELAY              = 14 + WINDOW_BEATS
 ENTRIES            = 1024
-TICK_CYCLES        = 850
+TICK_CYCLES        = 1000
 TICK_HALF          = 1024
 
 REG_ID             = 0x0000
@@ -311,7 +311,7 @@
                 self.state[index].kept = True
         self.ctrl = 0
         self.seed = 0
-        self.prescale = 849
+        self.prescale = 999
         self.age_timeout = 1023
         self.table_cmd = 0
         self.staging = [0, 0, 0, 0]
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -885,7 +885,7 @@
     # 1.176 ns), so aging goes off at 13 + 760 (9 to spare by the schedule
     # check, 118 at 1.176 ns). The write takes effect some two pclk periods
     # and four core cycles into its access, by 13 + 794 at 1.0 ns, before
-    # tick 14 starts at 13 + 850: from tick 14 on, "fresh" (SEEN 11) is idle
+    # tick 14 starts at 13 + 1000: from tick 14 on, "fresh" (SEEN 11) is idle
     # for the timeout of 3 and must stay open until the long prescale below.
     case.apb_at(13, 760)
     case.write(REG_CTRL, CTRL_ENABLE | CTRL_MONITOR)
@@ -914,7 +914,7 @@
     for name in ("at_timeout", "below_timeout"):
         case.table_check(TABLE_STATE, entry[name].index, comment=name)
     case.read(REG_TIME_NOW, 14, flags=F_TICK_LOW, comment="NOW held")
-    case.write(REG_TIME_PRESCALE, 849)
+    case.write(REG_TIME_PRESCALE, 999)
     case.timed = False
     case.apb_after_stream()
     for name in ("fresh", "refused", "held", "window", "every"):
@@ -923,7 +923,7 @@
 
     # Tick lengths, measured between two tick marks, which count core cycles
     # at every core period. The stream takes a new tick base two ticks ahead,
-    # so the first mark lies over 850 cycles after it. Each read samples NOW
+    # so the first mark lies over 1,000 cycles after it. Each read samples NOW
     # two pclk periods and three or four core cycles after its access starts,
     # which is at most one pclk period after its mark, so the cycles between
     # the two samples are those between the marks within 11 at 1.0 ns (10 at
@@ -952,7 +952,7 @@
     case.read(REG_TIME_PRESCALE, comment="prescale of the 1 GHz grade")
     case.apb_at(1, 200 + GRADE_TICKS * grade_tick)
     case.apb_op(A_COMPARE, F_DELTA, addr=REG_TIME_NOW, mask=0x7FF, aux=2, data=GRADE_TICKS, extra=1)
-    case.write(REG_TIME_PRESCALE, 849)
+    case.write(REG_TIME_PRESCALE, 999)
     case.timed = False
 
     aging_beside_key_reads(case, rng, traffic)
@@ -1106,7 +1106,7 @@
     # With slow ticks again, a whole sweep pins both entries within a tick
     # or two of the base read.
     case.apb_op(A_IDLE, data=600)
-    case.write(REG_TIME_PRESCALE, 849)
+    case.write(REG_TIME_PRESCALE, 999)
     case.apb_op(A_IDLE, data=150)
     case.now_base()
     for flow in (police, conn):
@@ -1415,7 +1415,7 @@
 # ============================================================================
 
 RESET_VALUES = ((REG_ID, ID_VALUE), (REG_TIME_NOW, 0), (REG_CTRL, 0), (REG_HASH_SEED, 0),
-                (REG_TIME_PRESCALE, 849), (REG_AGE_TIMEOUT, 1023), (REG_TABLE_CMD, 0))
+                (REG_TIME_PRESCALE, 999), (REG_AGE_TIMEOUT, 1023), (REG_TABLE_CMD, 0))
 
 
 def resets():
@@ -1643,7 +1643,7 @@
 
     # The sweep visits entry 0 in cycle 0 of tick 0 and steps in every free
     # cycle. A beat placed at cycle o of tick t transfers at the end of the
-    # next cycle, so the first frame's slot is cycle 850 t + o + 9, which
+    # next cycle, so the first frame's slot is cycle 1000 t + o + 9, which
     # must be a whole number of sweeps.
     offset = -(TICK_CYCLES * RESET_EDGE_TICK + 1 + PAIR_SLOT_EDGE) % ENTRIES
     assert offset + PAIR_SLOT_EDGE + WRITE_BACK_EDGES < TICK_CYCLES
