# ----------------------------------------------------------------------------
# grade_1ghz.tcl  settings of the 1 GHz speed grade, by stage
# ----------------------------------------------------------------------------
#
# Sourced at the end of flow/settings.tcl in the grade's build folder. Every
# value not set here is release 1.0's. The grade keeps 1.0's outline, pins,
# pin order, strap pitch and macro places.

# ============================================================================
# Synthesis and every later stage
# ============================================================================

# Super-low-threshold cells join the other two where the slack needs them
# (the specification allows them on up to 32% of the cells)
set cell_flavours     {R L SL}

# ============================================================================
# Detailed routing and fill
# ============================================================================

# Fill of each implant, since SLVT rows need their own filler cells
set fill_cells        {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
                       FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
