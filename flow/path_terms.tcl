# ----------------------------------------------------------------------------
# path_terms.tcl  worst setup paths with their wires and placement
# ----------------------------------------------------------------------------

source flow/settings.tcl
source flow/checks.tcl

# ============================================================================
# Views, layout and parasitics
# ============================================================================

set corner SS
if {[info exists ::env(TERMS_CORNER)]} { set corner $::env(TERMS_CORNER) }
set cell_flavours {R L SL}
if {[info exists ::env(TERMS_FLAVOURS)]} { set cell_flavours $::env(TERMS_FLAVOURS) }

read_views $corner
read_db $::env(TERMS_DB)

# The port budgets refer to the mean clock arrival on the built tree, so the
# parasitics are read ahead of the constraints. They are read again after
# them because the timer keeps the reduced nets that it made before the
# port loads were set.
read_spef $::env(TERMS_SPEF)
set ::clock_tree_built 1
read_constraints $::env(TERMS_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(TERMS_SPEF)

# ============================================================================
# Endpoints
# ============================================================================

# The worst endpoints of this layout, then those named in TERMS_ENDPOINTS,
# so that two layouts can be read on the same endpoints
set count 50
if {[info exists ::env(TERMS_COUNT)]} { set count $::env(TERMS_COUNT) }

set worst [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1]
set worst [lsort -real -command {apply {{a b} {expr {[$a slack] < [$b slack] ? -1 : 1}}}} $worst]
set endpoints {}
set out [open $::env(TERMS_OUT).endpoints w]
foreach path_end [lrange $worst 0 [expr {$count - 1}]] {
    lappend endpoints [get_full_name [$path_end pin]]
    puts $out [lindex $endpoints end]
}
close $out

set missing 0
if {[info exists ::env(TERMS_ENDPOINTS)] && $::env(TERMS_ENDPOINTS) ne ""} {
    set list [open $::env(TERMS_ENDPOINTS)]
    foreach name [split [read $list] "\n"] {
        set name [string trim $name]
        if {$name eq "" || [string index $name 0] eq "#" || $name in $endpoints} continue
        if {[get_pins -quiet $name] eq "" && [get_ports -quiet $name] eq ""} {
            puts "path_terms: endpoint $name not in this layout"
            incr missing
            continue
        }
        lappend endpoints $name
    }
    close $list
}

# Every endpoint within TERMS_NEAR ps of failing, in the endpoint list format
# that scripts/path_classes.py reads
set near 100
if {[info exists ::env(TERMS_NEAR)]} { set near $::env(TERMS_NEAR) }
set near_ends [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
                   -slack_max $near]
set out [open $::env(TERMS_OUT).near w]
puts $out "# slack_ps endpoint startpoint group cells"
foreach path_end $near_ends {
    set slack [expr {[$path_end slack] * 1e12}]
    set path  [$path_end path]
    set start [[$path start_path] pin]
    set cells {}
    set last  ""
    foreach pin [$path pins] {
        if {![$pin is_top_level_port]} {
            set inst [$pin instance]
            if {[get_full_name $inst] ne $last} {
                lappend cells [get_name [$inst liberty_cell]]
                set last [get_full_name $inst]
            }
        }
        if {$pin eq $start} break
    }
    puts $out [format "%.1f %s %s %s %s" $slack [get_full_name [$path_end pin]] [get_full_name $start] \
                   [$path_end path_group_name] [join [lreverse $cells] ,]]
}
close $out

set targets {}
foreach name $endpoints {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} { set pin [get_ports $name] }
    lappend targets $pin
}

# ============================================================================
# Paths
# ============================================================================

report_checks -path_delay max -to $targets -group_path_count [llength $targets] \
    -endpoint_path_count 1 -format full_clock_expanded -fields {input_pin cap slew fanout} \
    -digits 5 > $::env(TERMS_OUT).rpt

# ============================================================================
# Pins on the paths
# ============================================================================

# Every pin of the launch clock, data and capture clock paths above, with its
# net's routed length and the cell's place, for the split into cell and wire
set block  [ord::get_db_block]
set per_um [expr {double([$block getDbUnitsPerMicron])}]
set pins   [dict create]
set paths  [find_timing_paths -path_delay max -to $targets -group_path_count [llength $targets] \
                -endpoint_path_count 1]
foreach path_end $paths {
    foreach pin [[$path_end path] pins] { dict set pins [get_full_name $pin] $pin }
    set clock_path [$path_end target_clk_path]
    if {$clock_path ne "NULL" && $clock_path ne ""} {
        foreach pin [$clock_path pins] { dict set pins [get_full_name $pin] $pin }
    }
}

set unread 0
set out [open $::env(TERMS_OUT).pins w]
puts $out "# pin direction master x_um y_um net routed_um fanout"
dict for {name pin} $pins {
    set direction [get_property $pin direction]
    if {[$pin is_top_level_port]} {
        set master port
        set x -
        set y -
        set net_name [get_full_name [get_nets -quiet -of_objects $pin]]
    } else {
        set inst [$block findInst [get_full_name [$pin instance]]]
        set master [[$inst getMaster] getName]
        lassign [$inst getLocation] x y
        set x [format %.3f [expr {$x / $per_um}]]
        set y [format %.3f [expr {$y / $per_um}]]
        set net_name [get_full_name [$pin net]]
    }
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        puts "path_terms: pin $name has no net in the layout"
        incr unread
        continue
    }
    set wire   [$net getWire]
    set length [expr {$wire eq "NULL" ? 0.0 : [$wire getLength] / $per_um}]
    set fanout [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
    puts $out [format "%s %s %s %s %s %s %.2f %d" $name $direction $master $x $y $net_name $length $fanout]
}
close $out

puts "path_terms: [llength $targets] endpoints, [dict size $pins] pins, $missing endpoints missing, $unread pins unread"
puts "path_terms: [llength $near_ends] endpoints within $near ps of failing"
report_worst_slack -max -digits 4
if {$missing > 0 || $unread > 0} { exit 1 }
