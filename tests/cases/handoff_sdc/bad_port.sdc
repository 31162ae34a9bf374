# ----------------------------------------------------------------------------
# bad_port.sdc  a port name that matches nothing
# ----------------------------------------------------------------------------

# Written for the check's self-test: apb_in is misspelt, so its delays match
# nothing and the port is left without an input delay.

create_clock -name clk  -period 1176  [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_propagated_clock [all_clocks]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

set_case_analysis 1 [get_ports scan_en]

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

set_input_delay  -clock clk -reference_pin [get_pins {first/CLK}] -max 470 [get_ports {data_in enable}]
set_input_delay  -clock clk -reference_pin [get_pins {first/CLK}] -min 0   [get_ports {data_in enable}]
set_output_delay -clock clk -reference_pin [get_pins {first/CLK}] -max 470 [get_ports data_out]
set_output_delay -clock clk -reference_pin [get_pins {first/CLK}] -min 0   [get_ports data_out]

set_input_delay  -clock pclk -reference_pin [get_pins {status/CLK}] -max 5500 [get_ports apb_inp]
set_input_delay  -clock pclk -reference_pin [get_pins {status/CLK}] -min 0    [get_ports apb_inp]
set_output_delay -clock pclk -reference_pin [get_pins {status/CLK}] -max 5500 [get_ports apb_out]
set_output_delay -clock pclk -reference_pin [get_pins {status/CLK}] -min 0    [get_ports apb_out]

# The crossing into pclk goes through a synchronizer, so it keeps a bound of
# one core period and no hold check.
set_max_delay 1176 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
