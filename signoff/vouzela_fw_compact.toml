# ----------------------------------------------------------------------------
# vouzela_fw_compact.toml  sign-off of release 3.0, the compact outline
# ----------------------------------------------------------------------------
#
# Release 3.0 is release 1.1's RTL at 850 MHz, laid out again from synthesis
# with spare cell groups in a 2.5:1 outline of 80% of 1.0's area. Its sources
# and constraints are the patched copy under build/compact.

include = ["signoff/vouzela_fw_compact.limits.toml", "signoff/vouzela_fw.common.toml"]
design  = "build/compact/design.json"

# ============================================================================
# Built files
# ============================================================================

[files]
synth = "build/compact/synth/vouzela_fw.v"
def   = "build/compact/final/vouzela_fw.def"
gds   = "build/compact/final/vouzela_fw.gds"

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
sdc  = ["build/compact/src/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["build/compact/src/constraints/shift.sdc"]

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
# Scan chain end in the APB domain
# ============================================================================

# Chains are stitched by place, and chain 5 of this outline ends on a pclk
# register beside the north pins, which drives scan_out[5]. In functional
# mode the scan outputs are idle, and the top level reads them only in
# shift mode, where both clocks run in phase.
[[crossing]]
scheme = "other"
from   = ["u_apb_if.ready"]
to     = ["scan_out"]
modes  = ["func"]
reason = "scan_out[5] follows the last flop of chain 5, a pclk register, and is read only in shift mode; in functional mode the top level leaves the scan outputs unread"

# ============================================================================
# Frozen: the ports and pin order of the routed 1.1 block
# ============================================================================

[frozen]
start  = "build/eco1/final/vouzela_fw.def"
keep   = ["ports", "pin_order"]
reason = "the switch core's lane order is unchanged, so release 3.0 keeps the ports of release 1.1 and their order along each edge; only the outline and the pin places change"

# ============================================================================
# Planted bench faults
# ============================================================================

# The patches are written by scripts/fault_patches.sh from the cases and RTL
# that this release reads. Verilator runs in two states, so the unknown read
# data is caught by the bench in the four-state simulator.
[[fault]]
patch = "tests/cases/faults/vouzela_fw_compact/missing_case_file.patch"
fails = "bench:run/test=short"

[[fault]]
patch = "tests/cases/faults/vouzela_fw_compact/egress_short.patch"
fails = "bench:run/test=mixed_b"

[[fault]]
patch = "tests/cases/faults/vouzela_fw_compact/ingress_no_end.patch"
fails = "bench:run/test=gaps_b"

[[fault]]
patch   = "tests/cases/faults/vouzela_fw_compact/apb_read_x.patch"
command = "make four-state FOUR_STATE_ARGS='--design build/compact/design.json workload'"
says    = "APB read 0504 sampled apb_pready"

[[fault]]
patch = "tests/cases/faults/vouzela_fw_compact/read_mask_zero.patch"
fails = "bench:run/test=mixed"

[[fault]]
patch = "tests/cases/faults/vouzela_fw_compact/reset_not_applied.patch"
fails = "bench:run/test=resets"

[[fault]]
patch = "tests/cases/faults/vouzela_fw_compact/ready_after_reset.patch"
fails = "bench:run/test=short"
