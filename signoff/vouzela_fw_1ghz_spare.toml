# ----------------------------------------------------------------------------
# vouzela_fw_1ghz_spare.toml  sign-off of the grade's spare cell base
# ----------------------------------------------------------------------------
#
# The base of release 2.1 is release 2.0's RTL and flow with spare cell
# groups placed between scan stitching and legalization, in 1.0's outline,
# pins and pin order. Its sources are 2.0's patched copy.

include = ["signoff/vouzela_fw_1ghz.limits.toml", "signoff/vouzela_fw.common.toml"]
design  = "build/grade_1ghz/design.json"

# ============================================================================
# Built files
# ============================================================================

[files]
synth = "build/grade_1ghz_spare/synth/vouzela_fw.v"
def   = "build/grade_1ghz_spare/final/vouzela_fw.def"
gds   = "build/grade_1ghz_spare/final/vouzela_fw.gds"

# ============================================================================
# Platform with the metal stack cut to M7, and SLVT cells
# ============================================================================

[platform]
lef = ["build/kit/tech.lef",
       "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef",
       "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef",
       "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef"]

# ============================================================================
# Modes
# ============================================================================

[[mode]]
name = "func"
sdc  = ["build/grade_1ghz/src/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["build/grade_1ghz/src/constraints/shift.sdc"]

# ============================================================================
# Crossing of the core reset
# ============================================================================

# With test_mode low the bypass cell's A1 input is 0, so no arc leads from
# rst_n past it, as for presetn.
[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_core_reset_sync.stage_first"]
modes  = ["func"]
reason = "the core reset enters through its two-flop reset synchronizer; the bypass cell passes only the second stage in functional mode"

# ============================================================================
# Frozen: the 1.0 footprint
# ============================================================================

[frozen]
start  = "build/final/vouzela_fw.def"
keep   = ["ports", "pins", "pin_order", "outline"]
reason = "the grade is a drop-in replacement for release 1.0: the top level's floorplan, grid and routing must not change, so the outline, the ports and their pins and order stay those of the routed 1.0 block"
