# ----------------------------------------------------------------------------
# vouzela_fw_1ghz.toml  sign-off configuration of the 1 GHz speed grade
# ----------------------------------------------------------------------------
#
# Release 2.0 is release 1.1's RTL with the core clock at 1 ns, laid out
# again from synthesis in 1.0's outline, pins and pin order. The sources and
# constraints are the patched copy under build/grade_1ghz.

include = ["signoff/vouzela_fw_1ghz.limits.toml", "signoff/vouzela_fw.common.toml"]
design  = "build/grade_1ghz/design.json"

# ============================================================================
# Built files
# ============================================================================

[files]
synth = "build/grade_1ghz/synth/vouzela_fw.v"
def   = "build/grade_1ghz/final/vouzela_fw.def"
gds   = "build/grade_1ghz/final/vouzela_fw.gds"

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

# ============================================================================
# Planted bench faults
# ============================================================================

# The patches are written by scripts/fault_patches.sh from the cases and RTL
# that this release reads. Verilator runs in two states, so the unknown read
# data is caught by the bench in the four-state simulator.
[[fault]]
patch = "tests/cases/faults/vouzela_fw_1ghz/missing_case_file.patch"
fails = "bench:run/test=short"

[[fault]]
patch = "tests/cases/faults/vouzela_fw_1ghz/egress_short.patch"
fails = "bench:run/test=mixed_b"

[[fault]]
patch = "tests/cases/faults/vouzela_fw_1ghz/ingress_no_end.patch"
fails = "bench:run/test=gaps_b"

[[fault]]
patch   = "tests/cases/faults/vouzela_fw_1ghz/apb_read_x.patch"
command = "make four-state FOUR_STATE_ARGS='--design build/grade_1ghz/design.json workload'"
says    = "APB read 0504 sampled apb_pready"

[[fault]]
patch = "tests/cases/faults/vouzela_fw_1ghz/read_mask_zero.patch"
fails = "bench:run/test=mixed"

[[fault]]
patch = "tests/cases/faults/vouzela_fw_1ghz/reset_not_applied.patch"
fails = "bench:run/test=resets"

[[fault]]
patch = "tests/cases/faults/vouzela_fw_1ghz/ready_after_reset.patch"
fails = "bench:run/test=short"
