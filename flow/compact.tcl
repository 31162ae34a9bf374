# ----------------------------------------------------------------------------
# compact.tcl  settings of release 3.0, the compact outline, by stage
# ----------------------------------------------------------------------------
#
# Sourced at the end of flow/settings.tcl in the derivative's build folder.
# Every value not set here is release 1.0's.

# ============================================================================
# Floorplan
# ============================================================================

# 80% of 1.0's die area: 434 rows and 682 sites, 296.784 x 119.34 um
set frozen_die_size   {296.784 119.34}
set core_utilization  0.58

# The policy banks of each side stack in one column, so that the centre
# between the state columns keeps 1.0's width
set west_columns      {K0 K1 P0/P1 S0/S1 S2/S3}
set east_columns      {K3 K2 P3/P2 S6/S7 S4/S5}

# The displacement macro stands beside the west state columns, so that the
# centre line keeps M2 and M4 over its whole height for the traffic between
# the halves
set displacement_side west

# No logic under the state columns, whose corridor carries the bank buses
# of the outer macros to the centre
set corridor_masters  {fakeregfile_128x64}

# ============================================================================
# Power grid
# ============================================================================

# The M6 band over the delay-line slices ends 2.6 um above them, so that M6
# stays well under a fifth of its tracks in the lower core. At twice 1.0's
# pitch its stripes take a fifth of the band's M6 tracks, not two fifths,
# for the traffic along the band past the middle slice.
set m6_band_height    21.6
set m6_band_pitch     4.32

# ============================================================================
# Global placement
# ============================================================================

set place_density     0.50

# ============================================================================
# Spare cells, after stitching
# ============================================================================

# One group at each point of a 10 x 5 grid, 30.24 um by 100 rows apart, and
# at most 2% of 1.1's 48,572 cells
set spare_columns     10
set spare_rows        5
set spare_pitch_x     30.24
set spare_pitch_y     27.0
set spare_search_um   20.0
set spare_cells_max   971
set spare_reach_max   32.0

# One more group in the middle of each grid cell between the state columns,
# above the delay-line slices
set spare_centre_between fakeregfile_128x64
set spare_centre_above   fakeregfile_32x46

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

# Pin channels of the macro row get a smaller group that fits between the
# two halos, one for each 42 um of channel height
set spare_channel_masters {fakeram_256x128 fakeram_256x64 fakeregfile_128x64}
set spare_channel_pitch   42.0
set spare_channel_group {
    inv_1   INVx1_ASAP7_75t_R
    inv_2   INVx1_ASAP7_75t_R
    buf     BUFx2_ASAP7_75t_R
    nand2_1 NAND2x1_ASAP7_75t_R
    nor2_1  NOR2x1_ASAP7_75t_R
    and2_1  AND2x2_ASAP7_75t_R
    or2_1   OR2x2_ASAP7_75t_R
    ao22    AO22x1_ASAP7_75t_R
}

# ============================================================================
# Last repair on extracted wires
# ============================================================================

# Sign-off's slew limit, also on the scan enable's tree, as on the 2.1 base.
# The buffers that the first round adds to that tree can land far from their
# loads in this outline, so up to four more rounds repair on the routed
# wires.
set eco_max_slew      320
set eco_rounds        5
