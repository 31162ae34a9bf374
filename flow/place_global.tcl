# ----------------------------------------------------------------------------
# place_global.tcl  timing-driven global placement
# ----------------------------------------------------------------------------

source flow/settings.tcl

read_views SS
read_db $build_dir/pdn/$design_top.odb
read_sdc $func_sdc
source $kit_rc
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# Timing weights help here: the stream band's port registers and the state
# loop are the paths that the placement must keep short. Routability swells
# cells where the crossbar meets the table macros, which otherwise packs the
# die centre beyond what the router can fill.
global_placement -timing_driven -routability_driven -density $place_density -random_seed $place_seed

estimate_parasitics -placement
report_worst_slack -max
report_tns

write_db $build_dir/place_global/$design_top.odb
