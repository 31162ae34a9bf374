# ----------------------------------------------------------------------------
# handoff_sdc.tcl  reference pins of the hand-off port delays
# ----------------------------------------------------------------------------

source flow/settings.tcl

# One mode a session, at the slow corner with the final parasitics
set mode      $::env(HANDOFF_MODE)
set final_dir $build_dir/final

read_views SS
read_db $final_dir/$design_top.odb
read_spef $final_dir/views/${design_top}_SS.spef

# ============================================================================
# Constraints
# ============================================================================

# The mode's constraints resolve their own reference pins while they are read,
# from the propagated tree, and the same helper is asked again below.
set ::clock_tree_built 1
read_sdc [set ${mode}_sdc]
set_propagated_clock [all_clocks]

# ============================================================================
# Reference pins
# ============================================================================

file mkdir $final_dir/handoff
set pins_file [open $final_dir/handoff/${mode}_pins.txt w]
foreach clock [all_clocks] {
    set name  [get_name $clock]
    set words [at_mean_arrival $name]
    if {[llength $words] != 4} {
        error "handoff: $name has no register clock pin on the routed tree"
    }
    set pin [get_full_name [lindex $words 3]]
    puts $pins_file "$name $pin"
    puts [format "handoff: %-5s %-5s mean %8.2f  %s" $mode $name [mean_clock_arrival $name] $pin]
}
close $pins_file
