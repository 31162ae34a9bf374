# ----------------------------------------------------------------------------
# cts.tcl  clock trees, macro clocks and repair at two corners
# ----------------------------------------------------------------------------

source flow/settings.tcl
source flow/checks.tcl

read_corner_views {SS FF}
read_db $build_dir/place_detail/$design_top.odb
read_constraints $func_sdc
source $kit_rc
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $min_routing_layer-$max_routing_layer

set block [ord::get_db_block]

# ============================================================================
# Macro clock pins off the tree
# ============================================================================

# The tree builder puts the macros on a tree of their own, clocked well ahead
# of the registers. Their free clock pins come off now and join the register
# tree at its nearest leaf once it stands. A pin behind its own clock gate
# stays, since the gate is a sink of the register tree and its branch is
# balanced with it.
proc gated_net {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
            return 1
        }
    }
    return 0
}

set macro_clocks {}
set gated_pins   0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [[$iterm getMTerm] getName] ni {clk wclk rclk}} {
            continue
        }
        if {[gated_net $net]} {
            incr gated_pins
            continue
        }
        lappend macro_clocks [list $iterm $net]
        $iterm disconnect
    }
}
puts "cts: [llength $macro_clocks] macro clock pins held off the tree, $gated_pins behind their gates"

# ============================================================================
# Trees
# ============================================================================

# The sink slew is aimed at the slow corner, which leaves room under the
# 60 ps that sign-off allows at the typical one.
set clock_buffers {BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R BUFx16f_ASAP7_75t_R}

clock_tree_synthesis \
    -buf_list      $clock_buffers \
    -root_buf      BUFx16f_ASAP7_75t_R \
    -max_sink_slew 55 \
    -max_skew      30 \
    -no_inverters

# ============================================================================
# Macro clock pins on the register tree
# ============================================================================

# Nets that a clock net feeds through tree buffers, without passing a gate
proc buffered_nets {net} {
    set found   {}
    set pending [list $net]
    while {[llength $pending]} {
        set current [lindex $pending 0]
        set pending [lrange $pending 1 end]
        lappend found $current
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[regexp {^BUF} [[$inst getMaster] getName]]} {
                lappend pending [[$inst findITerm Y] getNet]
            }
        }
    }
    return $found
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return "NULL"
}

# A leaf is a net that drives register clock pins
proc is_leaf {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
            return 1
        }
    }
    return 0
}

# Each macro gets a buffer of its own at its clock pins, fed from the net
# above the nearest leaf buffer, so that it is clocked with that leaf's
# registers and the long wire to the macro edge stays on the stronger level.
set macro_pins {}
foreach entry $macro_clocks {
    lassign $entry iterm net
    dict lappend macro_pins [[$iterm getInst] getName] $entry
}

dict for {name entries} $macro_pins {
    lassign [lindex $entries 0] iterm net
    lassign [$iterm getAvgXY] found pin_x pin_y
    set best      "NULL"
    set best_dist 0
    foreach candidate [buffered_nets $net] {
        if {![is_leaf $candidate]} {
            continue
        }
        set driver [driver_of $candidate]
        if {$driver eq "NULL" || [$driver getInst] eq "NULL"} {
            continue
        }
        lassign [$driver getAvgXY] found x y
        set dist [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$best eq "NULL" || $dist < $best_dist} {
            set best      $driver
            set best_dist $dist
        }
    }
    if {$best eq "NULL"} {
        error "cts: no leaf of the register tree for $name"
    }
    set leaf_buffer [$best getInst]
    set feed [[$leaf_buffer findITerm A] getNet]
    set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] "${name}_clkbuf"]
    set macro_net [odb::dbNet_create $block "${name}_clk"]
    $macro_net setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $macro_net
    foreach entry $entries {
        [lindex $entry 0] connect $macro_net
    }
    $buffer setLocation $pin_x $pin_y
    $buffer setPlacementStatus PLACED
    puts [format "cts: %s clocked beside leaf %s, %.1f um away" $name [$leaf_buffer getName] [dbu_um $best_dist]]
}

# ============================================================================
# Small clocks
# ============================================================================

# The tree builder may leave a clock of a few registers on its port net.
# Such a clock still gets one buffer, so that its pins see a driven tree.
foreach port {clk pclk} {
    set net [[$block findBTerm $port] getNet]
    set direct 0
    foreach iterm [$net getITerms] {
        if {![regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
            incr direct
        }
    }
    if {$direct} {
        puts "cts: $port drives $direct pins directly, buffered"
        insert_buffer -net [get_nets [$net getName]] -buffer_cell BUFx4_ASAP7_75t_R \
            -buffer_name ${port}_root -net_name ${port}_root
    }
}

# ============================================================================
# pclk in phase with clk
# ============================================================================

# Shift mode runs both clocks in phase from their ports and times the APB
# crossings between them. The pclk tree is three levels deep and reaches its
# registers 200 to 300 ps before the clk tree does, so a chain of buffers at
# its root delays it to the same mean arrival at the slow corner.
set ::clock_tree_built 1

proc arrival_gap {} {
    estimate_parasitics -placement
    set clk_mean  [::clock_arrival::mean [dict get [::clock_arrival::sinks clk] SS]]
    set pclk_mean [::clock_arrival::mean [dict get [::clock_arrival::sinks pclk] SS]]
    return [expr {$clk_mean - $pclk_mean}]
}

proc delay_pclk {} {
    set net [[[ord::get_db_block] findBTerm pclk] getNet]
    insert_buffer -net [get_nets [$net getName]] -buffer_cell BUFx4_ASAP7_75t_R \
        -buffer_name pclk_delay -net_name pclk_delay
}

# Each buffer adds its wire as well, so the gap is measured after every one
# and the chain ends within about half a buffer of clk.
set gap   [arrival_gap]
set count 0
puts [format "cts: pclk arrives %.1f ps before clk" $gap]
while {$gap > 12.0 && $count < 20} {
    delay_pclk
    incr count
    set gap [arrival_gap]
}
puts [format "cts: %d buffers at the pclk root, pclk now %.1f ps before clk" $count $gap]

# ============================================================================
# Port budgets behind the tree
# ============================================================================

set constraint_messages ""
read_modes {SS FF}
estimate_parasitics -placement

report_clock_skew
report_corner_slack {SS FF shift_SS shift_FF}

# ============================================================================
# Repair
# ============================================================================

repair_design
repair_timing -setup -setup_margin 10
repair_timing -hold -hold_margin 10
detailed_placement
check_placement -verbose

global_connect

# ============================================================================
# Reports
# ============================================================================

estimate_parasitics -placement
report_corner_slack {SS FF shift_SS shift_FF}
report_clock_skew
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 5 -corner SS > $build_dir/cts/setup.rpt
report_checks -path_delay min -group_path_count 5 -corner FF > $build_dir/cts/hold.rpt

check_flow_rules $build_dir/cts/check_setup.rpt

write_db  $build_dir/cts/$design_top.odb
write_def $build_dir/cts/$design_top.def
