# ----------------------------------------------------------------------------
# place_detail.tcl  repair and legalization after stitching
# ----------------------------------------------------------------------------

source flow/settings.tcl
source flow/checks.tcl

read_views SS
# A variant with spare cells places them between stitching and legalization
set placed_from [expr {[info exists spare_group] ? "spares" : "scan_stitch"}]
read_db $build_dir/$placed_from/$design_top.odb
read_constraints $func_sdc
source $kit_rc
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# Every switching port meets a buffer first, which the repairs keep, so
# that the outside drive and load stay off the logic. Clocks get their trees.
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_R

# Repair before legalizing
estimate_parasitics -placement
report_worst_slack -max
repair_design
repair_timing -setup

detailed_placement
optimize_mirroring
check_placement -verbose

global_connect
check_power_grid -net VDD
check_power_grid -net VSS

estimate_parasitics -placement
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 5 > $build_dir/place_detail/setup.rpt

check_flow_rules $build_dir/place_detail/check_setup.rpt

write_db  $build_dir/place_detail/$design_top.odb
write_def $build_dir/place_detail/$design_top.def
