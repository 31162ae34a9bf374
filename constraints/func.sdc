# ----------------------------------------------------------------------------
# func.sdc  functional mode, in ps and fF
# ----------------------------------------------------------------------------

# ============================================================================
# Clocks
# ============================================================================

create_clock -name clk  -period 1176  [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]

set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ============================================================================
# Mode
# ============================================================================

# Test inputs held off
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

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

set_input_delay  {*}$core_arrival -max 470 $stream_inputs
set_input_delay  {*}$core_arrival -min 0   $stream_inputs
set_output_delay {*}$core_arrival -max 470 $stream_outputs
set_output_delay {*}$core_arrival -min 0   $stream_outputs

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

set_input_delay  {*}$core_arrival -max 470 [get_ports {scan_in[*]}]
set_input_delay  {*}$core_arrival -min 0   [get_ports {scan_in[*]}]
set_output_delay {*}$core_arrival -max 470 [get_ports {scan_out[*]}]
set_output_delay {*}$core_arrival -min 0   [get_ports {scan_out[*]}]

# ============================================================================
# Resets
# ============================================================================

set_input_delay -clock clk  0 [get_ports rst_n]
set_input_delay -clock pclk 0 [get_ports presetn]

# The resets are asynchronous and enter through two-flop synchronizers, so
# only a bound of one destination period is kept and hold is not checked.
set_max_delay 1176 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
# Same for the APB reset, bounded by one pclk period.
set_max_delay 10000 -ignore_clock_latency -from [get_ports presetn]
set_false_path -hold -from [get_ports presetn]

# The raw core reset gates s_axis_tready and m_axis_tvalid so that both ports
# close as soon as it asserts. That port-to-port path is bounded to the core
# period, output delay included, since the assertion has no clock relation.
set_max_delay 1176 -ignore_clock_latency -from [get_ports rst_n] -to [get_ports {s_axis_tready m_axis_tvalid}]
# The raw APB reset gates apb_pready likewise, bounded to the pclk period.
set_max_delay 10000 -ignore_clock_latency -from [get_ports presetn] -to [get_ports apb_pready]

# ============================================================================
# Clock domain crossings
# ============================================================================

# The APB request and acknowledge cross through two-flop synchronizers and the
# address and data are held while the request is up. Each crossing keeps a
# bound of one core period instead of a full false path, and no hold check.
set_max_delay 1176 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
# Acknowledge and status back into pclk, same bound.
set_max_delay 1176 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
