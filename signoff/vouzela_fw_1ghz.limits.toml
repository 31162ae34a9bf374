# Vouzela-FW 1 GHz speed grade sign-off limits, from the specification

kind  = "block"
kit   = "asap7"
cells = 100000            # ceiling: twice the planned 50,000

[[corner]]
name = "SS"
role = "slow"
[[corner]]
name = "TT"
role = "typical"
[[corner]]
name = "FF"
role = "fast"

[limits]
ir_drop_pct = 3

[routing]
top_layer        = "M7"
top_supply_layer = "M7"

# Macro power for the drop, scaled from the 850 MHz figures by the clock
# (3, 2, 1.5 and 1 mW at 850 MHz), since each macro is read every cycle
[power]
macro_mw.fakeram_256x128    = 3.53
macro_mw.fakeram_256x64     = 2.35
macro_mw.fakeregfile_128x64 = 1.76
macro_mw.fakeregfile_32x46  = 1.18

# Clocks by mode

[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 1.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name           = "pclk"
modes          = ["func"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.035]

# Port budgets by interface: the switch core's 470 ps stays at 1 GHz

[[timing.port]]
name      = "s_axis_*"
modes     = ["func"]
input_ns  = [0.0, 0.47]
output_ns = [0.0, 0.47]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = "m_axis_*"
modes     = ["func"]
input_ns  = [0.0, 0.47]
output_ns = [0.0, 0.47]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = "apb_*"
modes     = ["func"]
input_ns  = [0.0, 5.5]
output_ns = [0.0, 5.5]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10

# Throughput and latency from the testbench's workload run: one 64-byte
# frame every two cycles at 1 GHz

[[goal]]
figure = "bench_frame_rate_mfps"
min    = 500.0

[[goal]]
figure = "bench_latency_cycles"
max    = 20

# Same outline as release 1.0: 332.64 x 133.11 um

[[goal]]
figure = "die_area_um2"
max    = 44278
