# ----------------------------------------------------------------------------
# route_global.tcl  global routing on M2 to M7 and timing on its wires
# ----------------------------------------------------------------------------

source flow/settings.tcl
source flow/checks.tcl

read_corner_views {SS FF}
read_db $build_dir/cts/$design_top.odb
read_modes {SS FF}
source $kit_rc
set_wire_rc -clock -layer $clock_wire_layer

# ============================================================================
# Layers
# ============================================================================

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_layer-$max_routing_layer

# M2 carries the cell pins and the rails' vias, so it keeps the largest
# reserve for the detailed router. The overflow sits on the horizontal layers
# across the die centre, while the vertical ones stay under a fifth full.
set_global_routing_layer_adjustment M2    $m2_adjustment
set_global_routing_layer_adjustment M3    $m3_adjustment
set_global_routing_layer_adjustment M4-M7 $upper_adjustment

# ============================================================================
# Route
# ============================================================================

global_route \
    -congestion_iterations  100 \
    -congestion_report_file $build_dir/route_global/congestion.rpt \
    -guide_file             $build_dir/route_global/route.guide \
    -verbose

# ============================================================================
# Timing on the routes
# ============================================================================

estimate_parasitics -global_routing
report_corner_slack {SS FF shift_SS shift_FF}

# Paths that the route made late get one round, and the routes follow it
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin 5
detailed_placement
global_route -end_incremental

# The incremental update leaves the repair's nets where they first fit, so
# the whole route is made again over the repaired placement.
global_route \
    -congestion_iterations  100 \
    -congestion_report_file $build_dir/route_global/congestion.rpt \
    -guide_file             $build_dir/route_global/route.guide

estimate_parasitics -global_routing
report_corner_slack {SS FF shift_SS shift_FF}
report_clock_skew
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 5 -scenes SS > $build_dir/route_global/setup.rpt
report_checks -path_delay min -group_path_count 5 -scenes FF > $build_dir/route_global/hold.rpt

global_connect
check_flow_rules $build_dir/route_global/check_setup.rpt

write_db  $build_dir/route_global/$design_top.odb
write_def $build_dir/route_global/$design_top.def
