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
# Modes
# ============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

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
