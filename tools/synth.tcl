# ----------------------------------------------------------------------------
# synth.tcl  gatesyn synthesis of vouzela_fw at the slow corner
# ----------------------------------------------------------------------------

source flow/settings.tcl

set top      $design_top
set out_dir  $::env(SYNTH_OUT_DIR)

set_thread_count $::env(SYNTH_THREADS)

# ============================================================================
# Libraries
# ============================================================================

# Slow corner, standard cells first since the first file sets the units, and
# the macros last
foreach lib [corner_libs SS] {
    read_liberty $lib
}
read_lef $kit_tech_lef
foreach flavour $cell_flavours {
    read_lef [dict get $kit_cell_lef $flavour]
}
foreach lef $kit_macro_lefs {
    read_lef $lef
}

set_dont_use $dont_use_cells

# ============================================================================
# Sources
# ============================================================================

set sources {}
set list_file [open $::env(SYNTH_SOURCES)]
foreach line [split [read $list_file] "\n"] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
        continue
    }
    if {[string match "+incdir+*" $line]} {
        read_rtl -include [string range $line 8 end]
    } elseif {[string match "+define+*" $line]} {
        read_rtl -define [string range $line 8 end]
    } else {
        lappend sources $line
    }
}
close $list_file

# The simulation models of the macros may be among the sources: the macros
# stay instances of their Liberty cells.
foreach lib $kit_macro_libs {
    read_rtl -blackbox [file rootname [file tail $lib]]
}
read_rtl -top $top {*}$sources

# ============================================================================
# Rules
# ============================================================================

# Registers pair by name with the RTL, and none holds its complement, so
# that the equivalence and structure checks can follow every one.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# ============================================================================
# Constraints and wires
# ============================================================================

read_sdc -read_dir $::env(SYNTH_SDC_DIR) $func_sdc
flow_source $kit_rc

# ============================================================================
# Build
# ============================================================================

synthesize -stages $out_dir/stages

write_netlist $out_dir/$top.v
report_cell_usage  > $out_dir/cell_usage.rpt
report_design_area > $out_dir/area.rpt
report_checks -path_count 5 > $out_dir/timing.rpt
report_wns > $out_dir/wns.rpt

set cells [get_cells *]
set slvt 0
foreach cell $cells {
    if {[string match "*_SL" [get_property $cell ref_name]]} {
        incr slvt
    }
}
puts [format "synthesis: %d cells, %d SLVT (%.1f%%)" [llength $cells] $slvt [expr {100.0 * $slvt / [llength $cells]}]]
