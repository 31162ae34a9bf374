# ----------------------------------------------------------------------------
# spare_detour_trial.tcl  measured cost of an x1 spare detour, on a copy
# ----------------------------------------------------------------------------
#
# Runs in the base's folder on its final database and writes nothing back.
# For one flop near each group, at distances spread up to 32 um, the group's
# two INVx1 go in series in front of D, a fix that keeps the function and
# takes the detour of the specification's pitch derivation through x1
# gates. The setup slack lost at SS is set against 2.21 d + 0.0056 d^2 ps of
# wire plus the pair's own delay. A study, not a check: it fails only when
# it cannot run.

source flow/settings.tcl
source flow/checks.tcl

read_corner_views {SS FF}
read_db $build_dir/final/$design_top.odb
read_modes {SS FF}
source $kit_rc
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_layer-$max_routing_layer

set block     [ord::get_db_block]
set trial_dir $build_dir/spare_detour_trial
file mkdir $trial_dir

proc fail {message} {
    puts "spare_detour_trial: $message"
    error "spare_detour_trial: $message"
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc extract {name} {
    global kit_rc_rules trial_dir
    extract_parasitics -ext_model_file $kit_rc_rules
    write_spef $trial_dir/$name.spef
    read_spef $trial_dir/$name.spef
}

extract before

# ============================================================================
# One flop a group, at spread distances
# ============================================================================

set groups {}
foreach inst [$block getInsts] {
    if {[regexp {^(spare_[0-9]+_[0-9]+)_inv_1$} [$inst getName] -> group]} {
        dict set groups $group [centre $inst]
    }
}

# Flops of clk with 150 ps or more of setup slack, by their nearest group
set candidates {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set pin [get_pins -quiet "[$inst getName]/D"]
    if {$pin eq "" || [get_property $pin slack_max] < 150} {
        continue
    }
    lassign [centre $inst] x y
    set best {}
    dict for {group place} $groups {
        lassign $place group_x group_y
        set distance [expr {abs($group_x - $x) + abs($group_y - $y)}]
        if {![llength $best] || $distance < [lindex $best 1]} {
            set best [list $group $distance]
        }
    }
    lappend candidates [list $inst {*}$best]
}

# Per group the flop whose distance is nearest its target, the targets
# spread from 4 to 32 um over the groups
set names [lsort [dict keys $groups]]
set chosen {}
foreach group $names index [lsearch -all $names *] {
    set target [um [expr {4.0 + 28.0 * $index / ([llength $names] - 1)}]]
    set pick {}
    foreach candidate $candidates {
        lassign $candidate inst own distance
        if {$own eq $group && (![llength $pick] || abs($distance - $target) < abs([lindex $pick 1] - $target))} {
            set pick [list $inst $distance]
        }
    }
    if {[llength $pick]} {
        lappend chosen [list $group {*}$pick]
    }
}
if {[llength $chosen] < 10} {
    fail "only [llength $chosen] flops found"
}

# ============================================================================
# Inverter pairs in front of D
# ============================================================================

set before {}
foreach entry $chosen {
    lassign $entry group inst distance
    dict set before [$inst getName] [get_property [get_pins "[$inst getName]/D"] slack_max]
}

global_route -start_incremental

set touched {}
foreach entry $chosen {
    lassign $entry group inst distance
    set first  [$block findInst ${group}_inv_1]
    set second [$block findInst ${group}_inv_2]
    set tie    [[$first findITerm A] getNet]
    set d_pin  [$inst findITerm D]
    set d_net  [$d_pin getNet]
    foreach cell [list $first $second] {
        $cell setDoNotTouch 0
    }
    $tie setDoNotTouch 0
    set middle [odb::dbNet_create $block ${group}_detour_a]
    set output [odb::dbNet_create $block ${group}_detour_y]
    [$first findITerm A] disconnect
    [$first findITerm A] connect $d_net
    [$first findITerm Y] connect $middle
    [$second findITerm A] disconnect
    [$second findITerm A] connect $middle
    [$second findITerm Y] connect $output
    $d_pin disconnect
    $d_pin connect $output
    foreach net [list $d_net $tie $middle $output] {
        dict set touched [$net getName] 1
    }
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

extract after

# ============================================================================
# Loss against the derivation
# ============================================================================

set report [open $trial_dir/detour.txt w]
puts $report "# flop group distance_um predicted_wire_ps lost_ps"
set worst_excess -1e9
foreach entry [lsort -real -index 2 $chosen] {
    lassign $entry group inst distance
    set name [$inst getName]
    set d [dbu_um $distance]
    set predicted [expr {2.21 * $d + 0.0056 * $d * $d}]
    set lost [expr {[dict get $before $name] - [get_property [get_pins "$name/D"] slack_max]}]
    set worst_excess [expr {max($worst_excess, $lost - $predicted)}]
    puts $report [format "%s %s %.1f %.1f %.1f" $name $group $d $predicted $lost]
    puts [format "spare_detour_trial: %-12s %5.1f um, wire %5.1f ps by the derivation, %5.1f ps lost" $group $d $predicted $lost]
}
close $report
puts [format "spare_detour_trial: %d detours, the loss exceeds the wire term by at most %.1f ps (the pair's own delay)" \
    [llength $chosen] $worst_excess]
