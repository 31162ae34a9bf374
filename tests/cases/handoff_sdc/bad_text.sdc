# ----------------------------------------------------------------------------
# bad_text.sdc  helper, variables and an exception without reason
# ----------------------------------------------------------------------------

# Written for the check's self-test: the clk delays come from the sign-off
# helper through Tcl variables, and the hold false path has no reason.

create_clock -name clk  -period 1176  [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_propagated_clock [all_clocks]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

set_case_analysis 1 [get_ports scan_en]

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

set core_inputs [get_ports {data_in enable}]
source /opt/signoff/sdc.tcl
set core_arrival [at_mean_arrival clk]

set_input_delay  {*}$core_arrival -max 470 $core_inputs
set_input_delay  {*}$core_arrival -min 0   $core_inputs
set_output_delay {*}$core_arrival -max 470 [get_ports data_out]
set_output_delay {*}$core_arrival -min 0   [get_ports data_out]

set_input_delay  -clock pclk -reference_pin [get_pins {status/CLK}] -max 5500 [get_ports apb_in]
set_input_delay  -clock pclk -reference_pin [get_pins {status/CLK}] -min 0    [get_ports apb_in]
set_output_delay -clock pclk -reference_pin [get_pins {status/CLK}] -max 5500 [get_ports apb_out]
set_output_delay -clock pclk -reference_pin [get_pins {status/CLK}] -min 0    [get_ports apb_out]

# The crossing into pclk goes through a synchronizer, so it keeps a bound of
# one core period and no hold check.
set_max_delay 1176 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]

set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
