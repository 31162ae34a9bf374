# ----------------------------------------------------------------------------
# grade_1ghz_spare.tcl  the grade's settings with spare cell groups
# ----------------------------------------------------------------------------

source flow/grade_1ghz.tcl

# ============================================================================
# Spare cells, after stitching
# ============================================================================

# One group at each point of an 11 x 5 grid, 30.24 um by 100 rows apart, so
# that every logic cell lies within 29 um of a group's centre
set spare_columns     11
set spare_rows        5
set spare_pitch_x     30.24
set spare_pitch_y     27.0
set spare_search_um   20.0
set spare_cells_max   1046
set spare_reach_max   32.0

set spare_tie         TIELOx1_ASAP7_75t_R
set spare_group {
    inv_1   INVx1_ASAP7_75t_R
    inv_2   INVx1_ASAP7_75t_R
    buf     BUFx2_ASAP7_75t_R
    nand2_1 NAND2x1_ASAP7_75t_R
    nand2_2 NAND2x1_ASAP7_75t_R
    nor2_1  NOR2x1_ASAP7_75t_R
    nor2_2  NOR2x1_ASAP7_75t_R
    and2_1  AND2x2_ASAP7_75t_R
    and2_2  AND2x2_ASAP7_75t_R
    or2_1   OR2x2_ASAP7_75t_R
    or2_2   OR2x2_ASAP7_75t_R
    aoi21   AOI21x1_ASAP7_75t_R
    oai21   OAI21x1_ASAP7_75t_R
    xor2    XOR2x1_ASAP7_75t_R
    ao22    AO22x1_ASAP7_75t_R
    dff     DFFHQNx1_ASAP7_75t_R
}

# ============================================================================
# Last repair on extracted wires
# ============================================================================

# Sign-off's slew limit, also on the scan enable's tree, which the base's
# first sign-off run found at 360 ps behind an INVx1 on 95 um of wire
set eco_max_slew      320
