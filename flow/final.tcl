# ----------------------------------------------------------------------------
# final.tcl  final database, netlist, abstract and parasitics
# ----------------------------------------------------------------------------

source flow/settings.tcl
source flow/checks.tcl

read_corner_views {SS FF}
read_db $build_dir/eco/$design_top.odb
read_modes {SS FF}
source $kit_rc

set final_dir $build_dir/final
file mkdir $final_dir/views

# ============================================================================
# Layout and netlist
# ============================================================================

# The database and DEF are written ahead of extraction, which drops the
# router's patches.
write_db      $final_dir/$design_top.odb
write_def     $final_dir/$design_top.def
write_verilog -remove_cells [concat [list $tap_master] $fill_cells] $final_dir/$design_top.v

# ============================================================================
# Abstract
# ============================================================================

write_abstract_lef -bloat_occupied_layers $final_dir/views/$design_top.lef

# ============================================================================
# Parasitics
# ============================================================================

# The kit has one set of extraction rules for all corners, so each corner's
# file holds the same extraction.
extract_parasitics -ext_model_file $kit_rc_rules
foreach corner {SS TT FF} {
    write_spef $final_dir/views/${design_top}_$corner.spef
}

read_spef $final_dir/views/${design_top}_SS.spef
report_corner_slack {SS FF shift_SS shift_FF}
report_clock_skew
report_checks -path_delay max -group_path_count 5 -scenes SS > $final_dir/setup.rpt
report_checks -path_delay min -group_path_count 5 -scenes FF > $final_dir/hold.rpt

# ============================================================================
# Pin order
# ============================================================================

# The hand-off constraints are written from the routed block afterwards
file copy -force $build_dir/floorplan/pin_order.txt $final_dir/views/pin_order.txt
