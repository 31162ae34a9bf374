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
# Power grid
# ============================================================================

# The grade draws 17% more current than 1.0 through the same strap-end pins.
# Each rail's first M6 stripe lies 0.24 or 0.82 um inside both core edges, so
# that a strap end carries its current alone for 1.0 to 1.6 um (1.3 to 2.3 um
# in 1.0), and a second stripe of each rail shares the north strap ends'
# current. The stripes lie 0.58 um apart, since pdngen drops a stripe within
# 0.15 um of another rail's, and the pattern starts 1.4 um inside the core to
# clear them.
set m6_offset         1.4
set m6_edge_stripes   {south 0.24 VDD  south 0.82 VSS
                       north 0.24 VDD  north 0.82 VSS  north 1.40 VDD  north 1.98 VSS}

# More inner pairs over the state register file columns (89.6 to 111.8 um
# and 221.0 to 243.2 um), halfway between the 6 um pairs
set m7_column_pairs   {92.4 224.4}
set m7_column_count   4

# Core M5 straps carry most of the vertical M5 current
set m5_core_width     0.792

# ============================================================================
# Detailed routing and fill
# ============================================================================

# Fill of each implant, since SLVT rows need their own filler cells
set fill_cells        {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
                       FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# ============================================================================
# Last repair on extracted wires
# ============================================================================

# Sign-off's slew limit, also on the scan enable's tree, which the first
# layout on the new grid left at 430 ps behind an INVx1 on five loads
set eco_max_slew      320
