# ----------------------------------------------------------------------------
# shift.sdc  scan shift mode, in ps and fF
# ----------------------------------------------------------------------------

# ============================================================================
# Clocks
# ============================================================================

# Both clocks come from their own ports at the shift rate, in phase, and are
# timed against each other.
create_clock -name clk  -period 10000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]

set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ============================================================================
# Mode
# ============================================================================

# Shift held on
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# ============================================================================
# Operating conditions
# ============================================================================

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The SRAM and register file views are typical only, so they get twice the
# variation of the cells. Their setup checks grow too, and their hold checks
# are left as characterized, since an early derate would shrink them.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fake*]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fake*]
set_timing_derate -late  1.10 -cell_check [get_lib_cells */fake*]

# Port drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# ============================================================================
# Stream interface, clk
# ============================================================================

set stream_inputs  [get_ports {s_axis_tdata[*] s_axis_tkeep[*] s_axis_tlast s_axis_tuser[*] s_axis_tvalid m_axis_tready}]
set stream_outputs [get_ports {m_axis_tdata[*] m_axis_tkeep[*] m_axis_tlast m_axis_tuser[*] m_axis_tvalid s_axis_tready}]

source /opt/signoff/sdc.tcl
set core_arrival [at_mean_arrival clk]

set_input_delay  {*}$core_arrival -max 4000 $stream_inputs
set_input_delay  {*}$core_arrival -min 0    $stream_inputs
set_output_delay {*}$core_arrival -max 4000 $stream_outputs
set_output_delay {*}$core_arrival -min 0    $stream_outputs

# ============================================================================
# APB interface, pclk
# ============================================================================

set apb_inputs  [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]

set apb_arrival [at_mean_arrival pclk]

set_input_delay  {*}$apb_arrival -max 5500 $apb_inputs
set_input_delay  {*}$apb_arrival -min 0    $apb_inputs
set_output_delay {*}$apb_arrival -max 5500 $apb_outputs
set_output_delay {*}$apb_arrival -min 0    $apb_outputs

# ============================================================================
# Test interface, clk
# ============================================================================

set_input_delay  {*}$core_arrival -max 4000 [get_ports {scan_in[*]}]
set_input_delay  {*}$core_arrival -min 0    [get_ports {scan_in[*]}]
set_output_delay {*}$core_arrival -max 4000 [get_ports {scan_out[*]}]
set_output_delay {*}$core_arrival -min 0    [get_ports {scan_out[*]}]

# ============================================================================
# Resets
# ============================================================================

set_input_delay -clock clk  0 [get_ports rst_n]
set_input_delay -clock pclk 0 [get_ports presetn]

# The resets are asynchronous and enter through two-flop synchronizers, so
# only a bound of one period is kept and hold is not checked.
set_max_delay 10000 -ignore_clock_latency -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]

# The raw resets gate s_axis_tready, m_axis_tvalid and apb_pready so that the
# ports close as soon as a reset asserts. That port-to-port path is bounded to
# the period, output delay included, since the assertion has no clock relation.
set_max_delay 10000 -ignore_clock_latency -from [get_ports {rst_n presetn}] -to [get_ports {s_axis_tready m_axis_tvalid apb_pready}]
