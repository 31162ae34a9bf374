# ----------------------------------------------------------------------------
# timing_model.tcl  Liberty view of the block at one corner
# ----------------------------------------------------------------------------

source flow/settings.tcl

# One corner a session: with several loaded, each view would take the slow
# corner's clock-to-output and hide hold at the level above.
set corner    $::env(VIEW_CORNER)
set final_dir $build_dir/final

read_views $corner
read_db $final_dir/$design_top.odb

# The driving cells name the slow library and would count into every arc,
# so the view is written from a copy of the constraints without them.
set source_file [open $func_sdc]
set model_sdc   $final_dir/func_model.sdc
set target_file [open $model_sdc w]
foreach line [split [read $source_file] "\n"] {
    if {![string match set_driving_cell* $line]} {
        puts $target_file $line
    }
}
close $source_file
close $target_file

# Parasitics first, so that the port budgets refer to the extracted clock
# arrival
read_spef $final_dir/views/${design_top}_$corner.spef
set ::clock_tree_built 1
read_sdc $model_sdc
set_propagated_clock [all_clocks]

write_timing_model -library_name ${design_top}_$corner $final_dir/views/${design_top}_$corner.lib
