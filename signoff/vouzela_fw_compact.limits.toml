# Vouzela-FW compact outline (area-recovery derivative at 850 MHz) sign-off
# limits, from the specification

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

[power]
macro_mw.fakeram_256x128    = 3.0
macro_mw.fakeram_256x64     = 2.0
macro_mw.fakeregfile_128x64 = 1.5
macro_mw.fakeregfile_32x46  = 1.0

# Clocks by mode

[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 1.176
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

# Port budgets by interface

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

# Throughput and latency from the testbench's workload run

[[goal]]
figure = "bench_frame_rate_mfps"
min    = 425.0

[[goal]]
figure = "bench_latency_cycles"
max    = 20

# Outline: the same 2.5:1 shape in at most 80% of release 1.0's die area
# (44,278 um2), about 297.6 x 119.0 um

[[goal]]
figure = "die_area_um2"
max    = 35422
