# ----------------------------------------------------------------------------
# eco.tcl  last timing repair on extracted wires of the routed block
# ----------------------------------------------------------------------------

source flow/settings.tcl
source flow/checks.tcl

read_corner_views {SS FF}
read_db $build_dir/route_detail/$design_top.odb
read_modes {SS FF}
source $kit_rc
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_layer-$max_routing_layer

set block [ord::get_db_block]

# ============================================================================
# Extracted timing
# ============================================================================

proc extract_and_report {name} {
    global kit_rc_rules build_dir
    extract_parasitics -ext_model_file $kit_rc_rules
    write_spef $build_dir/eco/$name.spef
    read_spef $build_dir/eco/$name.spef
    report_corner_slack {SS FF shift_SS shift_FF}
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/eco/${name}_limits.rpt
}

proc limit_violations {report} {
    set handle [open $report]
    set count [regexp -all -line {\(VIOLATED\)} [read $handle]]
    close $handle
    return $count
}

# Sign-off holds every pin to 320 ps of slew, which the kit's Liberty does not
# state, and it also times the scan enable's tree, which both modes hold
# constant. A variant that sets eco_max_slew judges and repairs slew against
# it, with scan_en switching in the functional mode for the slew alone.
set scan_en_switching [info exists eco_max_slew]
if {$scan_en_switching} {
    set_max_transition $eco_max_slew [current_design]
}

proc scan_en_slew {report} {
    global scan_en_switching
    if {!$scan_en_switching} {
        return 0
    }
    unset_case_analysis [get_ports scan_en]
    report_check_types -max_slew -violators > $report
    set_case_analysis 0 [get_ports scan_en]
    return [limit_violations $report]
}

extract_and_report before

set setup_slack [worst_slack -max -scene SS]
set hold_slack  [tcl::mathfunc::min {*}[lmap scene {SS FF shift_SS shift_FF} {worst_slack -min -scene $scene}]]
set limits      [limit_violations $build_dir/eco/before_limits.rpt]
set scan_limits [scan_en_slew $build_dir/eco/before_scan_en_slew.rpt]
if {$scan_en_switching} {
    puts "eco: before, $scan_limits slew violations on the scan enable's tree"
}
set limits      [expr {$limits + $scan_limits}]
puts [format "eco: before, setup %.1f ps at SS, hold %.1f ps, %d limit violations" $setup_slack $hold_slack $limits]

# ============================================================================
# Repair round
# ============================================================================

# Only a miss opens the routed block. New and resized cells are the only ones
# that move, and the nets whose pins changed are routed again. A variant may
# allow more rounds, each on the wires of the one before, while limit
# violations are left.
set rounds [expr {[info exists eco_rounds] ? $eco_rounds : 1}]
set round  1
if {$setup_slack < 0 || $hold_slack < 0 || $limits > 0} {
    while 1 {
        remove_fillers
        set inst_count_before [llength [$block getInsts]]
        set masters_before {}
        foreach inst [$block getInsts] {
            dict set masters_before [$inst getName] [[$inst getMaster] getName]
        }

        global_route -start_incremental
        if {$scan_en_switching} {
            unset_case_analysis [get_ports scan_en]
        }
        repair_design
        if {$scan_en_switching} {
            set_case_analysis 0 [get_ports scan_en]
        }
        repair_timing -setup -setup_margin 5
        repair_timing -hold -hold_margin 5

        foreach inst [$block getInsts] {
            if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters_before [$inst getName]] \
                    && [dict get $masters_before [$inst getName]] eq [[$inst getMaster] getName]} {
                $inst setPlacementStatus LOCKED
            }
        }
        detailed_placement
        foreach inst [$block getInsts] {
            if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
                $inst setPlacementStatus PLACED
            }
        }

        # Nets on new or resized cells lose their wires, so the router takes them
        # anew from the incremental guides.
        set touched {}
        foreach inst [$block getInsts] {
            set name [$inst getName]
            if {![dict exists $masters_before $name] || [dict get $masters_before $name] ne [[$inst getMaster] getName]} {
                foreach iterm [$inst getITerms] {
                    set net [$iterm getNet]
                    if {$net ne "NULL" && ![$net isSpecial]} {
                        dict set touched [$net getName] $net
                    }
                }
            }
        }
        dict for {name net} $touched {
            set wire [$net getWire]
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
            }
        }
        puts "eco: [expr {[llength [$block getInsts]] - $inst_count_before}] cells added, [dict size $touched] nets routed again"

        global_route -end_incremental
        detailed_route \
            -output_drc           $build_dir/eco/drc.rpt \
            -bottom_routing_layer $min_routing_layer \
            -top_routing_layer    $max_routing_layer \
            -verbose              1
        filler_placement $fill_cells
        global_connect

        extract_and_report after
        puts [format "eco: after, setup %.1f ps at SS, hold %.1f ps, %d limit violations, %d on the scan enable's tree" \
            [worst_slack -max -scene SS] [tcl::mathfunc::min {*}[lmap scene {SS FF shift_SS shift_FF} {worst_slack -min -scene $scene}]] \
            [limit_violations $build_dir/eco/after_limits.rpt] [scan_en_slew $build_dir/eco/after_scan_en_slew.rpt]]
        if {$round >= $rounds} {
            break
        }
        set left [expr {[limit_violations $build_dir/eco/after_limits.rpt] \
            + [scan_en_slew $build_dir/eco/after_scan_en_slew.rpt]}]
        if {$left == 0} {
            break
        }
        incr round
        puts "eco: round $round for $left limit violations"
    }
} else {
    puts "eco: nothing to repair, the routed block passes through"
}

# ============================================================================
# Checks and hand-off
# ============================================================================

check_placement -verbose
drt::check_drc -output_file $build_dir/eco/check_drc.rpt
report_clock_skew
report_checks -path_delay max -group_path_count 5 -scenes SS > $build_dir/eco/setup.rpt
report_checks -path_delay min -group_path_count 5 -scenes FF > $build_dir/eco/hold.rpt
check_flow_rules $build_dir/eco/check_setup.rpt

write_db  $build_dir/eco/$design_top.odb
write_def $build_dir/eco/$design_top.def
