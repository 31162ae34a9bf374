# ----------------------------------------------------------------------------
# path_dump.tcl  every failing setup endpoint of a routed block, one line each
# ----------------------------------------------------------------------------
#
# Times a final database at one corner with its extracted parasitics and the
# functional constraints given, and writes for each endpoint whose worst path
# has less setup slack than DUMP_SLACK_MAX (ps, 0 by default): slack in ps,
# endpoint, startpoint, path group, and the library cells of its data path
# from the launch onwards. scripts/path_classes.py sorts them by class.
#
# Environment: DUMP_DB (database), DUMP_SDC, DUMP_SPEF, DUMP_CORNER (SS),
# DUMP_OUT (endpoint list), DUMP_REPORT (worst paths, full), DUMP_FLAVOURS
# (the cell flavours whose Liberty is read, by default R L SL), DUMP_SLACK_MAX

source flow/settings.tcl
source flow/checks.tcl

set corner SS
if {[info exists ::env(DUMP_CORNER)]} { set corner $::env(DUMP_CORNER) }
set cell_flavours {R L SL}
if {[info exists ::env(DUMP_FLAVOURS)]} { set cell_flavours $::env(DUMP_FLAVOURS) }

read_views $corner
read_db $::env(DUMP_DB)
# The port budgets refer to the clock's arrival on the built tree
set ::clock_tree_built 1
read_constraints $::env(DUMP_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(DUMP_SPEF)

set slack_max 0
if {[info exists ::env(DUMP_SLACK_MAX)]} { set slack_max $::env(DUMP_SLACK_MAX) }
set ends [find_timing_paths -path_delay max -group_path_count 1000000 \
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
                   [$path_end path_group_name] [join [lreverse $cells] ,]]
}
close $out
puts "path_dump: [llength $ends] endpoints below $slack_max ps at $corner"
report_tns
report_wns
report_checks -path_delay max -group_path_count 10 -fields {cap slew fanout} -digits 1 \
    > $::env(DUMP_REPORT)
