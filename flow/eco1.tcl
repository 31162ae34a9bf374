# ----------------------------------------------------------------------------
# eco1.tcl  release 1.1: the reset bypass of both synchronizers as fixed cells
# ----------------------------------------------------------------------------
#
# Runs in the variant's folder on the routed 1.0 database (ECO1_START). Each
# synchronizer's bypass gate, which synthesis had made from the RTL's select,
# gives way to the two kit cells of fw_reset_bypass: an INVx1 for the inverted
# test_mode and an AO22x1 whose output is the domain's active-low reset. The
# new cells take the places of the removed ones, with every other cell locked;
# only the nets whose pins changed are routed again.

source flow/settings.tcl
source flow/checks.tcl

read_corner_views {SS FF}
read_db $::env(ECO1_START)
read_modes {SS FF}
source $kit_rc
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_layer-$max_routing_layer

set block  [ord::get_db_block]
set db     [ord::get_db]
set eco_dir $build_dir/eco
file mkdir $eco_dir

proc fail {message} {
    puts "eco1: $message"
    error "eco1: $message"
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
    puts [format "eco1: %s, setup %.1f ps at SS, hold %.1f ps, %d limit violations" \
        $name [worst_slack -max -scene SS] [worst_hold] $limits]
    return $limits
}

extract_and_report before

# ============================================================================
# Cells of the 1.0 bypass
# ============================================================================

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    fail "[$inst getName] has no output"
}

proc input_nets {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend nets [$iterm getNet]
        }
    }
    return $nets
}

proc loads {net} {
    set insts {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend insts [$iterm getInst]
        }
    }
    return $insts
}

# The input net of the inverter that drives net, or NULL
proc inverter_input {net} {
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal] && [string match INV* [[$inst getMaster] getName]]} {
            return [lindex [input_nets $inst] 0]
        }
    }
    return NULL
}

proc find_net {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
        fail "no net $name"
    }
    return $net
}

set test_net [find_net test_mode]

# Synchronizer, raw reset port
set syncs {u_core_reset_sync rst_n u_apb_reset_sync presetn}

set removed {}
set plan {}
foreach {sync port} $syncs {
    set stage [$block findInst "$sync.stage_second\$_DFF_P_"]
    if {$stage eq "NULL"} {
        fail "no second stage in $sync"
    }
    set sync_net [[$stage findITerm QN] getNet]

    # The bypass gate reads test_mode and the second stage, either directly
    # or through an inverter that synthesis put on the stage's output
    set gates {}
    set stage_inverters {}
    set readers [loads $sync_net]
    foreach inst [loads $sync_net] {
        if {[string match INV* [[$inst getMaster] getName]]} {
            lappend stage_inverters $inst
            lappend readers {*}[loads [output_net $inst]]
        }
    }
    foreach inst [lsort -unique $readers] {
        if {[lsearch -exact [input_nets $inst] $test_net] >= 0} {
            lappend gates $inst
        }
    }
    if {[llength $gates] != 1} {
        fail "$sync: [llength $gates] gates read both its second stage and test_mode"
    }
    set gate [lindex $gates 0]

    # The port enters through one input buffer, whose output the gate reads,
    # directly or through an inverter
    set port_loads [loads [find_net $port]]
    if {[llength $port_loads] != 1 || ![string match BUF* [[[lindex $port_loads 0] getMaster] getName]]} {
        fail "$port does not enter through one input buffer"
    }
    set port_net [output_net [lindex $port_loads 0]]

    # The gate selects its port side with test_mode high and its stage side
    # with it low. The new select takes the same two nets, so that the reset
    # net keeps the polarity that synthesis gave it.
    set stage_outputs [concat [list $sync_net] [lmap inst $stage_inverters {output_net $inst}]]
    set port_side  NULL
    set stage_side NULL
    foreach net [lsort -unique [input_nets $gate]] {
        if {[lsearch -exact $stage_outputs $net] >= 0} {
            set stage_side $net
        } elseif {$net eq $port_net || [inverter_input $net] eq $port_net} {
            set port_side $net
        } elseif {$net ne $test_net && [inverter_input $net] ne $test_net} {
            fail "$sync: gate [$gate getName] reads [$net getName], neither side of the select"
        }
    }
    if {$port_side eq "NULL" || $stage_side eq "NULL"} {
        fail "$sync: gate [$gate getName] lacks its port or stage side"
    }

    dict set plan $sync [dict create gate_name [$gate getName] stage_side $stage_side port_side $port_side reset_net [output_net $gate]]
    lappend removed $gate
    puts "eco1: $sync bypass gate [$gate getName] ([[$gate getMaster] getName]) selects [$port_side getName] or [$stage_side getName] onto [[output_net $gate] getName]"
}

# An inverter of test_mode that serves only the removed gates goes with them
foreach iterm [$test_net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![string match INV* [[$inst getMaster] getName]]} {
        continue
    }
    set users [loads [output_net $inst]]
    set others 0
    foreach user $users {
        if {[lsearch -exact $removed $user] < 0} {
            incr others
        }
    }
    if {[llength $users] && $others == 0} {
        lappend removed $inst
        puts "eco1: test_mode inverter [$inst getName] serves only the removed gates"
    }
}

# ============================================================================
# Places
# ============================================================================

# Every cell that stays keeps its place; the check at the end compares them.
set places {}
set statuses {}
foreach inst [$block getInsts] {
    dict set places   [$inst getName] [concat [$inst getLocation] [$inst getOrient]]
    dict set statuses [$inst getName] [$inst getPlacementStatus]
}

# Free spans where the removed cells stood: row y, x from, x to, orientation,
# the removed cell
set spans {}
foreach inst $removed {
    set box [$inst getBBox]
    lappend spans [list [$box yMin] [$box xMin] [$box xMax] [$inst getOrient] [$inst getName]]
}

proc is_filler {inst} {
    global fill_cells
    expr {[lsearch -exact $fill_cells [[$inst getMaster] getName]] >= 0}
}

# The filler that abuts a span on its right, or NULL
proc filler_right_of {span} {
    lassign $span y x0 x1
    foreach inst [[ord::get_db_block] getInsts] {
        set box [$inst getBBox]
        if {[$box yMin] == $y && [$box xMin] == $x1 && [is_filler $inst]} {
            return $inst
        }
    }
    return NULL
}

# The filler that abuts a span on its left, or NULL
proc filler_left_of {span} {
    lassign $span y x0 x1
    foreach inst [[ord::get_db_block] getInsts] {
        set box [$inst getBBox]
        if {[$box yMin] == $y && [$box xMax] == $x0 && [is_filler $inst]} {
            return $inst
        }
    }
    return NULL
}

# Fillers of the nearest run of abutting fillers that is at least width
# wide, as a span, with the fillers; the row of (x, y) and those near it
proc filler_run_near {x y width} {
    set rows {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![is_filler $inst]} {
            continue
        }
        set box [$inst getBBox]
        if {abs([$box yMin] - $y) <= 20 * [$box dy]} {
            dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
        }
    }
    set best {}
    set best_distance -1
    dict for {row fillers} $rows {
        set run {}
        set run_x0 0
        set run_x1 -1
        foreach filler [lsort -integer -index 0 $fillers] {
            lassign $filler x0 x1 inst
            if {$x0 != $run_x1} {
                set run {}
                set run_x0 $x0
            }
            lappend run $inst
            set run_x1 $x1
            if {$run_x1 - $run_x0 >= $width} {
                set distance [expr {abs($row - $y) + abs($run_x0 - $x)}]
                if {$best_distance < 0 || $distance < $best_distance} {
                    set best_distance $distance
                    set best [list $row $run_x0 $run_x1 [[lindex $run 0] getOrient] $run]
                }
                set run [lrange $run 1 end]
                set run_x0 [[[lindex $run 0] getBBox] xMin]
            }
        }
    }
    return $best
}

# ============================================================================
# Edit
# ============================================================================

# The incremental router takes note of every net changed from here on
global_route -start_incremental

set inv_master [$db findMaster INVx1_ASAP7_75t_R]
set sel_master [$db findMaster AO22x1_ASAP7_75t_R]
if {$inv_master eq "NULL" || $sel_master eq "NULL"} {
    fail "the kit has no INVx1_ASAP7_75t_R or AO22x1_ASAP7_75t_R"
}

# Nets whose pins change, by name
set touched {}
proc touch {net} {
    global touched
    if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] 1
    }
}

set removed_names {}
foreach inst $removed {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] || [$iterm isOutputSignal]} {
            touch [$iterm getNet]
        }
    }
    lappend removed_names "[$inst getName] ([[$inst getMaster] getName])"
    odb::dbInst_destroy $inst
}

set added {}
foreach {sync port} $syncs {
    set wiring [dict get $plan $sync]
    set inv [odb::dbInst_create $block $inv_master "$sync.u_bypass.u_test_mode_n"]
    set sel [odb::dbInst_create $block $sel_master "$sync.u_bypass.u_select"]
    set test_mode_n [odb::dbNet_create $block "$sync.u_bypass.test_mode_n"]
    $test_mode_n setSigType SIGNAL
    foreach {inst pin net} [list \
            $inv A  $test_net \
            $inv Y  $test_mode_n \
            $sel A1 $test_net \
            $sel A2 [dict get $wiring port_side] \
            $sel B1 $test_mode_n \
            $sel B2 [dict get $wiring stage_side] \
            $sel Y  [dict get $wiring reset_net]] {
        [$inst findITerm $pin] connect $net
        touch $net
    }
    dict set wiring cells [list $sel $inv]
    dict set plan $sync $wiring
    lappend added $sel $inv
}

# ============================================================================
# Place
# ============================================================================

# Each new cell takes the span of its own synchronizer's gate if it fits
# there, else another freed span, nearest first. Where none is long enough,
# the fillers that abut its own gate's span give way one by one, those on the
# right first.
proc span_width {span} {
    expr {[lindex $span 2] - [lindex $span 1]}
}

foreach {sync port} $syncs {
    set wiring [dict get $plan $sync]
    set own [dict get $wiring gate_name]
    foreach inst [dict get $wiring cells] {
        set width [[$inst getMaster] getWidth]
        set order {}
        set own_index -1
        set own_y 0
        set own_x 0
        for {set i 0} {$i < [llength $spans]} {incr i} {
            if {[lindex $spans $i 4] eq $own} {
                set own_index $i
                set own_y [lindex $spans $i 0]
                set own_x [lindex $spans $i 1]
            }
        }
        for {set i 0} {$i < [llength $spans]} {incr i} {
            lassign [lindex $spans $i] y x0
            set distance [expr {$i == $own_index ? -1 : abs($y - $own_y) + abs($x0 - $own_x)}]
            lappend order [list $distance $i]
        }
        set chosen -1
        foreach entry [lsort -integer -index 0 $order] {
            set i [lindex $entry 1]
            if {[span_width [lindex $spans $i]] >= $width} {
                set chosen $i
                break
            }
        }
        if {$chosen < 0} {
            while {[span_width [lindex $spans $own_index]] < $width} {
                set filler [filler_right_of [lindex $spans $own_index]]
                if {$filler ne "NULL"} {
                    lset spans $own_index 2 [[$filler getBBox] xMax]
                } else {
                    set filler [filler_left_of [lindex $spans $own_index]]
                    if {$filler eq "NULL"} {
                        break
                    }
                    lset spans $own_index 1 [[$filler getBBox] xMin]
                }
                lappend removed_names "[$filler getName] ([[$filler getMaster] getName])"
                odb::dbInst_destroy $filler
            }
            set chosen $own_index
        }

        # Boxed in by cells: the nearest run of fillers that is wide enough
        if {[span_width [lindex $spans $chosen]] < $width} {
            set run [filler_run_near $own_x $own_y $width]
            if {![llength $run]} {
                fail "no room for [$inst getName] near $own"
            }
            foreach filler [lindex $run 4] {
                lappend removed_names "[$filler getName] ([[$filler getMaster] getName])"
                odb::dbInst_destroy $filler
            }
            lappend spans [lrange $run 0 3]
            set chosen [expr {[llength $spans] - 1}]
        }
        lassign [lindex $spans $chosen] y x0 x1 orient
        $inst setOrient $orient
        $inst setLocation $x0 $y
        $inst setPlacementStatus PLACED
        lset spans $chosen 1 [expr {$x0 + $width}]
        puts [format "eco1: %s at (%.3f, %.3f) %s" [$inst getName] [dbu_um $x0] [dbu_um $y] $orient]
    }
}

# Legalization with every cell that stays locked, so that only new cells
# could move; then each cell gets its status back.
foreach inst [$block getInsts] {
    if {[lsearch -exact $added $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $statuses $name]} {
        $inst setPlacementStatus [dict get $statuses $name]
    }
}
check_placement -verbose

# ============================================================================
# Route the changed nets
# ============================================================================

set rerouted {}
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        continue
    }
    if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
        puts "eco1: net $name lost its last pin and goes"
        odb::dbNet_destroy $net
        continue
    }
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
puts "eco1: $antenna_count antenna violations"
if {$antenna_count > 0} {
    repair_antennas -jumper_only
    detailed_route \
        -output_drc           $eco_dir/drc.rpt \
        -bottom_routing_layer $min_routing_layer \
        -top_routing_layer    $max_routing_layer \
        -verbose              1
    puts "eco1: [check_antennas] antenna violations after repair"
}

# Refill what the new cells left open, and tie their supply pins
set fill_before [llength [$block getInsts]]
filler_placement $fill_cells
set fill_added [expr {[llength [$block getInsts]] - $fill_before}]
global_connect
check_placement -verbose

# ============================================================================
# What changed
# ============================================================================

set moved {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $places $name] && [concat [$inst getLocation] [$inst getOrient]] ne [dict get $places $name]} {
        lappend moved $name
    }
}
puts "eco1: [llength $removed_names] cells removed: [join $removed_names {, }]"
puts "eco1: [llength $added] cells added: [join [lmap inst $added {$inst getName}] {, }]; $fill_added fillers added"
puts "eco1: [llength $moved] cells of the start moved[expr {[llength $moved] ? ": [join [lrange $moved 0 9] {, }]" : ""}]"
puts "eco1: [llength $rerouted] nets routed again: [join [lsort $rerouted] {, }]"
if {[llength $moved]} {
    fail "[llength $moved] cells of the start moved"
}

# ============================================================================
# Timing after, checks and hand-off
# ============================================================================

extract_and_report after
drt::check_drc -output_file $eco_dir/check_drc.rpt
report_clock_skew
check_flow_rules $eco_dir/check_setup.rpt

write_db  $eco_dir/$design_top.odb
write_def $eco_dir/$design_top.def
