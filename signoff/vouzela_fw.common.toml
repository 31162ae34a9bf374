# ----------------------------------------------------------------------------
# vouzela_fw.common.toml  sign-off settings shared by every release
# ----------------------------------------------------------------------------
#
# Power window, macros, scan, crossings and port budgets beyond the
# specification's. Each release's own file names its design, built files,
# platform views, modes and the crossing of rst_n.

# ============================================================================
# Power
# ============================================================================

# The workload's traffic window, as the bench prints it. Each rail is fed at
# its block pins, the M7 strap ends on the north and south edges. Power and
# drop are taken at the slow corner, 0.63 V, where the requirements set the
# 3% limit; the macros draw their typical Liberty power plus the limits'
# figures there.
[power]
corner  = "SS"
from_ns = "traffic_start_ns"
to_ns   = "traffic_end_ns"

# ============================================================================
# Macros
# ============================================================================

[[macro]]
name  = "fakeram_256x64"
model = ["macros/fakeram_256x64.v"]

[[macro]]
name  = "fakeram_256x128"
model = ["macros/fakeram_256x128.v"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.v"]

[[macro]]
name  = "fakeregfile_32x46"
model = ["macros/fakeregfile_32x46.v"]

# ============================================================================
# Scan
# ============================================================================

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops, chains and lockup latches are inserted after the floorplan"

# A lockup latch of the launching clock holds the bit for half a cycle on
# each hop between clk and pclk flops of a chain
[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "scan lockup latches between the clk and pclk flops of a chain"

# ============================================================================
# Clock domain crossings
# ============================================================================

[[crossing]]
scheme = "synchroniser"
from   = ["u_apb_if.req", "u_csr.ack"]
reason = "request and acknowledge of the four-phase APB handshake, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_apb_if.req_write", "u_apb_if.req_wdata", "u_apb_if.req_addr"]
to     = ["u_csr.access_write", "u_csr.access_wdata", "u_csr.access_addr"]
reason = "direction, write data and address are held in pclk registers while the request is up, and the core loads them on the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_csr.resp_error", "u_csr.resp_rdata"]
to     = ["u_apb_if.apb_pslverr", "u_apb_if.apb_prdata"]
reason = "the error flag and read data are held in clk registers while the acknowledge is up, and the APB side loads them on the synchronized acknowledge"

[[crossing]]
scheme = "reset"
from   = ["presetn"]
to     = ["u_apb_reset_sync.stage_first"]
modes  = ["func"]
reason = "the APB reset enters through its two-flop reset synchronizer"

[[crossing]]
scheme = "reset"
from   = ["u_core_reset_sync.stage_second"]
to     = ["u_core_state_sync.stage_first"]
reason = "the core's internal reset reaches the APB side through a two-flop synchronizer, so that accesses during a core reset end with an error"

# ============================================================================
# Port budgets beyond the specification's
# ============================================================================

# Scan ports take the stream budget in functional mode, where they are idle
[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.47]
output_ns = [0.0, 0.47]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10

# Shift mode runs every clock at 10 ns, so the tester's budget is 4 ns
[[timing.port]]
name      = "scan_*"
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = "s_axis_*"
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = "m_axis_*"
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = "apb_*"
modes     = ["shift"]
input_ns  = [0.0, 5.5]
output_ns = [0.0, 5.5]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10

# Clocks, resets and test controls
[[timing.port]]
name      = "*"
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10
