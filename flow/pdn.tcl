# ----------------------------------------------------------------------------
# pdn.tcl  power grid on M1 to M7
# ----------------------------------------------------------------------------

source flow/settings.tcl

read_views SS
read_db $build_dir/scan_swap/$design_top.odb

set block [ord::get_db_block]

# ============================================================================
# Supply nets
# ============================================================================

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ============================================================================
# Core grid
# ============================================================================

define_pdn_grid -name core -voltage_domains CORE -starts_with POWER

# Rails
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins

# M5 runs in parallel with M7 to add vertical conductance
if {![info exists m5_core_width]} {
    set m5_core_width $m5_strap_width
}
add_pdn_stripe -grid core -layer M5 -width $m5_core_width -pitch $m5_strap_pitch -offset 0.300 \
    -spacing [expr {$m5_strap_pitch / 2.0 - $m5_core_width}] -starts_with POWER

# M6 ties M5 to M7 and stays well under a fifth of the M6 tracks
if {![info exists m6_offset]} {
    set m6_offset 0.513
}
add_pdn_stripe -grid core -layer M6 -width $m6_strap_width -pitch $m6_strap_pitch -offset $m6_offset \
    -spacing [expr {$m6_strap_pitch / 2.0 - $m6_strap_width}] -starts_with POWER

# VDD centred at 12k + 5.4 um and VSS at 12k + 6.6 um from the west die edge.
# The offset counts from the core edge to the first strap's centre.
set core_left  [dbu_um [[$block getCoreArea] xMin]]
set m7_offset  [expr {$vdd_offset - $core_left}]
set m7_spacing [expr {$vss_offset - $vdd_offset - $m7_strap_width}]
add_pdn_stripe -grid core -layer M7 -width $m7_strap_width -pitch $supply_pitch -offset $m7_offset \
    -spacing $m7_spacing -starts_with POWER -extend_to_boundary

# A second pair half a pitch east doubles the vertical M7 conductance. It
# stops at the core edge, so only the 12 um pairs end in supply pins, where
# the top-level grid meets them, and M6 feeds the inner pairs from them.
add_pdn_stripe -grid core -layer M7 -width $m7_strap_width -pitch $supply_pitch \
    -offset [expr {$m7_offset + $supply_pitch / 2.0}] -spacing $m7_spacing -starts_with POWER

# More inner pairs, 6 um apart from the given VDD strap, where a variant
# needs them
if {[info exists m7_column_pairs]} {
    foreach first_vdd $m7_column_pairs {
        add_pdn_stripe -grid core -layer M7 -width $m7_strap_width -pitch [expr {$supply_pitch / 2.0}] \
            -offset [expr {$first_vdd - $core_left}] -spacing $m7_spacing -number_of_straps $m7_column_count \
            -starts_with POWER
    }
}

# The M6 pattern puts VDD 0.5 um inside both core edges, but VSS 5.9 um
# inside the south edge and 7.3 um inside the north edge, so every amp of VSS
# ran that far along its M7 strap ends before it met the mesh. One more VSS
# stripe near each edge, 0.64 um inside the outermost VDD stripe, ties the
# mesh to the strap ends. A variant may list its edge stripes instead.
set core_dy    [dbu_um [[$block getCoreArea] dy]]
if {![info exists m6_edge_stripes]} {
    set vdd_last   [expr {$m6_offset + $m6_strap_pitch * floor(($core_dy - $m6_offset) / $m6_strap_pitch)}]
    set edge_gap   0.639

    # A core that holds no whole number of pitches ends the pattern far inside
    # its north edge, and the north strap ends then run alone down to it. One
    # more VDD stripe 0.513 um inside that edge mirrors the south edge's.
    if {$core_dy - $m6_offset - $vdd_last > $m6_edge_gap_max} {
        set vdd_last [expr {$core_dy - $m6_offset}]
        add_pdn_stripe -grid core -layer M6 -width $m6_strap_width -pitch $supply_pitch -number_of_straps 1 \
            -offset $vdd_last -nets VDD
    }
    add_pdn_stripe -grid core -layer M6 -width $m6_strap_width -pitch $supply_pitch -number_of_straps 1 \
        -offset [expr {$m6_offset + $edge_gap}] -nets VSS
    add_pdn_stripe -grid core -layer M6 -width $m6_strap_width -pitch $supply_pitch -number_of_straps 1 \
        -offset [expr {$vdd_last - $edge_gap}] -nets VSS
} else {
    # Listed edge stripes: edge, inset of the centre from that core edge, and
    # rail. pdngen refuses a lone stripe whose offset and width together pass
    # the core top, so such a north stripe is made the second of two, the
    # first lying on its rail's last pattern stripe.
    foreach {edge inset net} $m6_edge_stripes {
        set offset [expr {$edge eq "south" ? $inset : $core_dy - $inset}]
        if {$offset + $m6_strap_width <= $core_dy} {
            add_pdn_stripe -grid core -layer M6 -width $m6_strap_width -pitch $supply_pitch -number_of_straps 1 \
                -offset $offset -nets $net
            continue
        }
        set start [expr {$m6_offset + ($net eq "VDD" ? 0.0 : $m6_strap_pitch / 2.0)}]
        set last  [expr {$start + $m6_strap_pitch * floor(($core_dy - $start) / $m6_strap_pitch)}]
        add_pdn_stripe -grid core -layer M6 -width $m6_strap_width -pitch [expr {$offset - $last}] \
            -number_of_straps 2 -offset $last -nets $net
    }
}

# Stream band: the delay-line slices draw 8 mA each from 6 x 17 um. M6 at a
# fifth of the core pitch spreads that current over several M7 pairs and
# puts it on M7 close to the south strap ends.
set band_count [expr {int(floor($m6_band_height / $m6_band_pitch))}]
add_pdn_stripe -grid core -layer M6 -width $m6_band_width -pitch $m6_band_pitch -offset $m6_offset \
    -spacing [expr {$m6_band_pitch / 2.0 - $m6_band_width}] -number_of_straps $band_count -starts_with POWER

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Default via arrays between M6 and M7 put their cuts 34 nm apart, and the
# V6 spacing rule wants 45 nm, so the cuts go on a 0.08 um pitch both ways.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch

# ============================================================================
# Macro grid
# ============================================================================

# The drop analysis draws a macro's current from its M4 stripes at the
# macro's centre column. Over the delay-line slices VSS runs on M5 exactly
# there, with VDD 0.675 um to each side, so that neither rail rides M4 to
# its strap.
set slice_centre [expr {[dbu_um [[[ord::get_db] findMaster fakeregfile_32x46] getWidth]] / 2.0}]
define_pdn_grid -name delay_line -macro -cells fakeregfile_32x46 -voltage_domains CORE
add_pdn_stripe -grid delay_line -layer M5 -width $m5_strap_width -pitch $m5_slice_pitch \
    -offset [expr {$slice_centre - $m5_slice_pitch}] -spacing [expr {$m5_slice_pitch / 2.0 - $m5_strap_width}] \
    -number_of_straps 3 -starts_with GROUND
add_pdn_connect -grid delay_line -layers {M4 M5}
add_pdn_connect -grid delay_line -layers {M5 M6}

# Denser M5 over every other macro, joined to its M4 supply stripes below and
# to the core grid's M6 above.
define_pdn_grid -name macros -macro -default -voltage_domains CORE
add_pdn_stripe -grid macros -layer M5 -width $m5_strap_width -pitch $m5_macro_pitch -offset 0.300 \
    -spacing [expr {$m5_macro_pitch / 2.0 - $m5_strap_width}] -starts_with POWER
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen -dont_add_pins

# ============================================================================
# Supply pins at the M7 strap ends
# ============================================================================

# The top-level grid meets the straps only at their north and south ends, so
# the pins are those ends alone, not the whole strap.
set die_top   [[$block getDieArea] yMax]
set pin_depth [um $m7_strap_width]
foreach name {VDD VSS} kind {POWER GROUND} {
    set net   [$block findNet $name]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        set bterm [odb::dbBTerm_create $net $name]
    }
    $bterm setSigType $kind
    $bterm setIoType INOUT
    $bterm setSpecial
    set layer [[ord::get_db_tech] findLayer M7]
    set ends 0
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [$box getTechLayer] ne $layer || [$box yMin] > 0 || [$box yMax] < $die_top} {
                continue
            }
            foreach {y1 y2} [list 0 $pin_depth [expr {$die_top - $pin_depth}] $die_top] {
                set pin [odb::dbBPin_create $bterm]
                odb::dbBox_create $pin $layer [$box xMin] $y1 [$box xMax] $y2
                $pin setPlacementStatus FIRM
                incr ends
            }
        }
    }
    puts "pdn: $name has $ends strap-end pins"
}

# ============================================================================
# Checks
# ============================================================================

check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

write_db  $build_dir/pdn/$design_top.odb
write_def $build_dir/pdn/$design_top.def
