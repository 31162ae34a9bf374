# ----------------------------------------------------------------------------
# settings.tcl  shared settings of the layout stages
# ----------------------------------------------------------------------------

# ============================================================================
# Design and kit
# ============================================================================

set design_top        vouzela_fw
set build_dir         build
set kit_file          $build_dir/kit/kit.tcl
set site_name         asap7sc7p5t
set cell_flavours     {R L}
set tap_master        TAPCELL_ASAP7_75t_R
# DFFHQx4 has no scan twin, so flops stay DFFHQNx* until the scan swap
set dont_use_cells    {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICGx*DC_ASAP7* DFFHQx4_ASAP7* DFFLQx4_ASAP7*}
set func_sdc          constraints/func.sdc
set shift_sdc         constraints/shift.sdc

source $kit_file

proc corner_libs {corner} {
    global kit_cell_libs cell_flavours kit_macro_libs
    set libs {}
    foreach flavour $cell_flavours {
        lappend libs {*}[dict get $kit_cell_libs $corner $flavour]
    }
    return [concat $libs $kit_macro_libs]
}

proc read_lefs {} {
    global kit_tech_lef kit_cell_lef cell_flavours kit_macro_lefs
    read_lef $kit_tech_lef
    foreach flavour $cell_flavours {
        read_lef [dict get $kit_cell_lef $flavour]
    }
    foreach lef $kit_macro_lefs {
        read_lef $lef
    }
}

proc read_views {corner} {
    read_lefs
    foreach lib [corner_libs $corner] {
        read_liberty $lib
    }
    set_dont_use $::dont_use_cells
}

# Setup and hold are repaired together, so the stages behind the clock tree
# load the slow and the fast corner side by side, macros in both.
proc read_corner_views {corners} {
    define_corners {*}$corners
    read_lefs
    foreach corner $corners {
        foreach lib [corner_libs $corner] {
            read_liberty -corner $corner $lib
        }
    }
    set_dont_use $::dont_use_cells
}

# ============================================================================
# Floorplan
# ============================================================================

set core_utilization  0.46
set utilization_band  0.03
set aspect_ratio      2.5
set core_margin       1.08
set row_height        0.270

# Die width and height in um, fixed at RTL freeze: 2.5:1 at 46% of the
# cells, taps and macros of the placed and routed design of that pass
# (19,906 um2), with the core snapped to rows and sites.
set frozen_die_size   {332.64 133.11}

# Macro origins on a grid common to the sites and the M4 and M5 tracks
set macro_grid_x      0.432
set macro_grid_y      0.048

# Keep-outs: a hard halo cuts the rows round each macro, and a soft channel
# on the pin edge stays free of logic for the hold buffers of the macro pins.
set macro_halo        1.08
set pin_channel       5.4
set state_gap         2.16

# Macro row: key (K), policy (P) and state (S) macros in columns from the
# west and east core edges inwards, a slash stacking them from the core top
set west_columns      {K0 P0 K1 P1 S0/S1 S2/S3}
set east_columns      {P3 K3 P2 K2 S6/S7 S4/S5}
set displacement_side centre
set corridor_masters  {}

# Delay-line macros sit on the south edge of the stream band, just clear of
# the core edge by their halo.
set delay_line_y      1.08

# Pins
set pin_layer         M5
set pin_pitch         0.480
set pin_depth         0.480
set north_pin_pitch   0.480

# ============================================================================
# Routing
# ============================================================================

set min_routing_layer M2
set max_routing_layer M7
set clock_min_layer   M4
set clock_wire_layer  M5
set m2_adjustment     0.25
set m3_adjustment     0.20
set upper_adjustment  0.10
set fill_cells        {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}

# ============================================================================
# Power grid
# ============================================================================

set supply_pitch      12.0
set vdd_offset        5.4
set vss_offset        6.6
set m7_strap_width    0.544
set m6_strap_width    0.416
set m6_strap_pitch    10.8
set m5_strap_width    0.6
set m5_strap_pitch    5.4
set m5_macro_pitch    2.7
set m5_slice_pitch    1.35
set m6_band_pitch     2.16
set m6_band_width     0.288
set m6_band_height    25.92
set m6_m7_cut_pitch   {0.08 0.08}
set m6_edge_gap_max   1.5

# ============================================================================
# Scan
# ============================================================================

set scan_chain_count  16
set scan_balance      0.10
set scan_exclude      {u_sync|u_reset_sync|sync\W+stage_(first|second)}
set lockup_master     DLLx1_ASAP7_75t_R

# ============================================================================
# Placement
# ============================================================================

set place_density     0.45
set place_seed        1

# ============================================================================
# Shared queries
# ============================================================================

# Reset and CDC synchronizer stages keep their plain flops. The netlist is
# flat, so they are known by the wrapper's instance and register names.
proc scan_excluded {inst} {
    global scan_exclude
    return [regexp $scan_exclude [$inst getName]]
}

proc um {value} {
    return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc dbu_um {value} {
    return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# ============================================================================
# Variant
# ============================================================================

# A variant of the block (the 1 GHz grade) runs the same stage scripts from a
# folder of its own, and names there its settings file, which overrides the
# values above stage by stage.
if {[info exists ::env(VARIANT_SETTINGS)] && $::env(VARIANT_SETTINGS) ne ""} {
    source $::env(VARIANT_SETTINGS)
}
