# ----------------------------------------------------------------------------
# spare_flop_trial.tcl  every spare flop clocked, on a copy of the base
# ----------------------------------------------------------------------------
#
# Runs in the base's folder on its final database and writes nothing back.
# Each spare flop's CLK moves from its tie to the nearest leaf net of clk,
# and its D to its own QN through the group's first INVx1, as a fix that adds
# a register would connect it. The trial fails on negative slack at either
# corner in either mode, on a slew over sign-off's 320 ps or on a router
# marker. SPARE_FLOP_LEAF=farthest takes the farthest leaf, the bad input.

source flow/settings.tcl
source flow/checks.tcl

read_corner_views {SS FF}
read_db $build_dir/final/$design_top.odb
read_modes {SS FF}
source $kit_rc
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_layer-$max_routing_layer

set block     [ord::get_db_block]
set trial_dir $build_dir/spare_flop_trial
file mkdir $trial_dir

proc fail {message} {
    puts "spare_flop_trial: $message"
    error "spare_flop_trial: $message"
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc worst_hold {} {
    tcl::mathfunc::min {*}[lmap scene {SS FF shift_SS shift_FF} {worst_slack -min -scene $scene}]
}

proc worst_setup {} {
    tcl::mathfunc::min {*}[lmap scene {SS FF shift_SS shift_FF} {worst_slack -max -scene $scene}]
}

proc extract {name} {
    global kit_rc_rules trial_dir
    extract_parasitics -ext_model_file $kit_rc_rules
    write_spef $trial_dir/$name.spef
    read_spef $trial_dir/$name.spef
    set_max_transition 320 [current_design]
    report_check_types -max_slew -violators > $trial_dir/${name}_slew.rpt
    set handle [open $trial_dir/${name}_slew.rpt]
    set slews [regexp -all -line {\(VIOLATED\)} [read $handle]]
    close $handle
    puts [format "spare_flop_trial: %s, setup %.1f ps, hold %.1f ps, %d slew violations" \
        $name [worst_setup] [worst_hold] $slews]
    return $slews
}

extract before

# ============================================================================
# Leaf nets of the core clock, by their drivers' places
# ============================================================================

set leaves {}
foreach net [$block getNets] {
    if {[string match clknet_leaf_*_clk [$net getName]]} {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                lappend leaves [list $net {*}[centre [$iterm getInst]]]
            }
        }
    }
}
if {![llength $leaves]} {
    fail "no leaf net of clk"
}

# ============================================================================
# Connections
# ============================================================================

# The bad input of the trial takes the farthest leaf instead
set farthest [expr {[info exists ::env(SPARE_FLOP_LEAF)] && $::env(SPARE_FLOP_LEAF) eq "farthest"}]

global_route -start_incremental

set touched {}
set flops 0
foreach inst [$block getInsts] {
    if {![regexp {^(spare_[0-9]+_[0-9]+)_dff$} [$inst getName] -> group]} {
        continue
    }
    set inverter [$block findInst ${group}_inv_1]
    lassign [centre $inst] x y
    set nearest {}
    foreach leaf $leaves {
        lassign $leaf net leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {![llength $nearest] || ($distance < [lindex $nearest 1]) != $farthest} {
            set nearest [list $net $distance]
        }
    }
    lassign $nearest leaf distance
    set tie [[$inst findITerm CLK] getNet]
    $tie setDoNotTouch 0
    $inverter setDoNotTouch 0

    [$inst findITerm CLK] disconnect
    [$inst findITerm CLK] connect $leaf
    set output [odb::dbNet_create $block ${group}_trial_q]
    set input  [odb::dbNet_create $block ${group}_trial_d]
    [$inst findITerm QN] connect $output
    [$inverter findITerm A] disconnect
    [$inverter findITerm A] connect $output
    [$inverter findITerm Y] connect $input
    [$inst findITerm D] disconnect
    [$inst findITerm D] connect $input
    foreach net [list $leaf $tie $output $input] {
        dict set touched [$net getName] 1
    }
    incr flops
    puts [format "spare_flop_trial: %s on %s, %.1f um from its driver" [$inst getName] [$leaf getName] [dbu_um $distance]]
}
if {!$flops} {
    fail "no spare flop"
}

foreach name [dict keys $touched] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental
detailed_route \
    -output_drc           $trial_dir/drc.rpt \
    -bottom_routing_layer $min_routing_layer \
    -top_routing_layer    $max_routing_layer \
    -droute_end_iter      64 \
    -verbose              1

# ============================================================================
# Verdict
# ============================================================================

set markers 0
if {[file exists $trial_dir/drc.rpt]} {
    set handle [open $trial_dir/drc.rpt]
    set markers [regexp -all -line {^\s*violation type} [read $handle]]
    close $handle
}
set slews [extract after]
report_checks -path_delay min -group_path_count 5 -scenes FF > $trial_dir/after_hold.rpt
report_clock_skew > $trial_dir/after_skew.rpt

set setup [worst_setup]
set hold  [worst_hold]
if {$markers || $slews || $setup < 0 || $hold < 0} {
    puts [format "CHECK spare_flop_trial FAIL %d flops, setup %.1f ps, hold %.1f ps, %d slew violations, %d router markers" \
        $flops $setup $hold $slews $markers]
    exit 1
}
puts [format "CHECK spare_flop_trial PASS %d flops clocked from clk leaves, setup %.1f ps, hold %.1f ps, 0 slew violations, 0 router markers" \
    $flops $setup $hold]
