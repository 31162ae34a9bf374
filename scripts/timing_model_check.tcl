# ----------------------------------------------------------------------------
# timing_model_check.tcl  flat port paths for the Liberty view check
# ----------------------------------------------------------------------------

source flow/settings.tcl

set corner  $::env(MODEL_CHECK_CORNER)
set netlist $::env(MODEL_CHECK_NETLIST)
set spef    $::env(MODEL_CHECK_SPEF)
set sdc     $::env(MODEL_CHECK_SDC)
set report  $::env(MODEL_CHECK_REPORT)

# ============================================================================
# Design at one corner
# ============================================================================

foreach lib [corner_libs $corner] {
    read_liberty $lib
}
read_verilog $netlist
link_design $design_top
read_spef $spef

# The port budgets reference the mean clock arrival, which the SDC helper
# measures only once it is told that the tree exists.
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# ============================================================================
# Port groups
# ============================================================================

set groups [dict create \
    stream_in  [get_ports {s_axis_tdata[*] s_axis_tkeep[*] s_axis_tlast s_axis_tuser[*] s_axis_tvalid m_axis_tready}] \
    apb_in     [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}] \
    stream_out [get_ports {m_axis_tdata[*] m_axis_tkeep[*] m_axis_tlast m_axis_tuser[*] m_axis_tvalid s_axis_tready}] \
    apb_out    [get_ports {apb_prdata[*] apb_pready apb_pslverr}]]

# ============================================================================
# Worst paths of each port and edge
# ============================================================================

# An input keeps the worst setup and hold path of each capture clock. An
# output keeps four paths, because the reset ports reach s_axis_tready,
# m_axis_tvalid and apb_pready through logic and may rank ahead of the
# registers.
proc report_ports {out groups suffix} {
    dict for {group ports} $groups {
        if {![string match *_$suffix $group]} continue
        foreach port $ports {
            set name [get_full_name $port]
            foreach edge {rise fall} {
                puts $out "@@ $group $name $edge"
                if {$suffix eq "in"} {
                    set query [list report_checks -path_delay min_max -${edge}_from $port]
                } else {
                    set query [list report_checks -path_delay min_max -${edge}_to $port \
                        -group_path_count 4 -endpoint_path_count 4]
                }
                with_output_to_variable text [concat $query -format full_clock_expanded -fields {{slew cap}} -digits 4]
                puts $out $text
            }
        }
    }
}

set out [open $report w]
puts $out "corner $corner"
report_ports $out $groups in

# The view's clock-to-output arcs are cell delays, which the level above
# derates like any other, so they are written without the block's derates.
# The outputs are timed the same way.
unset_timing_derate
puts $out "@@ derates unset"
report_ports $out $groups out

puts $out "@@ end"
close $out
