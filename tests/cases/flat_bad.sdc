# Constraints of the flat_bad pair (ps, fF)
set_units -time ps -capacitance fF
create_clock -name core_clk -period 943 [get_ports core_clk]
set_clock_uncertainty -setup 28 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_input_delay -clock core_clk -max 300 [get_ports data_in]
set_input_delay -clock core_clk -min 50 [get_ports data_in]
set_output_delay -clock core_clk -max 300 [get_ports data_out]
set_output_delay -clock core_clk -min 0 [get_ports data_out]
