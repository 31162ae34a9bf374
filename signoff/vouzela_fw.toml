# ----------------------------------------------------------------------------
# vouzela_fw.toml  sign-off configuration of the flat block
# ----------------------------------------------------------------------------

include = "signoff/vouzela_fw.limits.toml"
design  = "design.json"

# ============================================================================
# Built files
# ============================================================================

[files]
synth = "build/synth/vouzela_fw.v"
def   = "build/final/vouzela_fw.def"
gds   = "build/final/vouzela_fw.gds"

# ============================================================================
# Power
# ============================================================================

# The workload's traffic window, as the bench prints it. Each rail is fed at
# its block pins, the M7 strap ends on the north and south edges.
[power]
from_ns = "traffic_start_ns"
to_ns   = "traffic_end_ns"

# ============================================================================
# Modes
# ============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ============================================================================
# Platform with the metal stack cut to M7
# ============================================================================

[platform]
lef = ["build/kit/tech.lef",
       "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef",
       "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef"]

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
