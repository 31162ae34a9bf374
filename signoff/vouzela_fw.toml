# ----------------------------------------------------------------------------
# vouzela_fw.toml  sign-off configuration of release 1.0 of the flat block
# ----------------------------------------------------------------------------

include = ["signoff/vouzela_fw.limits.toml", "signoff/vouzela_fw.common.toml"]
design  = "design.json"

# ============================================================================
# Built files
# ============================================================================

[files]
synth = "build/synth/vouzela_fw.v"
def   = "build/final/vouzela_fw.def"
gds   = "build/final/vouzela_fw.gds"

# ============================================================================
# Platform with the metal stack cut to M7
# ============================================================================

[platform]
lef = ["build/kit/tech.lef",
       "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef",
       "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef"]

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
# Crossing of the core reset
# ============================================================================

# The bypass gate of the synchronizer joins rst_n to the core's reset net in
# the netlist. In functional mode test_mode holds it on the second stage.
[[crossing]]
scheme = "other"
from   = ["rst_n"]
modes  = ["func"]
reason = "with test_mode low the core reset reaches the registers only through its two-flop reset synchronizer, and otherwise gates the stream handshake outputs"

# ============================================================================
# Planted bench faults
# ============================================================================

# The patches are written by scripts/fault_patches.sh from the cases and RTL
# that this release reads. Verilator runs in two states, so the unknown read
# data is caught by the bench in the four-state simulator.
[[fault]]
patch = "tests/cases/faults/vouzela_fw/missing_case_file.patch"
fails = "bench:run/test=short"

[[fault]]
patch = "tests/cases/faults/vouzela_fw/egress_short.patch"
fails = "bench:run/test=mixed_b"

[[fault]]
patch = "tests/cases/faults/vouzela_fw/ingress_no_end.patch"
fails = "bench:run/test=gaps_b"

[[fault]]
patch   = "tests/cases/faults/vouzela_fw/apb_read_x.patch"
command = "make four-state FOUR_STATE_ARGS='--design design.json workload'"
says    = "APB read 0504 sampled apb_pready"

[[fault]]
patch = "tests/cases/faults/vouzela_fw/read_mask_zero.patch"
fails = "bench:run/test=mixed"

[[fault]]
patch = "tests/cases/faults/vouzela_fw/reset_not_applied.patch"
fails = "bench:run/test=resets"

[[fault]]
patch = "tests/cases/faults/vouzela_fw/ready_after_reset.patch"
fails = "bench:run/test=short"
