# ----------------------------------------------------------------------------
# spares.tcl  spare cell groups on a grid over the rows
# ----------------------------------------------------------------------------

source flow/settings.tcl
source flow/checks.tcl

read_views SS
read_db $build_dir/scan_stitch/$design_top.odb
read_constraints $func_sdc

set block [ord::get_db_block]
set db    [ord::get_db]
set spare_dir $build_dir/spares
file mkdir $spare_dir

proc fail {message} {
    puts "spares: $message"
    error "spares: $message"
}

# ============================================================================
# Group masters and width
# ============================================================================

set masters {}
set group_width 0
foreach {label master_name} $spare_group {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
        fail "no master $master_name"
    }
    lappend masters $label $master
    set group_width [expr {$group_width + [$master getWidth]}]
}
set tie_master [$db findMaster $spare_tie]
if {$tie_master eq "NULL"} {
    fail "no master $spare_tie"
}
set group_width [expr {$group_width + [$tie_master getWidth]}]

# ============================================================================
# Rows and keep-outs
# ============================================================================

set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [$box yMin] [$box xMin] [$box xMax] [$row getOrient] [$row getSite]]
}
set rows [lsort -integer -index 0 $rows]
set site_width [[lindex [lindex $rows 0] 4] getWidth]
set row_height [[lindex [lindex $rows 0] 4] getHeight]

# The halos and pin channels are the floorplan's blockages; a group must also
# clear the macros themselves.
set keepouts {}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
        set box [$inst getBBox]
        lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

# Keep-outs within reach of a grid point, since the taps alone number
# thousands
proc nearby_keepouts {x y} {
    global keepouts group_width row_height spare_search_um
    set reach [expr {[um $spare_search_um] + $group_width + $row_height}]
    set nearby {}
    foreach box $keepouts {
        lassign $box left bottom right top
        if {$right > $x - $reach && $left < $x + $reach && $top > $y - $reach && $bottom < $y + $reach} {
            lappend nearby $box
        }
    }
    return $nearby
}

# A group sits whole on one row and clear of every keep-out
proc group_fits {x row} {
    global nearby group_width row_height
    lassign $row y row_left row_right
    if {$x < $row_left || $x + $group_width > $row_right} {
        return 0
    }
    foreach box $nearby {
        lassign $box left bottom right top
        if {$x < $right && $x + $group_width > $left && $y < $top && $y + $row_height > $bottom} {
            return 0
        }
    }
    return 1
}

# Nearest place to a grid point, by Manhattan distance, in steps of a site
# and of a row
proc nearest_place {x y} {
    global rows site_width spare_search_um
    set best {}
    set best_distance -1
    set reach [um $spare_search_um]
    set ordered [lsort -integer -index 0 [lmap row $rows {list [expr {abs([lindex $row 0] - $y)}] $row}]]
    foreach entry $ordered {
        set row [lindex $entry 1]
        lassign $row row_y row_left
        set dy [expr {abs($row_y - $y)}]
        if {$dy > $reach || ($best_distance >= 0 && $dy >= $best_distance)} {
            continue
        }
        set centre [expr {$row_left + (($x - $row_left) / $site_width) * $site_width}]
        for {set step 0} {$step * $site_width <= $reach} {incr step} {
            set distance [expr {$dy + $step * $site_width}]
            if {$best_distance >= 0 && $distance >= $best_distance} {
                break
            }
            foreach candidate [list [expr {$centre - $step * $site_width}] [expr {$centre + $step * $site_width}]] {
                if {[group_fits $candidate $row]} {
                    set best [list $candidate $row]
                    set best_distance $distance
                    break
                }
            }
        }
    }
    return [list $best $best_distance]
}

# ============================================================================
# Grid
# ============================================================================

set core [$block getCoreArea]
set pitch_x [um $spare_pitch_x]
set pitch_y [um $spare_pitch_y]
set origin_x [expr {([$core xMin] + [$core xMax] - ($spare_columns - 1) * $pitch_x - $group_width) / 2}]
set origin_y [expr {([$core yMin] + [$core yMax] - ($spare_rows - 1) * $pitch_y - $row_height) / 2}]

set report [open $spare_dir/spares.txt w]
puts $report "# group x_um y_um moved_um cells"
set cell_count 0
set largest_move 0
set centres {}

set points {}
for {set row_index 0} {$row_index < $spare_rows} {incr row_index} {
    for {set column 0} {$column < $spare_columns} {incr column} {
        lappend points [list $column $row_index [expr {$origin_x + $column * $pitch_x}] \
            [expr {$origin_y + $row_index * $pitch_y}]]
    }
}

# A variant may add a group at the middle of each grid cell of the centre,
# between the columns of spare_centre_between that face it and above the
# macros of spare_centre_above, where the tightest paths lie. They are
# numbered from column 30.
if {[info exists spare_centre_between]} {
    set centre_west 0
    set centre_east [[$block getDieArea] xMax]
    set centre_bottom 0
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        set name [[$inst getMaster] getName]
        if {$name eq $spare_centre_between && [$inst getOrient] eq "MY"} {
            set centre_west [expr {max($centre_west, [$box xMax] + [um $pin_channel])}]
        } elseif {$name eq $spare_centre_between} {
            set centre_east [expr {min($centre_east, [$box xMin] - [um $pin_channel])}]
        } elseif {$name eq $spare_centre_above} {
            set centre_bottom [expr {max($centre_bottom, [$box yMax] + [um $macro_halo])}]
        }
    }
    for {set row_index 0} {$row_index < $spare_rows - 1} {incr row_index} {
        for {set column 0} {$column < $spare_columns - 1} {incr column} {
            set x [expr {$origin_x + ($column + 0.5) * $pitch_x}]
            set y [expr {$origin_y + ($row_index + 0.5) * $pitch_y}]
            if {$x >= $centre_west && $x + $group_width <= $centre_east && $y >= $centre_bottom} {
                lappend points [list [expr {30 + $column}] $row_index [expr {round($x)}] [expr {round($y)}]]
            }
        }
    }
}

foreach point $points {
    lassign $point column row_index x y
    # A point deep inside the macro rows has no logic round it to serve
    set nearby [nearby_keepouts $x $y]
    lassign [nearest_place $x $y] place distance
    if {$place eq ""} {
        puts "spares: no row within $spare_search_um um of grid point $column,$row_index"
        continue
    }
    lassign $place left row
    lassign $row bottom row_left row_right orient
    set group [format "spare_%02d_%d" $column $row_index]

    # Tie cell first, then the group's cells side by side
    set tie_net [odb::dbNet_create $block ${group}_zero]
    set tie [odb::dbInst_create $block $tie_master ${group}_tie]
    $tie setOrient $orient
    $tie setLocation $left $bottom
    $tie setPlacementStatus FIRM
    [$tie findITerm L] connect $tie_net
    set cursor [expr {$left + [$tie_master getWidth]}]
    set names [list [$tie getName]]

    foreach {label master} $masters {
        set inst [odb::dbInst_create $block $master ${group}_$label]
        $inst setOrient $orient
        $inst setLocation $cursor $bottom
        $inst setPlacementStatus FIRM
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                $iterm connect $tie_net
            }
        }
        set cursor [expr {$cursor + [$master getWidth]}]
        lappend names [$inst getName]
    }

    # Every spare is fixed in place, so that legalization keeps the group
    # whole. The flop is not dont_touch, since that stops the tree builder.
    foreach name $names {
        if {![string match *_dff* $name]} {
            [$block findInst $name] setDoNotTouch 1
        }
    }
    $tie_net setDoNotTouch 1

    lappend centres [list [expr {$left + $group_width / 2}] [expr {$bottom + $row_height / 2}]]
    lappend keepouts [list $left $bottom [expr {$left + $group_width}] [expr {$bottom + $row_height}]]
    set cell_count [expr {$cell_count + [llength $names]}]
    set moved [expr {double($distance) / [$block getDbUnitsPerMicron]}]
    set largest_move [expr {max($largest_move, $moved)}]
    puts $report [format "%s %.3f %.3f %.2f %d" $group [dbu_um $left] [dbu_um $bottom] $moved [llength $names]]
}

# ============================================================================
# Channel groups
# ============================================================================

# A variant may put smaller groups in the pin channels of the macro row, where
# the grid's groups cannot go. Each sits against the channel's far side from
# the pins, clear of both halos, at the middle of its share of the height.
if {[info exists spare_channel_group]} {
    set channel_masters {}
    set channel_width [$tie_master getWidth]
    foreach {label master_name} $spare_channel_group {
        set master [$db findMaster $master_name]
        if {$master eq "NULL"} {
            fail "no master $master_name"
        }
        lappend channel_masters $label $master
        set channel_width [expr {$channel_width + [$master getWidth]}]
    }

    # Hard keep-outs alone: the macros, their halos, and fixed cells, which
    # include the taps and the groups placed so far
    set hard {}
    foreach blockage [$block getBlockages] {
        if {![$blockage isSoft]} {
            set box [$blockage getBBox]
            lappend hard [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
            set box [$inst getBBox]
            lappend hard [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }

    proc channel_fits {x y width} {
        global hard row_height
        foreach box $hard {
            lassign $box left bottom right top
            if {$x < $right && $x + $width > $left && $y < $top && $y + $row_height > $bottom} {
                return 0
            }
        }
        return 1
    }

    set channel_index 20
    foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
        if {[[$inst getMaster] getName] ni $spare_channel_masters} {
            continue
        }
        set box [$inst getBBox]
        set channel [um $pin_channel]
        if {[$inst getOrient] eq "MY"} {
            set far [expr {[$box xMax] + $channel}]
            set step [expr {-$site_width}]
            set limit [$box xMax]
        } else {
            set far [expr {[$box xMin] - $channel}]
            set step $site_width
            set limit [$box xMin]
        }
        set height [expr {[$box yMax] - [$box yMin]}]
        set shares [expr {max(1, int(round(double($height) / [um $spare_channel_pitch])))}]
        for {set share 0} {$share < $shares} {incr share} {
            set target [expr {round([$box yMin] + ($share + 0.5) * $height / $shares)}]
            set place {}
            foreach entry [lsort -integer -index 0 [lmap row $rows {list [expr {abs([lindex $row 0] - $target)}] $row}]] {
                lassign [lindex $entry 1] row_y row_left row_right orient
                if {$row_y < [$box yMin] || $row_y + $row_height > [$box yMax]} {
                    continue
                }
                # From the far side towards the pins, on the site grid
                set x [expr {$step < 0 ? $far - $channel_width : $far}]
                set x [expr {$row_left + (($x - $row_left) / $site_width) * $site_width}]
                while {($step < 0 && $x >= $limit) || ($step > 0 && $x + $channel_width <= $limit)} {
                    if {$x >= $row_left && $x + $channel_width <= $row_right && [channel_fits $x $row_y $channel_width]} {
                        set place [list $x $row_y $orient]
                        break
                    }
                    set x [expr {$x + $step}]
                }
                if {$place ne ""} {
                    break
                }
            }
            if {$place eq ""} {
                fail "no place for a channel group beside [$inst getName]"
            }
            lassign $place left bottom orient
            set group [format "spare_%02d_%d" $channel_index $share]
            if {[$block findInst ${group}_tie] ne "NULL"} {
                fail "channel group $group has the name of a centre group"
            }

            set tie_net [odb::dbNet_create $block ${group}_zero]
            set tie [odb::dbInst_create $block $tie_master ${group}_tie]
            $tie setOrient $orient
            $tie setLocation $left $bottom
            $tie setPlacementStatus FIRM
            [$tie findITerm L] connect $tie_net
            set cursor [expr {$left + [$tie_master getWidth]}]
            set names [list [$tie getName]]
            foreach {label master} $channel_masters {
                set cell [odb::dbInst_create $block $master ${group}_$label]
                $cell setOrient $orient
                $cell setLocation $cursor $bottom
                $cell setPlacementStatus FIRM
                foreach iterm [$cell getITerms] {
                    if {[$iterm isInputSignal]} {
                        $iterm connect $tie_net
                    }
                }
                set cursor [expr {$cursor + [$master getWidth]}]
                lappend names [$cell getName]
            }
            foreach name $names {
                [$block findInst $name] setDoNotTouch 1
            }
            $tie_net setDoNotTouch 1

            lappend centres [list [expr {$left + $channel_width / 2}] [expr {$bottom + $row_height / 2}]]
            set box_new [list $left $bottom [expr {$left + $channel_width}] [expr {$bottom + $row_height}]]
            lappend keepouts $box_new
            lappend hard $box_new
            set cell_count [expr {$cell_count + [llength $names]}]
            puts $report [format "%s %.3f %.3f %.2f %d" $group [dbu_um $left] [dbu_um $bottom] \
                [dbu_um [expr {abs($bottom + $row_height / 2 - $target)}]] [llength $names]]
        }
        incr channel_index
    }
}
close $report

# ============================================================================
# Reach and count
# ============================================================================

# Manhattan distance from each logic cell to the nearest group, taps and
# end caps aside. Without channel groups the cells beside a macro, within
# its halo and pin channel (hold buffers and the banks' clock gates), are
# counted apart, since no grid group fits between the north macros.
set beside [um [expr {$macro_halo + $pin_channel}]]
set channels {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend channels [list [expr {[$box xMin] - $beside}] [expr {[$box yMin] - [um $macro_halo]}] \
            [expr {[$box xMax] + $beside}] [expr {[$box yMax] + [um $macro_halo]}]]
    }
}

proc in_channel {x y} {
    global channels
    foreach box $channels {
        lassign $box left bottom right top
        if {$x >= $left && $x <= $right && $y >= $bottom && $y <= $top} {
            return 1
        }
    }
    return 0
}

set farthest 0
set farthest_cell ""
set farthest_channel 0
set farthest_channel_cell ""
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [string match spare_* [$inst getName]] \
            || [$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
        continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set nearest -1
    foreach centre $centres {
        lassign $centre group_x group_y
        set distance [expr {abs($group_x - $x) + abs($group_y - $y)}]
        if {$nearest < 0 || $distance < $nearest} {
            set nearest $distance
        }
    }
    if {[in_channel $x $y] && ![info exists spare_channel_group]} {
        if {$nearest > $farthest_channel} {
            set farthest_channel $nearest
            set farthest_channel_cell [$inst getName]
        }
    } elseif {$nearest > $farthest} {
        set farthest $nearest
        set farthest_cell [$inst getName]
    }
}
set farthest_um [dbu_um $farthest]
if {![info exists spare_channel_group]} {
    puts [format "spares: farthest cell in a pin channel %.2f um from a group (%s)" \
        [dbu_um $farthest_channel] $farthest_channel_cell]
}

puts [format "spares: %d groups, %d cells, largest move %.2f um, farthest cell %.2f um from a group (%s)" \
    [llength $centres] $cell_count $largest_move $farthest_um $farthest_cell]
if {$cell_count > $spare_cells_max} {
    fail "$cell_count spare cells, above $spare_cells_max"
}
if {$farthest_um > $spare_reach_max} {
    fail [format "%s lies %.2f um from the nearest group, above %.1f um" $farthest_cell $farthest_um $spare_reach_max]
}

global_connect

write_db  $spare_dir/$design_top.odb
write_def $spare_dir/$design_top.def
