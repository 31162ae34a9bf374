# ----------------------------------------------------------------------------
# route_detail.tcl  detailed routing, antennas, fill and the routed views
# ----------------------------------------------------------------------------

source flow/settings.tcl
source flow/checks.tcl

read_corner_views {SS FF}
read_db $build_dir/route_global/$design_top.odb
read_modes {SS FF}
source $kit_rc
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_layer-$max_routing_layer

# ============================================================================
# Route
# ============================================================================

detailed_route \
    -output_drc           $build_dir/route_detail/drc.rpt \
    -bottom_routing_layer $min_routing_layer \
    -top_routing_layer    $max_routing_layer \
    -droute_end_iter      64 \
    -verbose              1

# ============================================================================
# Antennas
# ============================================================================

# The kit has no diode cell, so a violation is bridged in metal and the
# touched nets are routed again.
set antenna_count [check_antennas -report_file $build_dir/route_detail/antenna.rpt]
puts "route_detail: $antenna_count antenna violations"
if {$antenna_count > 0} {
    repair_antennas -jumper_only
    detailed_route \
        -output_drc           $build_dir/route_detail/drc.rpt \
        -bottom_routing_layer $min_routing_layer \
        -top_routing_layer    $max_routing_layer \
        -verbose              1
    puts "route_detail: [check_antennas] antenna violations after repair"
}

# ============================================================================
# Fill
# ============================================================================

# Plain fillers only: the taps stay, and decap cells added after routing can
# break spacing to the wires.
filler_placement $fill_cells
global_connect
check_placement -verbose

# ============================================================================
# Reports
# ============================================================================

drt::check_drc -output_file $build_dir/route_detail/check_drc.rpt
extract_parasitics -ext_model_file $kit_rc_rules -for_timing
report_corner_slack {SS FF shift_SS shift_FF}
report_clock_skew
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 5 -scenes SS > $build_dir/route_detail/setup.rpt
report_checks -path_delay min -group_path_count 5 -scenes FF > $build_dir/route_detail/hold.rpt

check_flow_rules $build_dir/route_detail/check_setup.rpt

# ============================================================================
# Hand-off
# ============================================================================

write_db      $build_dir/route_detail/$design_top.odb
write_def     $build_dir/route_detail/$design_top.def
write_verilog -remove_cells [concat [list $tap_master] $fill_cells] $build_dir/route_detail/$design_top.v
