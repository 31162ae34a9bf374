# ----------------------------------------------------------------------------
# checks.tcl  constraint, macro and supply checks of a stage
# ----------------------------------------------------------------------------

set constraint_messages ""

# Reads an SDC and keeps what it said, so that a name matching nothing can
# fail the stage later.
proc read_constraints {file} {
    global constraint_messages
    with_output_to_variable text [list read_sdc $file]
    puts -nonewline $text
    append constraint_messages $text
}

# Behind the tree both modes are loaded. The functional mode takes the
# corners' scenes and shift mode gets scenes of its own, so that repair also
# sees hold between the clocks, which shift mode runs in phase. The first
# set_mode call replaces the default mode and clears what was read before.
proc read_modes {corners} {
    global func_sdc shift_sdc
    set ::clock_tree_built 1
    set_mode func
    read_constraints $func_sdc
    set_propagated_clock [all_clocks]
    set_mode shift
    foreach corner $corners {
        define_scene shift_$corner -mode shift -liberty [corner_libs $corner]
    }
    read_constraints $shift_sdc
    set_propagated_clock [all_clocks]
    set_mode func
}

proc check_flow_rules {report} {
    global constraint_messages min_routing_layer max_routing_layer
    set block    [ord::get_db_block]
    set tech     [ord::get_db_tech]
    set failures {}

    # Constraints that match nothing
    foreach line [split $constraint_messages "\n"] {
        if {[regexp {not found|does nothing} $line]} {
            lappend failures "constraint: [string trim $line]"
        }
    }

    # Unconstrained endpoints and unclocked registers. Spare flops have their
    # clock pins tied off, so a warning that lists only those passes.
    check_setup -verbose -unconstrained_endpoints -no_clock > $report
    set handle [open $report]
    set warnings {}
    foreach line [split [read $handle] "\n"] {
        if {[regexp {^Warning: (.*)} $line -> message]} {
            lappend warnings [list $message {}]
        } elseif {[llength $warnings] && [regexp {^\s+(\S+)} $line -> pin]} {
            lset warnings end 1 [concat [lindex $warnings end 1] [list $pin]]
        }
    }
    close $handle
    foreach warning $warnings {
        lassign $warning message pins
        set others [lsearch -all -inline -not -regexp $pins {^spare_[0-9]+_[0-9]+_dff/CLK$}]
        if {[llength $pins] == 0 || [llength $others]} {
            lappend failures "timing: $message"
        }
    }

    # Macros inside the core, on the grid, unrotated and apart
    set core  [$block getCoreArea]
    set grid  [$tech getManufacturingGrid]
    set boxes {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set name [$inst getName]
        set box  [$inst getBBox]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            lappend failures "macro: $name is [$inst getPlacementStatus]"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend failures "macro: $name lies outside the core"
        }
        if {[$box xMin] % $grid || [$box yMin] % $grid} {
            lappend failures "macro: $name is off the manufacturing grid"
        }
        if {[$inst getOrient] ni {R0 MY MX R180}} {
            lappend failures "macro: $name is turned [$inst getOrient]"
        }
        foreach other $boxes {
            lassign $other other_name x1 y1 x2 y2
            if {[$box xMin] < $x2 && $x1 < [$box xMax] && [$box yMin] < $y2 && $y1 < [$box yMax]} {
                lappend failures "macro: $name overlaps $other_name"
            }
        }
        lappend boxes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }

    # Every supply pin on its net, and each net with its block pins
    set open_pins 0
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            set kind [$iterm getSigType]
            if {$kind ni {POWER GROUND}} {
                continue
            }
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne $kind} {
                incr open_pins
                if {$open_pins <= 10} {
                    lappend failures "supply: [$inst getName]/[[$iterm getMTerm] getName] is not on a $kind net"
                }
            }
        }
    }
    if {$open_pins > 10} {
        lappend failures "supply: [expr {$open_pins - 10}] more supply pins unconnected"
    }
    foreach name {VDD VSS} {
        set bterm [$block findBTerm $name]
        if {$bterm eq "NULL" || ![llength [$bterm getBPins]]} {
            lappend failures "supply: $name has no block pins"
        }
        if {[catch {check_power_grid -net $name -floorplanning} message]} {
            lappend failures "supply: $name grid is not connected ($message)"
        }
    }

    # Signal pins only on the routing layers
    set low  [[$tech findLayer $min_routing_layer] getRoutingLevel]
    set high [[$tech findLayer $max_routing_layer] getRoutingLevel]
    foreach bterm [$block getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                set level [[$box getTechLayer] getRoutingLevel]
                if {$level < $low || $level > $high} {
                    lappend failures "layer: pin [$bterm getName] on [[$box getTechLayer] getName]"
                }
            }
        }
    }

    foreach failure $failures {
        puts "check: $failure"
    }
    if {[llength $failures]} {
        error "check: [llength $failures] flow rules broken"
    }
    puts "check: constraints, macros, supplies and pin layers clean"
}

# Worst setup and hold endpoint of each scene
proc report_corner_slack {scenes} {
    foreach scene $scenes {
        foreach delay {max min} {
            puts "slack: $scene $delay"
            report_checks -path_delay $delay -scenes $scene -group_path_count 1 -format end
        }
    }
    foreach scene $scenes {
        puts [format "slack: %-8s setup %8.2f tns %9.2f  hold %8.2f tns %9.2f" $scene \
            [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] \
            [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene]]
    }
}

# A routed block is timed as sign-off times it: the parasitics first, since
# the port budgets refer to the mean clock arrival on the extracted tree, then
# the constraints, and the parasitics once more, because the timer keeps the
# reduced nets that it made while the constraints asked for arrivals. The
# names in the SPEF are split at its own divider.
proc read_spef_divided {spef} {
    set handle [open $spef]
    set divider ""
    while {[gets $handle line] >= 0 && $divider eq ""} {
        regexp {^\*DIVIDER\s+(\S)} $line -> divider
    }
    close $handle
    if {$divider eq ""} {
        error "read_extracted: $spef has no *DIVIDER line"
    }
    set_hierarchy_separator $divider
    read_spef $spef
    set_hierarchy_separator /
}

proc read_extracted {spef sdc} {
    read_spef_divided $spef
    set ::clock_tree_built 1
    read_constraints $sdc
    set_propagated_clock [all_clocks]
    set_operating_conditions -analysis_type on_chip_variation
    set ::sta_recovery_removal_checks_enabled 1
    set ::sta_gated_clock_checks_enabled 1
    read_spef_divided $spef
}
