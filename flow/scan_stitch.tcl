# ----------------------------------------------------------------------------
# scan_stitch.tcl  scan chains by location, lockups, scan_en tree
# ----------------------------------------------------------------------------

source flow/settings.tcl
source flow/checks.tcl

read_views SS
read_db $build_dir/place_global/$design_top.odb
read_constraints $func_sdc
source $kit_rc
set_routing_layers -signal $min_routing_layer-$max_routing_layer

set block [ord::get_db_block]
set db    [ord::get_db]

# ============================================================================
# Scan flops and their clock domains
# ============================================================================

# Walk back from a clock pin through buffers, inverters and clock gates to the
# clock port that feeds it.
proc clock_port {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver "NULL"
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} {
                set driver $term
            }
        }
        if {$driver eq "NULL"} {
            break
        }
        set inst   [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            break
        }
    }
    error "scan_stitch: no clock port behind [[$iterm getInst] getName]"
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        lassign [centre $inst] x y
        lappend flops [list $inst [clock_port [$inst findITerm CLK]] $x $y]
    }
}
set flop_count [llength $flops]

# ============================================================================
# Order by location
# ============================================================================

# A serpentine through one vertical strip per chain keeps each chain local.
# The pclk flops form one block where the first of them falls, so that only
# the two hops at its ends change domain.
set die_box   [$block getDieArea]
set strip     [expr {double([$die_box dx]) / $scan_chain_count}]
set keyed     {}
foreach flop $flops {
    lassign $flop inst domain x y
    set column [expr {min(int($x / $strip), $scan_chain_count - 1)}]
    set along  [expr {$column % 2 ? -$y : $y}]
    lappend keyed [list $column $along [$inst getName] $flop]
}
set ordered {}
foreach entry [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 $keyed]]] {
    lappend ordered [lindex $entry 3]
}

set core_flops {}
set apb_flops  {}
set apb_at     -1
foreach flop $ordered {
    if {[lindex $flop 1] eq "clk"} {
        lappend core_flops $flop
    } else {
        if {$apb_at < 0} {
            set apb_at [llength $core_flops]
        }
        lappend apb_flops $flop
    }
}
if {$apb_at < 0} {
    set ordered $core_flops
} else {
    set ordered [concat [lrange $core_flops 0 [expr {$apb_at - 1}]] $apb_flops [lrange $core_flops $apb_at end]]
}

# ============================================================================
# Stitch
# ============================================================================

proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
        $iterm connect $net
    }
    return $net
}

proc port_net {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $bterm connect $net
    }
    return $net
}

# The tie cells that held scan_out low in the RTL lose their loads here
proc free_port {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        return
    }
    $bterm disconnect
    if {[llength [$net getBTerms]]} {
        return
    }
    set loads 0
    set ties {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
            lappend ties [$iterm getInst]
        } elseif {![$iterm isOutputSignal]} {
            incr loads
        }
    }
    if {!$loads} {
        foreach tie $ties {
            odb::dbInst_destroy $tie
        }
        odb::dbNet_destroy $net
    }
}

set lockup_cell [$db findMaster $lockup_master]
set chain_file  [open $build_dir/scan_stitch/chains.txt w]
puts $chain_file [format "%-5s %-6s %-6s %-8s %s" chain index domain inverted instance]

set base    [expr {$flop_count / $scan_chain_count}]
set extra   [expr {$flop_count % $scan_chain_count}]
set next    0
set lockups 0
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set length [expr {$base + ($chain < $extra ? 1 : 0)}]
    set members [lrange $ordered $next [expr {$next + $length - 1}]]
    incr next $length

    set source [port_net "scan_in\[$chain\]"]
    set source_domain ""
    set source_clock "NULL"
    set inverted 0
    set index 0
    foreach flop $members {
        lassign $flop inst domain x y

        # A lockup latch on the launching flop's clock holds the bit for
        # half a cycle on every hop between clk and pclk flops.
        if {$source_domain ne "" && $domain ne $source_domain} {
            set latch_name "scan_lockup_${chain}_$index"
            set latch [odb::dbInst_create $block $lockup_cell $latch_name]
            [$latch findITerm D]   connect $source
            [$latch findITerm CLK] connect $source_clock
            set source [odb::dbNet_create $block "${latch_name}_q"]
            [$latch findITerm Q] connect $source
            $latch setLocation $x $y
            $latch setPlacementStatus PLACED
            puts $chain_file [format "%-5d %-6d %-6s %-8d %s" $chain $index $source_domain $inverted $latch_name]
            incr lockups
        }

        [$inst findITerm SI] connect $source
        puts $chain_file [format "%-5d %-6d %-6s %-8d %s" $chain $index $domain $inverted [$inst getName]]

        # SDFH drives QN only, so each flop inverts the bit it passes on
        set source        [output_net $inst QN]
        set source_domain $domain
        set source_clock  [[$inst findITerm CLK] getNet]
        set inverted      [expr {!$inverted}]
        incr index
    }

    set port "scan_out\[$chain\]"
    free_port $port
    [$block findBTerm $port] connect $source
    puts $chain_file [format "%-5d %-6s %-6s %-8d %s" $chain out - $inverted $port]
}
close $chain_file
puts "scan_stitch: $flop_count flops in $scan_chain_count chains of $base to [expr {$base + ($extra ? 1 : 0)}], $lockups lockup latches"

# ============================================================================
# Scan enable tree
# ============================================================================

# Placement repair may have buffered scan_en already. That tree is taken
# down to its sinks and rebuilt in chain order: leaves of at most 32 loads,
# which keeps each group local, then levels until the port drives 32 or fewer.
set fanout_limit 32
set enable_net   [port_net scan_en]
set loads        {}
set old_buffers  {}
set old_nets     {}
set pending      [list $enable_net 0]
while {[llength $pending]} {
    lassign $pending net parity
    set pending [lrange $pending 2 end]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst   [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|HB|INV)} $master]} {
            set out [[$inst findITerm Y] getNet]
            lappend old_buffers $inst
            lappend old_nets $out
            lappend pending $out [expr {[string match INV* $master] ? !$parity : $parity}]
        } elseif {$parity} {
            error "scan_stitch: [$inst getName] takes an inverted scan_en"
        } else {
            lappend loads $iterm
        }
    }
}
foreach inst $old_buffers {
    odb::dbInst_destroy $inst
}

set rank {}
set position 0
foreach flop $ordered {
    dict set rank [[lindex $flop 0] getName] $position
    incr position
}
set keyed {}
foreach iterm $loads {
    set name [[$iterm getInst] getName]
    lappend keyed [list [expr {[dict exists $rank $name] ? [dict get $rank $name] : 0}] $iterm]
}
set loads {}
foreach entry [lsort -integer -index 0 $keyed] {
    lappend loads [lindex $entry 1]
}

set level 0
set buffer_cell [$db findMaster BUFx4_ASAP7_75t_R]
while {[llength $loads] > $fanout_limit} {
    set drivers {}
    for {set start 0} {$start < [llength $loads]} {incr start $fanout_limit} {
        set group  [lrange $loads $start [expr {$start + $fanout_limit - 1}]]
        set name   "scan_en_tree_${level}_[expr {$start / $fanout_limit}]"
        set buffer [odb::dbInst_create $block $buffer_cell $name]
        set net    [odb::dbNet_create $block "${name}_y"]
        set sum_x 0
        set sum_y 0
        foreach iterm $group {
            $iterm disconnect
            $iterm connect $net
            lassign [centre [$iterm getInst]] x y
            incr sum_x $x
            incr sum_y $y
        }
        [$buffer findITerm Y] connect $net
        [$buffer findITerm A] connect $enable_net
        $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
        $buffer setPlacementStatus PLACED
        lappend drivers [$buffer findITerm A]
    }
    set loads $drivers
    incr level
}
foreach net $old_nets {
    odb::dbNet_destroy $net
}
puts "scan_stitch: scan_en tree of $level levels replaces [llength $old_buffers] buffers, [llength $loads] loads on the port"

global_connect

# ============================================================================
# Timing and checks
# ============================================================================

estimate_parasitics -placement
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay max -group_path_count 5 > $build_dir/scan_stitch/setup.rpt

check_flow_rules $build_dir/scan_stitch/check_setup.rpt

# ============================================================================
# Hand-off
# ============================================================================

file mkdir $build_dir/place
write_db      $build_dir/scan_stitch/$design_top.odb
write_def     $build_dir/place/$design_top.def
write_verilog -remove_cells [list $tap_master] $build_dir/place/$design_top.v
file copy -force $build_dir/scan_stitch/chains.txt $build_dir/place/chains.txt
