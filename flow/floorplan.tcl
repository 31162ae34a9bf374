# ----------------------------------------------------------------------------
# floorplan.tcl  outline, macros, pins and taps
# ----------------------------------------------------------------------------

source flow/settings.tcl

read_views SS
read_verilog $build_dir/synth/$design_top.v
link_design $design_top
read_sdc $func_sdc
source $kit_rc

set block [ord::get_db_block]
set db    [ord::get_db]

# ============================================================================
# Outline from the synthesized area
# ============================================================================

proc master_area {master} {
    return [expr {[dbu_um [$master getWidth]] * [dbu_um [$master getHeight]]}]
}

# Each flop that the scan swap will replace counts at its SDFH area, so the
# outline holds the scan netlist at the target utilization.
set cell_area  0.0
set macro_area 0.0
set scan_extra 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [master_area $master]}]
        continue
    }
    set cell_area [expr {$cell_area + [master_area $master]}]
    if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive flavour] && ![scan_excluded $inst]} {
        set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
        set scan_extra [expr {$scan_extra + [master_area $twin] - [master_area $master]}]
    }
}

set core_area [expr {($cell_area + $scan_extra + $macro_area) / $core_utilization}]

# Solve (r h - 2m)(h - 2m) = area for the die height h at ratio r.
set margin [expr {2.0 * $core_margin}]
set quad_b [expr {-($aspect_ratio + 1.0) * $margin}]
set quad_c [expr {$margin * $margin - $core_area}]
set die_height [expr {(-$quad_b + sqrt($quad_b * $quad_b - 4.0 * $aspect_ratio * $quad_c)) / (2.0 * $aspect_ratio)}]
set die_width  [expr {$aspect_ratio * $die_height}]

if {[llength $frozen_die_size]} {
    lassign $frozen_die_size die_width die_height
}

# Rows and sites fit the core exactly
set core_height [expr {round(($die_height - $margin) / $row_height) * $row_height}]
set core_width  [expr {round(($die_width - $margin) / $macro_grid_x) * $macro_grid_x}]
set die_height  [expr {$core_height + $margin}]
set die_width   [expr {$core_width + $margin}]

puts [format "floorplan: cells %.1f um2, scan %.1f um2, macros %.1f um2" $cell_area $scan_extra $macro_area]
puts [format "floorplan: die %.3f x %.3f um, core %.3f x %.3f um, ratio %.3f" \
    $die_width $die_height $core_width $core_height [expr {$die_width / $die_height}]]

initialize_floorplan \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]] \
    -site      $site_name
source $kit_tracks
set_routing_layers -signal $min_routing_layer-$max_routing_layer

set core_box    [$block getCoreArea]
set core_left   [dbu_um [$core_box xMin]]
set core_right  [dbu_um [$core_box xMax]]
set core_bottom [dbu_um [$core_box yMin]]
set core_top    [dbu_um [$core_box yMax]]
set die_centre  [expr {$die_width / 2.0}]

# ============================================================================
# Macros by query
# ============================================================================

proc find_macros {master pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master && [regexp $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    return $found
}

# Bank or slice number after the generate name, whatever the separators and
# escapes of the flattened netlist
proc index_map {master word count} {
    set map {}
    foreach inst [find_macros $master $word] {
        if {![regexp "${word}\\W*(\\d+)" [$inst getName] -> index]} {
            error "floorplan: no index in [$inst getName]"
        }
        dict set map $index $inst
    }
    if {[dict size $map] != $count} {
        error "floorplan: found [dict size $map] of $count $master macros named $word"
    }
    return $map
}

set key_banks    [index_map fakeram_256x128    g_key_bank    4]
set policy_banks [index_map fakeram_256x64     g_policy_bank 4]
set state_banks  [index_map fakeregfile_128x64 g_state_bank  8]
set delay_slices [index_map fakeregfile_32x46  g_dl          7]
set displacement [find_macros fakeram_256x64 u_disp_ram]
if {[llength $displacement] != 1} {
    error "floorplan: found [llength $displacement] displacement macros"
}

proc macro_width {inst} {
    return [dbu_um [[$inst getMaster] getWidth]]
}

proc macro_height {inst} {
    return [dbu_um [[$inst getMaster] getHeight]]
}

# Centre of the macro's first M4 pin from its west edge, as turned
proc pin_offset {inst orient} {
    set master [$inst getMaster]
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ne "SIGNAL"} {
            continue
        }
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                if {[[$box getTechLayer] getName] ne "M4"} {
                    continue
                }
                set centre [dbu_um [expr {([$box xMin] + [$box xMax]) / 2.0}]]
                if {$orient eq "MY"} {
                    set centre [expr {[dbu_um [$master getWidth]] - $centre}]
                }
                return $centre
            }
        }
    }
    error "floorplan: [$master getName] has no M4 signal pin"
}

# Snapped to the grid from the core's west edge and kept inside the core.
# The register files' pins are 24 nm squares at the edge, 24 nm from their
# M4 supply stripes. A pin with an M3 or M5 track across its middle is
# reached by a via whose M4 end reaches the stripes, so the origin moves by
# less than half an M5 pitch until an M5 track runs 8 nm inside the pin
# centre and no M3 track crosses the pin, as on the west side, which routes
# clean.
proc place_at {inst x y orient} {
    global macro_grid_x macro_grid_y core_left core_right
    set x [expr {$core_left + round(($x - $core_left) / $macro_grid_x) * $macro_grid_x}]
    if {$x + [macro_width $inst] > $core_right} {
        set x [expr {$x - $macro_grid_x}]
    }
    lassign [[[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer M5]] getGridPatternX 0] origin count step
    set origin [dbu_um $origin]
    set step   [dbu_um $step]
    set inward [expr {$orient eq "MY" ? -0.008 : 0.008}]
    set centre [expr {$x + [pin_offset $inst $orient] + $inward}]
    set x [expr {$x + $origin + round(($centre - $origin) / $step) * $step - $centre}]
    if {$x < $core_left} {
        set x [expr {$x + $step}]
    } elseif {$x + [macro_width $inst] > $core_right} {
        set x [expr {$x - $step}]
    }
    set x [expr {round($x * 1000.0) / 1000.0}]
    set y [expr {floor($y / $macro_grid_y + 1e-6) * $macro_grid_y}]
    $inst setOrient $orient
    $inst setLocation [um $x] [um $y]
    $inst setPlacementStatus FIRM
}

# Macro row: columns from each side edge inwards, each stacked from the core
# top. The west macros face east (MY) with the pin channel on their east
# side, the east macros face west (R0) with the channel on their west side.
proc column_macros {column} {
    global key_banks policy_banks state_banks
    set insts {}
    foreach name [split $column /] {
        if {![regexp {^([KPS])(\d+)$} $name -> kind index]} {
            error "floorplan: no macro $name in the macro row"
        }
        set banks [dict get {K key_banks P policy_banks S state_banks} $kind]
        lappend insts [dict get [set $banks] $index]
    }
    return $insts
}

proc column_width {insts} {
    set width 0.0
    foreach inst $insts {
        set width [expr {max($width, [macro_width $inst])}]
    }
    return $width
}

set x $core_left
foreach column $west_columns {
    set insts [column_macros $column]
    set y $core_top
    foreach inst $insts {
        set y [expr {$y - [macro_height $inst]}]
        place_at $inst $x $y MY
        set y [expr {$y - $state_gap}]
    }
    set x [expr {$x + [column_width $insts] + $pin_channel}]
}
set west_end $x

set x $core_right
foreach column $east_columns {
    set insts [column_macros $column]
    set width [column_width $insts]
    set y $core_top
    foreach inst $insts {
        set y [expr {$y - [macro_height $inst]}]
        place_at $inst [expr {$x - $width}] $y R0
        set y [expr {$y - $state_gap}]
    }
    set x [expr {$x - $width - $pin_channel}]
}
set east_end $x

# Displacement at the centre, facing west, or next to the west macro row,
# facing east
set inst [lindex $displacement 0]
if {$displacement_side eq "west"} {
    place_at $inst $west_end [expr {$core_top - [macro_height $inst]}] MY
    set west_end [expr {$west_end + [macro_width $inst] + $pin_channel}]
    if {$west_end > $east_end} {
        error "floorplan: the macro row does not fit the core width"
    }
} else {
    place_at $inst [expr {$die_centre - [macro_width $inst] / 2.0}] [expr {$core_top - [macro_height $inst]}] R0
    if {$die_centre - [macro_width $inst] / 2.0 - $pin_channel < $west_end || $die_centre + [macro_width $inst] / 2.0 > $east_end} {
        error "floorplan: the macro row does not fit the core width"
    }
}

# ============================================================================
# Pins
# ============================================================================

proc bus {name low high} {
    set bits {}
    for {set bit $low} {$bit <= $high} {incr bit} {
        lappend bits "$name\[$bit\]"
    }
    return $bits
}

# South edge: lanes 0 to 31 from the west, each with its ingress and egress
# byte side by side, and the stream control group between lanes 15 and 16.
set control_group [concat s_axis_tvalid s_axis_tready s_axis_tlast [bus s_axis_tuser 0 10] \
                          m_axis_tvalid m_axis_tready m_axis_tlast [bus m_axis_tuser 0 31]]
set south_pins {}
set lane_pins  {}
for {set lane 0} {$lane < 32} {incr lane} {
    if {$lane == 16} {
        lappend south_pins {*}$control_group
    }
    set pins [concat [bus s_axis_tdata [expr {8 * $lane}] [expr {8 * $lane + 7}]] "s_axis_tkeep\[$lane\]" \
                     [bus m_axis_tdata [expr {8 * $lane}] [expr {8 * $lane + 7}]] "m_axis_tkeep\[$lane\]"]
    dict set lane_pins $lane $pins
    lappend south_pins {*}$pins
}

# North edge: APB inputs, the clocks and resets in the middle, APB outputs,
# then the test pins, as one group at the centre.
set north_pins [concat [bus scan_in 0 15] scan_en test_mode \
                       apb_psel apb_penable apb_pwrite [bus apb_paddr 0 15] [bus apb_pwdata 0 31] \
                       presetn pclk clk rst_n \
                       apb_pready apb_pslverr [bus apb_prdata 0 31] [bus scan_out 0 15]]

set track_pitch  0.048
set track_offset 0.012

proc on_track {x} {
    global track_pitch track_offset
    return [expr {$track_offset + round(($x - $track_offset) / $track_pitch) * $track_pitch}]
}

proc place_row {pins centre pitch y} {
    global pin_layer pin_depth
    set start [expr {$centre - $pitch * ([llength $pins] - 1) / 2.0}]
    set index 0
    foreach pin $pins {
        set x [on_track [expr {$start + $index * $pitch}]]
        place_pin -pin_name $pin -layer $pin_layer -location [list $x $y] -pin_size [list 0.024 $pin_depth] -force_to_die_boundary
        incr index
    }
}

set south_span  [expr {$core_width - 2.0 * $pin_channel}]
set south_pitch [expr {floor($south_span / ([llength $south_pins] - 1) / $track_pitch) * $track_pitch}]
if {$south_pitch > $pin_pitch} {
    set south_pitch $pin_pitch
}
if {$south_pitch < 2 * $track_pitch} {
    error "floorplan: south edge too short for [llength $south_pins] pins"
}
place_row $south_pins $die_centre $south_pitch [expr {$pin_depth / 2.0}]
place_row $north_pins $die_centre $north_pin_pitch [expr {$die_height - $pin_depth / 2.0}]

set all_ports [llength [$block getBTerms]]
if {$all_ports != [llength $south_pins] + [llength $north_pins]} {
    error "floorplan: $all_ports ports, [llength $south_pins] south and [llength $north_pins] north planned"
}

# ============================================================================
# Delay line over its lanes
# ============================================================================

proc pin_x {name} {
    set box [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBBox]
    return [dbu_um [expr {([$box xMin] + [$box xMax]) / 2}]]
}

proc lanes_centre {lanes extra} {
    global lane_pins
    set pins $extra
    foreach lane $lanes {
        lappend pins {*}[dict get $lane_pins $lane]
    }
    set sum 0.0
    foreach pin $pins {
        set sum [expr {$sum + [pin_x $pin]}]
    }
    return [expr {$sum / [llength $pins]}]
}

# DL0 to DL2 hold lanes 0 to 14, DL3 lanes 15 to 17 with tlast and tuser,
# DL4 to DL6 lanes 18 to 31. The west three face east, the others west.
set slice_lanes {
    0 {0 1 2 3 4}
    1 {5 6 7 8 9}
    2 {10 11 12 13 14}
    3 {15 16 17}
    4 {18 19 20 21 22}
    5 {23 24 25 26 27}
    6 {28 29 30 31}
}
dict for {slice lanes} $slice_lanes {
    set inst [dict get $delay_slices $slice]
    set extra {}
    if {$slice == 3} {
        set extra $control_group
    }
    set orient [expr {$slice < 3 ? "MY" : "R0"}]
    set centre [lanes_centre $lanes $extra]

    # Each slice runs in every cycle of traffic, so it is centred under the
    # nearest M7 supply pair: its current then climbs to M7 without running
    # sideways along M6.
    set pair_centre [expr {($vdd_offset + $vss_offset) / 2.0}]
    set centre [expr {$supply_pitch * round(($centre - $pair_centre) / $supply_pitch) + $pair_centre}]
    place_at $inst [expr {$centre - [macro_width $inst] / 2.0}] [expr {$core_bottom + $delay_line_y}] $orient
}

# ============================================================================
# Keep-outs and taps
# ============================================================================

tapcell \
    -distance       25 \
    -tapcell_master $tap_master \
    -endcap_master  $tap_master \
    -halo_width_x   $macro_halo \
    -halo_width_y   $macro_halo

# The halo is also a hard blockage, since the placer does not see the cut
# rows. Pin channels stay free of logic for the hold buffers of the pins.
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    odb::dbBlockage_create $block [expr {[$box xMin] - [um $macro_halo]}] [expr {[$box yMin] - [um $macro_halo]}] \
        [expr {[$box xMax] + [um $macro_halo]}] [expr {[$box yMax] + [um $macro_halo]}]
    if {[$inst getOrient] eq "MY"} {
        set x1 [$box xMax]
        set x2 [expr {[$box xMax] + [um $pin_channel]}]
    } else {
        set x1 [expr {[$box xMin] - [um $pin_channel]}]
        set x2 [$box xMin]
    }
    set blockage [odb::dbBlockage_create $block $x1 [$box yMin] $x2 [$box yMax]]
    $blockage setSoft
}

# A variant may keep the rows under the state columns free of logic, down to
# the foot of the lowest macro of the row, so that the bank buses of the outer
# macros have the corridor's M2 and M4 to themselves. The blockage is soft,
# since the taps stand there already, and global placement keeps out of it.
if {$corridor_masters ne ""} {
    set foot [[$block getCoreArea] yMax]
    foreach column [concat $west_columns $east_columns] {
        foreach inst [column_macros $column] {
            set foot [expr {min($foot, [[$inst getBBox] yMin] - [um $macro_halo])}]
        }
    }
    foreach column [concat $west_columns $east_columns] {
        set inst [lindex [column_macros $column] end]
        if {[[$inst getMaster] getName] ni $corridor_masters} {
            continue
        }
        set box [$inst getBBox]
        if {[$inst getOrient] eq "MY"} {
            set x1 [expr {[$box xMin] - [um $macro_halo]}]
            set x2 [expr {[$box xMax] + [um $pin_channel]}]
        } else {
            set x1 [expr {[$box xMin] - [um $pin_channel]}]
            set x2 [expr {[$box xMax] + [um $macro_halo]}]
        }
        set blockage [odb::dbBlockage_create $block $x1 $foot $x2 [expr {[$box yMin] - [um $macro_halo]}]]
        $blockage setSoft
    }
}

# ============================================================================
# Hand-off
# ============================================================================

set order_file [open $build_dir/floorplan/pin_order.txt w]
puts $order_file [format "%-24s %-6s %10s" pin edge position_um]
foreach edge {south north} pins [list $south_pins $north_pins] {
    foreach pin $pins {
        puts $order_file [format "%-24s %-6s %10.3f" $pin $edge [pin_x $pin]]
    }
}
close $order_file

puts [format "floorplan: %d south pins at %.3f um, %d north pins" [llength $south_pins] $south_pitch [llength $north_pins]]

write_db  $build_dir/floorplan/$design_top.odb
write_def $build_dir/floorplan/$design_top.def
