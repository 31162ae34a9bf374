# ----------------------------------------------------------------------------
# path_dump.tcl  every failing endpoint of a routed block, one line each
# ----------------------------------------------------------------------------
#
# Times a final database at one corner with its extracted parasitics and the
# functional constraints given, and writes for each endpoint whose worst path
# has less slack than DUMP_SLACK_MAX (ps, 0 by default): slack in ps,
# endpoint, startpoint, path group, and the library cells of its data path
# from the launch onwards. scripts/path_classes.py sorts them by class.
#
# Environment: DUMP_DB (database) or DUMP_DEF, DUMP_SDC, DUMP_SPEF,
# DUMP_PATH_DELAY (max for setup, the default, or min for hold), DUMP_CORNER
# (SS for setup, FF for hold), DUMP_OUT (endpoint list), DUMP_REPORT (worst
# paths, full), DUMP_FLAVOURS (the cell flavours whose Liberty is read, by
# default R L SL), DUMP_SLACK_MAX

source flow/settings.tcl
source flow/checks.tcl

set path_delay max
if {[info exists ::env(DUMP_PATH_DELAY)]} { set path_delay $::env(DUMP_PATH_DELAY) }
if {$path_delay ni {max min}} { error "path_dump: DUMP_PATH_DELAY is $path_delay, not max or min" }
set corner [dict get {max SS min FF} $path_delay]
if {[info exists ::env(DUMP_CORNER)]} { set corner $::env(DUMP_CORNER) }
set cell_flavours {R L SL}
if {[info exists ::env(DUMP_FLAVOURS)]} { set cell_flavours $::env(DUMP_FLAVOURS) }

# ============================================================================
# Views, layout, parasitics and constraints
# ============================================================================

# The layout is read from a DEF in the open timer, which cannot read the
# layout tool's database and sets no dont-use list before a design exists.
if {[info exists ::env(DUMP_DEF)]} {
    read_lefs
    foreach lib [corner_libs $corner] { read_liberty $lib }
    read_def $::env(DUMP_DEF)
} else {
    read_views $corner
    read_db $::env(DUMP_DB)
}

read_extracted $::env(DUMP_SPEF) $::env(DUMP_SDC)

foreach clock [all_clocks] {
    set words [at_mean_arrival [get_name $clock]]
    if {[llength $words] == 4} {
        puts "path_dump: [get_name $clock] port budgets from [get_full_name [lindex $words 3]]"
    }
}

# ============================================================================
# Endpoints
# ============================================================================

# The open timer has no path group method, so the group is named as the
# layout tool names it
proc group_name {path_end} {
    if {![catch {$path_end path_group_name} name]} { return $name }
    if {[$path_end is_path_delay]} { return "path delay" }
    if {[$path_end is_gated_clock]} { return "gated clock" }
    if {[$path_end check_role] in {recovery removal}} { return asynchronous }
    return [get_name [$path_end target_clk]]
}

set slack_max 0
if {[info exists ::env(DUMP_SLACK_MAX)]} { set slack_max $::env(DUMP_SLACK_MAX) }
set ends [find_timing_paths -path_delay $path_delay -group_path_count 1000000 \
              -endpoint_path_count 1 -slack_max $slack_max]
set out [open $::env(DUMP_OUT) w]
puts $out "# slack_ps endpoint startpoint group cells"
foreach path_end $ends {
    set path  [$path_end path]
    set start [[$path start_path] pin]
    # Pins run from the endpoint back to the clock source: keep the data
    # path, from the launch pin to the endpoint, in its own order.
    set cells {}
    set last  ""
    foreach pin [$path pins] {
        if {![$pin is_top_level_port]} {
            set inst [$pin instance]
            set name [get_full_name $inst]
            if {$name ne $last} {
                lappend cells [get_name [$inst liberty_cell]]
                set last $name
            }
        }
        if {$pin eq $start} { break }
    }
    puts $out [format "%.1f %s %s %s %s" [expr {[$path_end slack] * 1e12}] \
                   [get_full_name [$path_end pin]] [get_full_name $start] \
                   [group_name $path_end] [join [lreverse $cells] ,]]
}
close $out
puts "path_dump: [llength $ends] endpoints below $slack_max ps at $corner, path delay $path_delay"
report_tns -$path_delay
report_wns -$path_delay
report_worst_slack -$path_delay -digits 4
report_checks -path_delay $path_delay -group_path_count 10 -fields {cap slew fanout} -digits 1 \
    > $::env(DUMP_REPORT)
