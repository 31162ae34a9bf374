# ----------------------------------------------------------------------------
# vouzela_fw_eco1.toml  sign-off configuration of release 1.1 (ECO 1)
# ----------------------------------------------------------------------------
#
# Release 1.1 is release 1.0 with the test bypass of both reset synchronizers
# drawn from kit cells (fw_reset_bypass), made by ECO on the routed 1.0
# database. The RTL and constraints are the patched copy under build/eco1.

include = ["signoff/vouzela_fw.limits.toml", "signoff/vouzela_fw.common.toml"]
design  = "build/eco1/design.json"

# ============================================================================
# Built files
# ============================================================================

# The patched RTL, synthesized, for the equivalence with the ECO's netlist
[files]
synth = "build/eco1/synth/vouzela_fw.v"
def   = "build/eco1/final/vouzela_fw.def"
gds   = "build/eco1/final/vouzela_fw.gds"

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
sdc  = ["build/eco1/src/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["build/eco1/src/constraints/shift.sdc"]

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
# Frozen: the routed 1.0 database
# ============================================================================

# The added cells change nothing that is kept (placement counts removed and
# moved cells, the clock tree its own cells and sinks), so only the removed
# ones are listed.
[frozen]
start  = "build/final/vouzela_fw.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["_40960_", "_40962_", "_68741_"]
reason = "ECO 1 removes the two bypass gates that synthesis had made from the reset synchronizers' select (_40962_ in the core, _68741_ in the APB domain) and the test_mode inverter that only they read (_40960_); the INVx1 and AO22x1 of fw_reset_bypass take their places in each synchronizer"

# ============================================================================
# The ECO's own targets
# ============================================================================

# No more cells than the patch needs: two INVx1 and two AO22x1 in, the two
# bypass gates and their inverter out; and no cell of the start moved
[[goal]]
figure = "cells_added"
max    = 4

[[goal]]
figure = "cells_removed"
max    = 3

[[goal]]
figure = "cells_moved"
max    = 0

# ============================================================================
# Planted bench faults
# ============================================================================

# The patches are written by scripts/fault_patches.sh from the cases and RTL
# that this release reads. Verilator runs in two states, so the unknown read
# data is caught by the bench in the four-state simulator.
[[fault]]
patch = "tests/cases/faults/vouzela_fw_eco1/missing_case_file.patch"
fails = "bench:run/test=short"

[[fault]]
patch = "tests/cases/faults/vouzela_fw_eco1/egress_short.patch"
fails = "bench:run/test=mixed_b"

[[fault]]
patch = "tests/cases/faults/vouzela_fw_eco1/ingress_no_end.patch"
fails = "bench:run/test=gaps_b"

[[fault]]
patch   = "tests/cases/faults/vouzela_fw_eco1/apb_read_x.patch"
command = "make four-state FOUR_STATE_ARGS='--design build/eco1/design.json workload'"
says    = "APB read 0504 sampled apb_pready"

[[fault]]
patch = "tests/cases/faults/vouzela_fw_eco1/read_mask_zero.patch"
fails = "bench:run/test=mixed"

[[fault]]
patch = "tests/cases/faults/vouzela_fw_eco1/reset_not_applied.patch"
fails = "bench:run/test=resets"

[[fault]]
patch = "tests/cases/faults/vouzela_fw_eco1/ready_after_reset.patch"
fails = "bench:run/test=short"
