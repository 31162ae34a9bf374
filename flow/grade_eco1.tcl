# ----------------------------------------------------------------------------
# grade_eco1.tcl  release 2.1: TIME_PRESCALE reset value on spares
# ----------------------------------------------------------------------------
#
# Runs in the variant's folder on the routed spare base (ECO_START). Each bit
# of TIME_PRESCALE whose reset value changes gets one spare gate in front of
# its flop's D pin: an OR2x2 with the active-high core reset where the bit
# now resets to 1, an AND2x2 with the active-low one where it now resets
# to 0. Only wires and vias change.

source flow/settings.tcl
source flow/checks.tcl

read_corner_views {SS FF}
read_db $::env(ECO_START)
read_modes {SS FF}
source $kit_rc
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_layer-$max_routing_layer

set block   [ord::get_db_block]
set eco_dir $build_dir/eco
file mkdir $eco_dir

proc fail {message} {
    puts "grade_eco1: $message"
    error "grade_eco1: $message"
}

# ============================================================================
# Timing before
# ============================================================================

proc worst_hold {} {
    tcl::mathfunc::min {*}[lmap scene {SS FF shift_SS shift_FF} {worst_slack -min -scene $scene}]
}

proc extract_and_report {name} {
    global kit_rc_rules eco_dir
    extract_parasitics -ext_model_file $kit_rc_rules
    write_spef $eco_dir/$name.spef
    read_spef $eco_dir/$name.spef
    report_corner_slack {SS FF shift_SS shift_FF}
    report_checks -path_delay max -group_path_count 5 -scenes SS > $eco_dir/${name}_setup.rpt
    report_checks -path_delay min -group_path_count 5 -scenes FF > $eco_dir/${name}_hold.rpt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $eco_dir/${name}_limits.rpt
    set handle [open $eco_dir/${name}_limits.rpt]
    set limits [regexp -all -line {\(VIOLATED\)} [read $handle]]
    close $handle
    puts [format "grade_eco1: %s, setup %.1f ps at SS, hold %.1f ps, %d limit violations" \
        $name [worst_slack -max -scene SS] [worst_hold] $limits]
    return $limits
}

extract_and_report before

# Every cell's master, place and orientation, to show that none changes
proc cell_places {} {
    set places {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $places
}
set places_before [cell_places]

# ============================================================================
# Core reset nets
# ============================================================================

# The bypass cell's output is the core domain's active-low reset. Its buffer
# and inverter tree gives both polarities.
set root [$block findInst u_core_reset_sync.u_bypass.u_select]
if {$root eq "NULL"} {
    fail "no core reset bypass cell"
}
set reset_nets [list [list [[$root findITerm Y] getNet] low]]
set pending $reset_nets
while {[llength $pending]} {
    lassign [lindex $pending 0] net polarity
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {![$iterm isInputSignal] || ![regexp {^(BUF|INV|HB)} $master]} {
            continue
        }
        set output [[$inst findITerm Y] getNet]
        if {$output eq "NULL"} {
            continue
        }
        set next $polarity
        if {[string match INV* $master]} {
            set next [expr {$polarity eq "low" ? "high" : "low"}]
        }
        lappend reset_nets [list $output $next]
        lappend pending [list $output $next]
    }
}
puts "grade_eco1: [llength $reset_nets] core reset nets"

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {first second} {
    lassign [centre $first] x0 y0
    lassign [centre $second] x1 y1
    return [expr {abs($x0 - $x1) + abs($y0 - $y1)}]
}

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

# ============================================================================
# Bits whose reset value changes
# ============================================================================

set register    u_csr.time_prescale
set width       16
set reset_old   849
set reset_new   999

set flops {}
foreach inst [$block getInsts] {
    if {[regexp "^[string map {. \\.} $register]\\\\?\\\[(\[0-9\]+)\\\\?\\\]\\\$" [$inst getName] -> bit]} {
        dict set flops $bit $inst
    }
}
if {[dict size $flops] != $width} {
    fail "found [dict size $flops] flops of $register, not $width"
}

global_route -start_incremental

set used    {}
set touched {}
for {set bit 0} {$bit < $width} {incr bit} {
    set old [expr {($reset_old >> $bit) & 1}]
    set new [expr {($reset_new >> $bit) & 1}]
    if {$old == $new} {
        continue
    }
    set flop [dict get $flops $bit]

    # OR with the reset for a bit that now sets, AND with its complement for
    # one that now clears. During reset the old D already holds the old value.
    if {$new} {
        set pattern  spare_*_or2_*
        set polarity high
    } else {
        set pattern  spare_*_and2_*
        set polarity low
    }

    set spare NULL
    foreach inst [$block getInsts] {
        if {[string match $pattern [$inst getName]] && [lsearch -exact $used [$inst getName]] < 0} {
            if {$spare eq "NULL" || [distance $inst $flop] < [distance $spare $flop]} {
                set spare $inst
            }
        }
    }
    if {$spare eq "NULL"} {
        fail "no spare left for bit $bit"
    }
    lappend used [$spare getName]

    set reset NULL
    foreach entry $reset_nets {
        lassign $entry net net_polarity
        set source [driver $net]
        if {$net_polarity ne $polarity || $source eq "NULL"} {
            continue
        }
        if {$reset eq "NULL" || [distance $source $spare] < [distance [driver $reset] $spare]} {
            set reset $net
        }
    }
    if {$reset eq "NULL"} {
        fail "no core reset net of polarity $polarity"
    }

    # Old D into A, reset into B, the gate's output to the flop
    set d_pin  [$flop findITerm D]
    set d_net  [$d_pin getNet]
    set tie    [[$spare findITerm A] getNet]
    set output [odb::dbNet_create $block "eco_time_prescale_${bit}_d"]

    # The spare and its tie net are dont_touch, so they are released for the
    # edit and marked again after it
    $spare setDoNotTouch 0
    $tie setDoNotTouch 0
    [$spare findITerm A] disconnect
    [$spare findITerm B] disconnect
    [$spare findITerm A] connect $d_net
    [$spare findITerm B] connect $reset
    [$spare findITerm Y] connect $output
    $d_pin disconnect
    $d_pin connect $output
    $spare setDoNotTouch 1
    $tie setDoNotTouch 1
    $output setDoNotTouch 1
    foreach net [list $d_net $reset $output $tie] {
        dict set touched [$net getName] 1
    }
    puts [format "grade_eco1: bit %d (%d to %d), %s %s at %.1f um, reset net %s (active %s)" \
        $bit $old $new [[$spare getMaster] getName] [$spare getName] \
        [dbu_um [distance $spare $flop]] [$reset getName] $polarity]
}

# ============================================================================
# Route the changed nets
# ============================================================================

set rerouted {}
foreach name [dict keys $touched] {
    set net  [$block findNet $name]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    lappend rerouted $name
}

global_route -end_incremental
detailed_route \
    -output_drc           $eco_dir/drc.rpt \
    -bottom_routing_layer $min_routing_layer \
    -top_routing_layer    $max_routing_layer \
    -droute_end_iter      64 \
    -verbose              1

set antenna_count [check_antennas -report_file $eco_dir/antenna.rpt]
puts "grade_eco1: $antenna_count antenna violations"
if {$antenna_count > 0} {
    repair_antennas -jumper_only
    detailed_route \
        -output_drc           $eco_dir/drc.rpt \
        -bottom_routing_layer $min_routing_layer \
        -top_routing_layer    $max_routing_layer \
        -verbose              1
    puts "grade_eco1: [check_antennas] antenna violations after repair"
}

global_connect

# ============================================================================
# Cells unchanged
# ============================================================================

set places_after [cell_places]
set changed {}
foreach name [dict keys $places_before] {
    if {![dict exists $places_after $name] || [dict get $places_after $name] ne [dict get $places_before $name]} {
        lappend changed $name
    }
}
foreach name [dict keys $places_after] {
    if {![dict exists $places_before $name]} {
        lappend changed $name
    }
}
puts "grade_eco1: [llength $used] spares used, [llength $rerouted] nets routed again: [join $rerouted {, }]"
if {[llength $changed]} {
    fail "[llength $changed] cells added, removed, moved or resized: [join [lrange $changed 0 9] {, }]"
}
puts "grade_eco1: no cell added, removed, moved or resized"

# ============================================================================
# Timing after
# ============================================================================

set limits [extract_and_report after]
if {$limits > 0} {
    fail "$limits limit violations after the ECO"
}
if {[worst_slack -max -scene SS] < 0 || [worst_hold] < 0} {
    fail "negative slack after the ECO"
}

write_db  $eco_dir/$design_top.odb
write_def $eco_dir/$design_top.def
