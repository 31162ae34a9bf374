# ----------------------------------------------------------------------------
# vouzela_fw_1ghz_eco1.toml  sign-off configuration of release 2.1
# ----------------------------------------------------------------------------
#
# Release 2.1 is the 1 GHz grade with TIME_PRESCALE resetting to 999, made by
# a metal-only ECO on the routed spare base. The RTL, constraints, bench,
# model and cases are the patched copy under build/grade_1ghz_eco1.

include = ["signoff/vouzela_fw_1ghz.limits.toml", "signoff/vouzela_fw.common.toml"]
design  = "build/grade_1ghz_eco1/design.json"

# ============================================================================
# Built files
# ============================================================================

# The patched RTL, synthesized, for the equivalence with the ECO's netlist
[files]
synth = "build/grade_1ghz_eco1/synth/vouzela_fw.v"
def   = "build/grade_1ghz_eco1/final/vouzela_fw.def"
gds   = "build/grade_1ghz_eco1/final/vouzela_fw.gds"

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
sdc  = ["build/grade_1ghz_eco1/src/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["build/grade_1ghz_eco1/src/constraints/shift.sdc"]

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
# Frozen: the routed spare base
# ============================================================================

[frozen]
start  = "build/grade_1ghz_spare/final/vouzela_fw.def"
keep   = ["base_layers", "pins", "pin_order", "outline", "ports"]
reason = "release 2.1 is a metal fix on the spare base: every cell, fill included, keeps its master, place and orientation, and the pins, ports and outline stay those of the base, which are 1.0's"

# ============================================================================
# The ECO's own targets
# ============================================================================

# Five spare gates carry the change, all placed in the base, so no cell is
# added, removed, moved or resized
[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

# ============================================================================
# Planted bench faults
# ============================================================================

# The patches are written by scripts/fault_patches.sh from the cases and RTL
# that this release reads. Verilator runs in two states, so the unknown read
# data is caught by the bench in the four-state simulator.
[[fault]]
patch = "tests/cases/faults/vouzela_fw_1ghz_eco1/missing_case_file.patch"
fails = "bench:run/test=short"

[[fault]]
patch = "tests/cases/faults/vouzela_fw_1ghz_eco1/egress_short.patch"
fails = "bench:run/test=mixed_b"

[[fault]]
patch = "tests/cases/faults/vouzela_fw_1ghz_eco1/ingress_no_end.patch"
fails = "bench:run/test=gaps_b"

[[fault]]
patch   = "tests/cases/faults/vouzela_fw_1ghz_eco1/apb_read_x.patch"
command = "make four-state FOUR_STATE_ARGS='--design build/grade_1ghz_eco1/design.json workload'"
says    = "APB read 0504 sampled apb_pready"

[[fault]]
patch = "tests/cases/faults/vouzela_fw_1ghz_eco1/read_mask_zero.patch"
fails = "bench:run/test=mixed"

[[fault]]
patch = "tests/cases/faults/vouzela_fw_1ghz_eco1/reset_not_applied.patch"
fails = "bench:run/test=resets"

[[fault]]
patch = "tests/cases/faults/vouzela_fw_1ghz_eco1/ready_after_reset.patch"
fails = "bench:run/test=short"
