# ----------------------------------------------------------------------------
# area_survey.tcl  area, routing and bus tables of a routed block
# ----------------------------------------------------------------------------

source flow/settings.tcl
source flow/checks.tcl

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    if {$default eq ""} {
        error "area_survey: $name is not set"
    }
    return $default
}

set survey_db   [setting SURVEY_DB ""]
set survey_sdc  [setting SURVEY_SDC ""]
set survey_spef [setting SURVEY_SPEF ""]
set survey_out  [setting SURVEY_OUT ""]
set corner      [setting SURVEY_CORNER SS]
set columns     [setting SURVEY_COLUMNS 12]
set rows        [setting SURVEY_ROWS 5]
set fine        [setting SURVEY_FINE 10]
set cone_limit  [setting SURVEY_CONE_LIMIT 20000]

foreach input [list $survey_db $survey_sdc $survey_spef] {
    if {![file readable $input]} {
        error "area_survey: cannot read $input"
    }
}
file mkdir $survey_out

read_views $corner
read_db $survey_db

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]

proc um_of {value} {
    return [expr {double($value) / $::dbu}]
}

proc open_table {name header} {
    set file [open [file join $::survey_out $name] w]
    puts $file $header
    return $file
}

# ============================================================================
# Outline and grid
# ============================================================================

set core      [$block getCoreArea]
set core_x0   [$core xMin]
set core_y0   [$core yMin]
set core_x1   [$core xMax]
set core_y1   [$core yMax]
set die       [$block getDieArea]

# The fine grid holds the routing sums, so that regions of any shape can be
# summed from it afterwards. Each bin of the map is fine x fine grid cells.
set grid_columns [expr {$columns * $fine}]
set grid_rows    [expr {$rows * $fine}]
set cell_width   [expr {double($core_x1 - $core_x0) / $grid_columns}]
set cell_height  [expr {double($core_y1 - $core_y0) / $grid_rows}]

set table [open_table outline.csv "item,x0_um,y0_um,x1_um,y1_um,value"]
puts $table [format "die,%.3f,%.3f,%.3f,%.3f," [um_of [$die xMin]] [um_of [$die yMin]] [um_of [$die xMax]] [um_of [$die yMax]]]
puts $table [format "core,%.3f,%.3f,%.3f,%.3f," [um_of $core_x0] [um_of $core_y0] [um_of $core_x1] [um_of $core_y1]]
puts $table "grid,,,,,$columns $rows $fine"
puts $table "macro_halo,,,,,$macro_halo"
puts $table "pin_channel,,,,,$pin_channel"
close $table

proc grid_column {x} {
    set column [expr {int(floor(($x - $::core_x0) / $::cell_width))}]
    return [expr {min(max($column, 0), $::grid_columns - 1)}]
}

proc grid_row {y} {
    set row [expr {int(floor(($y - $::core_y0) / $::cell_height))}]
    return [expr {min(max($row, 0), $::grid_rows - 1)}]
}

# Adds length along a span to the grid cells it crosses, within the core:
# sums, layer, fixed coordinate, span start and end, direction, weight
proc add_span {key layer fixed low high direction {weight 1.0}} {
    upvar #0 $key sums
    if {$high <= $low} {
        return
    }
    if {$direction eq "H"} {
        if {$fixed < $::core_y0 || $fixed >= $::core_y1} {
            return
        }
        set low  [expr {max($low, $::core_x0)}]
        set high [expr {min($high, $::core_x1)}]
        if {$high <= $low} {
            return
        }
        set row [grid_row $fixed]
        set first [grid_column $low]
        set last  [grid_column [expr {$high - 1}]]
        for {set column $first} {$column <= $last} {incr column} {
            set edge0 [expr {$::core_x0 + $column * $::cell_width}]
            set edge1 [expr {$edge0 + $::cell_width}]
            set part [expr {min($high, $edge1) - max($low, $edge0)}]
            if {$part > 0} {
                dict incr sums "$layer,$column,$row" [expr {round($part * $weight)}]
            }
        }
    } else {
        if {$fixed < $::core_x0 || $fixed >= $::core_x1} {
            return
        }
        set low  [expr {max($low, $::core_y0)}]
        set high [expr {min($high, $::core_y1)}]
        if {$high <= $low} {
            return
        }
        set column [grid_column $fixed]
        set first [grid_row $low]
        set last  [grid_row [expr {$high - 1}]]
        for {set row $first} {$row <= $last} {incr row} {
            set edge0 [expr {$::core_y0 + $row * $::cell_height}]
            set edge1 [expr {$edge0 + $::cell_height}]
            set part [expr {min($high, $edge1) - max($low, $edge0)}]
            if {$part > 0} {
                dict incr sums "$layer,$column,$row" [expr {round($part * $weight)}]
            }
        }
    }
}

# ============================================================================
# Macros and keep-outs
# ============================================================================

proc macro_group {inst} {
    set name [$inst getName]
    switch -regexp -- $name {
        {g_key_bank}    { return key_bank }
        {g_policy_bank} { return policy_bank }
        {u_disp_ram}    { return displacement }
        {g_state_bank}  { return state_bank }
        {g_dl\W}        { return delay_slice }
    }
    error "area_survey: macro $name belongs to no group"
}

set macros {}
set table [open_table macros.csv "name,master,group,orient,x0_um,y0_um,x1_um,y1_um"]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    lappend macros $inst
    set box [$inst getBBox]
    puts $table [format "%s,%s,%s,%s,%.3f,%.3f,%.3f,%.3f" [string map {\\ ""} [$inst getName]] \
        [[$inst getMaster] getName] [macro_group $inst] [$inst getOrient] \
        [um_of [$box xMin]] [um_of [$box yMin]] [um_of [$box xMax]] [um_of [$box yMax]]]
}
close $table
if {[llength $macros] != 24} {
    error "area_survey: [llength $macros] macros found, 24 expected"
}

set table [open_table blockages.csv "kind,x0_um,y0_um,x1_um,y1_um"]
set blockage_count 0
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    set kind [expr {[$blockage isSoft] ? "soft" : "hard"}]
    puts $table [format "%s,%.3f,%.3f,%.3f,%.3f" $kind \
        [um_of [$box xMin]] [um_of [$box yMin]] [um_of [$box xMax]] [um_of [$box yMax]]]
    incr blockage_count
}
close $table
if {$blockage_count == 0} {
    error "area_survey: the database holds no placement blockages"
}

# ============================================================================
# Standard cells by kind
# ============================================================================

proc cell_kind {inst} {
    set master [[$inst getMaster] getName]
    set name   [$inst getName]
    if {[regexp {^(FILLER|DECAP)} $master]} { return filler }
    if {[regexp {^TAPCELL} $master]} { return tap }
    if {[regexp {^(DFF|SDF|DHL|DLL)} $master]} { return flop }
    if {[regexp {^ICG} $master] || [regexp {^(clkbuf|clkload|pclk_delay)} $name]} { return clock }
    if {[regexp {^hold\d} $name]} { return hold }
    if {[regexp {^(rebuffer|load_slew|split|wire)\d} $name]} { return repair }
    if {[regexp {^(input|output)\d} $name]} { return port_buffer }
    if {[regexp {^scan_en_tree} $name]} { return scan_enable }
    return logic
}

# Fillers are only counted, since they cover every free site
set table [open_table cells.csv "name,master,kind,x0_um,y0_um,x1_um,y1_um"]
set filler_area 0
set filler_count 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        continue
    }
    set kind [cell_kind $inst]
    set box [$inst getBBox]
    if {$kind eq "filler"} {
        incr filler_count
        set filler_area [expr {$filler_area + double([$box dx]) * [$box dy]}]
        continue
    }
    puts $table [format "%s,%s,%s,%.3f,%.3f,%.3f,%.3f" [string map {\\ "" , ";"} [$inst getName]] \
        [[$inst getMaster] getName] $kind \
        [um_of [$box xMin]] [um_of [$box yMin]] [um_of [$box xMax]] [um_of [$box yMax]]]
}
close $table
set table [open_table fillers.csv "count,area_um2"]
puts $table [format "%d,%.3f" $filler_count [expr {$filler_area / $dbu / $dbu}]]
close $table

# ============================================================================
# Routing supply and demand by layer
# ============================================================================

set routing_layers {}
foreach name {M2 M3 M4 M5 M6 M7} {
    set layer [$tech findLayer $name]
    if {$layer eq "NULL"} {
        error "area_survey: no layer $name"
    }
    lappend routing_layers $layer
}

# Track coordinates across the preferred direction, sorted
foreach layer $routing_layers {
    set name [$layer getName]
    set grid [$block findTrackGrid $layer]
    if {$grid eq "NULL"} {
        error "area_survey: no track grid on $name"
    }
    if {[$layer getDirection] eq "HORIZONTAL"} {
        set direction($name) H
        set tracks($name) [lsort -integer -unique [$grid getGridY]]
    } else {
        set direction($name) V
        set tracks($name) [lsort -integer -unique [$grid getGridX]]
    }
    if {[llength $tracks($name)] == 0} {
        error "area_survey: the track grid of $name is empty"
    }
}

proc tracks_within {name low high} {
    set list $::tracks($name)
    set first [lsearch -sorted -integer -bisect $list [expr {$low - 1}]]
    set last  [lsearch -sorted -integer -bisect $list $high]
    return [expr {$last - $first}]
}

# Supply: every track across each grid cell
set supply [dict create]
foreach layer $routing_layers {
    set name [$layer getName]
    if {$direction($name) eq "H"} {
        for {set row 0} {$row < $grid_rows} {incr row} {
            set low  [expr {int(ceil($core_y0 + $row * $cell_height))}]
            set high [expr {int(ceil($core_y0 + ($row + 1) * $cell_height)) - 1}]
            set count [tracks_within $name $low $high]
            add_span supply $name [expr {$low + 1}] $core_x0 $core_x1 H $count
        }
    } else {
        for {set column 0} {$column < $grid_columns} {incr column} {
            set low  [expr {int(ceil($core_x0 + $column * $cell_width))}]
            set high [expr {int(ceil($core_x0 + ($column + 1) * $cell_width)) - 1}]
            set count [tracks_within $name $low $high]
            add_span supply $name [expr {$low + 1}] $core_y0 $core_y1 V $count
        }
    }
}

# Track length covered by a box on a layer: the tracks inside its cross
# extent, each over its length along the layer
proc add_blocked {key name box_x0 box_y0 box_x1 box_y1} {
    if {$::direction($name) eq "H"} {
        set first [lsearch -sorted -integer -bisect $::tracks($name) [expr {$box_y0 - 1}]]
        set last  [lsearch -sorted -integer -bisect $::tracks($name) $box_y1]
        for {set index [expr {$first + 1}]} {$index <= $last} {incr index} {
            add_span $key $name [lindex $::tracks($name) $index] $box_x0 $box_x1 H
        }
    } else {
        set first [lsearch -sorted -integer -bisect $::tracks($name) [expr {$box_x0 - 1}]]
        set last  [lsearch -sorted -integer -bisect $::tracks($name) $box_x1]
        for {set index [expr {$first + 1}]} {$index <= $last} {incr index} {
            add_span $key $name [lindex $::tracks($name) $index] $box_y0 $box_y1 V
        }
    }
}

set routing_names {}
foreach layer $routing_layers {
    lappend routing_names [$layer getName]
}

# Power straps and rails
set straps [dict create]
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox isVia]} {
                continue
            }
            set name [[$sbox getTechLayer] getName]
            if {$name ni $routing_names} {
                continue
            }
            add_blocked straps $name [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]
        }
    }
}

# Macro obstructions, placed by the macro's orientation
set obstructed [dict create]
foreach inst $macros {
    set box    [$inst getBBox]
    set master [$inst getMaster]
    set width  [$master getWidth]
    set height [$master getHeight]
    set orient [$inst getOrient]
    foreach obs [$master getObstructions] {
        set layer [$obs getTechLayer]
        if {$layer eq "NULL" || [$layer getName] ni $routing_names} {
            continue
        }
        set x0 [$obs xMin]
        set x1 [$obs xMax]
        set y0 [$obs yMin]
        set y1 [$obs yMax]
        switch -- $orient {
            R0    { }
            MY    { lassign [list [expr {$width - $x1}] [expr {$width - $x0}]] x0 x1 }
            MX    { lassign [list [expr {$height - $y1}] [expr {$height - $y0}]] y0 y1 }
            R180  {
                lassign [list [expr {$width - $x1}] [expr {$width - $x0}]] x0 x1
                lassign [list [expr {$height - $y1}] [expr {$height - $y0}]] y0 y1
            }
            default { error "area_survey: macro orientation $orient is not handled" }
        }
        add_blocked obstructed [$layer getName] [expr {[$box xMin] + $x0}] [expr {[$box yMin] + $y0}] \
            [expr {[$box xMin] + $x1}] [expr {[$box yMin] + $y1}]
    }
}

# Demand: the centre line of every routed segment of the signal nets, on the
# layer it lies on, whatever its direction
set demand [dict create]
set shape [odb::dbShape]
set routed_nets 0
set segment_length 0
set wire_length 0
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    incr routed_nets
    set wire_length [expr {$wire_length + [$wire getLength]}]
    set shapes [odb::dbWireShapeItr]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            continue
        }
        set name [[$shape getTechLayer] getName]
        if {$name ni $routing_names} {
            continue
        }
        set x0 [$shape xMin]
        set x1 [$shape xMax]
        set y0 [$shape yMin]
        set y1 [$shape yMax]
        if {$x1 - $x0 >= $y1 - $y0} {
            set half [expr {($y1 - $y0) / 2}]
            set length [expr {$x1 - $x0 - 2 * $half}]
            add_span demand $name [expr {($y0 + $y1) / 2}] [expr {$x0 + $half}] [expr {$x1 - $half}] H
        } else {
            set half [expr {($x1 - $x0) / 2}]
            set length [expr {$y1 - $y0 - 2 * $half}]
            add_span demand $name [expr {($x0 + $x1) / 2}] [expr {$y0 + $half}] [expr {$y1 - $half}] V
        }
        set segment_length [expr {$segment_length + max($length, 0)}]
    }
}
if {$routed_nets == 0} {
    error "area_survey: no routed signal nets"
}

set table [open_table routing.csv "layer,column,row,tracks_um,straps_um,macros_um,wire_um"]
foreach name $routing_names {
    for {set row 0} {$row < $grid_rows} {incr row} {
        for {set column 0} {$column < $grid_columns} {incr column} {
            set key "$name,$column,$row"
            set values {}
            foreach sums [list $supply $straps $obstructed $demand] {
                set value 0
                if {[dict exists $sums $key]} {
                    set value [dict get $sums $key]
                }
                lappend values [format %.3f [um_of $value]]
            }
            puts $table "$key,[join $values ,]"
        }
    }
}
close $table

set table [open_table wire_totals.csv "routed_nets,net_length_um,segment_length_um"]
puts $table [format "%d,%.3f,%.3f" $routed_nets [um_of $wire_length] [um_of $segment_length]]
close $table

# ============================================================================
# Bus groups by connectivity
# ============================================================================

proc stops_cone {inst} {
    set master [$inst getMaster]
    return [expr {[$master isBlock] || [regexp {^(DFF|SDF|DHL|DLL|ICG)} [$master getName]]}]
}

proc signal_net {net} {
    return [expr {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] eq "SIGNAL"}]
}

# Nets from the outputs of the given instances forward through logic and
# buffers, up to registers, macros and ports
proc forward_cone {insts} {
    set queue {}
    foreach inst $insts {
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [signal_net [$iterm getNet]]} {
                lappend queue [$iterm getNet]
            }
        }
    }
    set seen [dict create]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        if {[dict exists $seen [$net getId]]} {
            continue
        }
        dict set seen [$net getId] $net
        if {[dict size $seen] > $::cone_limit} {
            error "area_survey: a cone passed $::cone_limit nets"
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[stops_cone $inst]} {
                continue
            }
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [signal_net [$out getNet]]} {
                    lappend queue [$out getNet]
                }
            }
        }
    }
    return [dict values $seen]
}

# Nets from the given ports back through logic and buffers to registers,
# macros and input ports
proc backward_cone {ports} {
    set queue {}
    foreach bterm $ports {
        lappend queue [$bterm getNet]
    }
    set seen [dict create]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        if {![signal_net $net] || [dict exists $seen [$net getId]]} {
            continue
        }
        dict set seen [$net getId] $net
        if {[dict size $seen] > $::cone_limit} {
            error "area_survey: a cone passed $::cone_limit nets"
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[stops_cone $inst]} {
                continue
            }
            foreach input [$inst getITerms] {
                if {[$input isInputSignal]} {
                    lappend queue [$input getNet]
                }
            }
        }
    }
    return [dict values $seen]
}

# Nets on the signal pins of the given macros
proc pin_nets {insts} {
    set seen [dict create]
    foreach inst $insts {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {[signal_net $net]} {
                dict set seen [$net getId] $net
            }
        }
    }
    return [dict values $seen]
}

proc insts_matching {pattern} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[regexp $pattern [string map {\\ ""} [$inst getName]]]} {
            lappend found $inst
        }
    }
    if {[llength $found] == 0} {
        error "area_survey: no instance matches $pattern"
    }
    return $found
}

proc ports_matching {pattern} {
    set found {}
    foreach bterm [$::block getBTerms] {
        if {[regexp $pattern [string map {\\ ""} [$bterm getName]]]} {
            lappend found $bterm
        }
    }
    if {[llength $found] == 0} {
        error "area_survey: no port matches $pattern"
    }
    return $found
}

set capture_regs  [insts_matching {^u_ingress\.cap_}]
set key_regs      [insts_matching {^u_byte_xbar\.(g_selector\[\d+\]\.selected_byte|key_)}]
set flow_regs     [insts_matching {^u_flow_state\..*\$_}]
set egress_regs   [insts_matching {^u_delay_line\.egress_}]
set egress_ports  [ports_matching {^m_axis_}]
foreach group {key_bank policy_bank displacement state_bank delay_slice} {
    set group_macros($group) {}
}
foreach inst $macros {
    lappend group_macros([macro_group $inst]) $inst
}

# Group, nets, rule written to the table
set groups {}
lappend groups capture [forward_cone $capture_regs] {cone from ^u_ingress\.cap_ registers}
lappend groups crossbar_key [forward_cone $key_regs] \
    {cone from ^u_byte_xbar\.(g_selector[N]\.selected_byte|key_) registers}
lappend groups key_bank_pins [pin_nets $group_macros(key_bank)] {nets on fakeram_256x128 g_key_bank pins}
lappend groups key_bank_read [forward_cone $group_macros(key_bank)] {cone from g_key_bank outputs}
lappend groups policy_bank_pins [pin_nets $group_macros(policy_bank)] {nets on fakeram_256x64 g_policy_bank pins}
lappend groups policy_bank_read [forward_cone $group_macros(policy_bank)] {cone from g_policy_bank outputs}
lappend groups displacement_pins [pin_nets $group_macros(displacement)] {nets on u_disp_ram pins}
lappend groups state_bank_pins [pin_nets $group_macros(state_bank)] {nets on fakeregfile_128x64 g_state_bank pins}
lappend groups flow_state_loop [forward_cone $flow_regs] {cone from ^u_flow_state\. registers}
lappend groups egress_slices [forward_cone $group_macros(delay_slice)] {cone from fakeregfile_32x46 g_dl outputs}
lappend groups egress_ports [backward_cone $egress_ports] {cone back from ^m_axis_ ports}

set table [open_table groups.csv "group,nets,total_um,mean_um,max_um,M2,M3,M4,M5,M6,M7,rule"]
foreach {group nets rule} $groups {
    if {[llength $nets] == 0} {
        error "area_survey: group $group has no nets"
    }
    set total 0
    set longest 0
    foreach name $routing_names {
        set by_layer($name) 0
    }
    foreach net $nets {
        set wire [$net getWire]
        if {$wire eq "NULL"} {
            continue
        }
        set length [$wire getLength]
        set total [expr {$total + $length}]
        set longest [expr {max($longest, $length)}]
        set shapes [odb::dbWireShapeItr]
        $shapes begin $wire
        while {[$shapes next $shape]} {
            if {[$shape isVia]} {
                continue
            }
            set name [[$shape getTechLayer] getName]
            if {$name ni $routing_names} {
                continue
            }
            set width  [expr {[$shape xMax] - [$shape xMin]}]
            set height [expr {[$shape yMax] - [$shape yMin]}]
            set long   [expr {max($width, $height)}]
            set short  [expr {min($width, $height)}]
            set by_layer($name) [expr {$by_layer($name) + $long - $short}]
        }
    }
    set row [format "%s,%d,%.1f,%.2f,%.2f" $group [llength $nets] [um_of $total] \
        [expr {[um_of $total] / [llength $nets]}] [um_of $longest]]
    foreach name $routing_names {
        append row [format ",%.1f" [um_of $by_layer($name)]]
    }
    puts $table "$row,\"$rule\""
}
close $table

# ============================================================================
# Logic round each macro
# ============================================================================

proc passes_through {inst} {
    return [regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]
}

# Every cell on a macro pin net, and the first cell past chains of buffers
# and inverters, with the hop count
set table [open_table macro_cells.csv "macro,group,level,cell,x_um,y_um"]
foreach inst $macros {
    set macro_name [string map {\\ ""} [$inst getName]]
    set group [macro_group $inst]
    set direct [dict create]
    foreach net [pin_nets [list $inst]] {
        foreach iterm [$net getITerms] {
            set other [$iterm getInst]
            if {$other ne $inst && ![[$other getMaster] isBlock]} {
                dict set direct [$other getId] $other
            }
        }
    }
    set logic [dict create]
    foreach other [dict values $direct] {
        set frontier [list $other]
        set visited [dict create]
        for {set hop 0} {$hop < 10 && [llength $frontier]} {incr hop} {
            set next {}
            foreach cell $frontier {
                if {[dict exists $visited [$cell getId]]} {
                    continue
                }
                dict set visited [$cell getId] 1
                if {![passes_through $cell]} {
                    dict set logic [$cell getId] $cell
                    continue
                }
                foreach iterm [$cell getITerms] {
                    set net [$iterm getNet]
                    if {![signal_net $net]} {
                        continue
                    }
                    foreach far [$net getITerms] {
                        set far_inst [$far getInst]
                        if {$far_inst ne $cell && ![[$far_inst getMaster] isBlock]} {
                            lappend next $far_inst
                        }
                    }
                }
            }
            set frontier $next
        }
    }
    foreach level {direct logic} {
        foreach cell [dict values [set $level]] {
            set box [$cell getBBox]
            puts $table [format "%s,%s,%s,%s,%.3f,%.3f" $macro_name $group $level \
                [string map {\\ "" , ";"} [$cell getName]] \
                [um_of [expr {([$box xMin] + [$box xMax]) / 2}]] [um_of [expr {([$box yMin] + [$box yMax]) / 2}]]]
        }
    }
}
close $table

# ============================================================================
# Setup slack of the groups
# ============================================================================

read_extracted $survey_spef $survey_sdc

report_design_area

proc worst_path {from to} {
    set arguments [list -path_delay max -group_path_count 1 -endpoint_path_count 1]
    if {$from ne ""} {
        lappend arguments -from $from
    }
    if {$to ne ""} {
        lappend arguments -to $to
    }
    set worst ""
    foreach path_end [find_timing_paths {*}$arguments] {
        if {$worst eq "" || [$path_end slack] < [$worst slack]} {
            set worst $path_end
        }
    }
    return $worst
}

proc cells_of {patterns} {
    set cells [get_cells $patterns]
    if {[llength $cells] == 0} {
        error "area_survey: no cell matches $patterns"
    }
    return $cells
}

# Group, from, to, rule written to the table
set paths {}
lappend paths capture_to_parse [cells_of u_ingress.cap_*] [cells_of {u_parse_window.* u_byte_xbar.*}] \
    {u_ingress.cap_* to u_parse_window.* u_byte_xbar.*}
lappend paths capture_to_delay_line [cells_of u_ingress.cap_*] [cells_of u_delay_line.*] \
    {u_ingress.cap_* to u_delay_line.*}
lappend paths crossbar_key [cells_of {u_byte_xbar.g_selector*selected_byte* u_byte_xbar.key_*}] \
    [cells_of {u_hash.* u_lookup.*}] {u_byte_xbar selected_byte and key_ to u_hash.* u_lookup.*}
lappend paths key_bank_read [cells_of u_lookup.g_key_bank*u_macro] "" {from u_lookup.g_key_bank*u_macro}
lappend paths key_bank_inputs "" [cells_of u_lookup.g_key_bank*u_macro] {to u_lookup.g_key_bank*u_macro}
lappend paths policy_bank_read [cells_of u_lookup.g_policy_bank*u_macro] "" {from u_lookup.g_policy_bank*u_macro}
lappend paths policy_bank_inputs "" [cells_of u_lookup.g_policy_bank*u_macro] {to u_lookup.g_policy_bank*u_macro}
lappend paths displacement_read [cells_of u_lookup.u_disp_ram*u_macro] "" {from u_lookup.u_disp_ram*u_macro}
lappend paths state_bank_read [cells_of u_flow_state.g_state_bank*u_macro] "" {from u_flow_state.g_state_bank*u_macro}
lappend paths state_bank_inputs "" [cells_of u_flow_state.g_state_bank*u_macro] {to u_flow_state.g_state_bank*u_macro}
lappend paths flow_state_loop [cells_of u_flow_state.*] [cells_of u_flow_state.*] {u_flow_state.* to u_flow_state.*}
lappend paths egress_slices [cells_of u_delay_line.g_dl*u_macro] "" {from u_delay_line.g_dl*u_macro}
lappend paths egress_ports "" [get_ports m_axis_*] {to m_axis_* ports}

set table [open_table slack.csv "group,slack_ps,endpoint,startpoint,rule"]
foreach {group from to rule} $paths {
    set worst [worst_path $from $to]
    if {$worst eq ""} {
        error "area_survey: no timed path for $group"
    }
    set start [[[$worst path] start_path] pin]
    puts $table [format "%s,%.1f,%s,%s,\"%s\"" $group [expr {[$worst slack] * 1e12}] \
        [get_full_name [$worst pin]] [get_full_name $start] $rule]
}
close $table

puts "area_survey: tables written to $survey_out"
