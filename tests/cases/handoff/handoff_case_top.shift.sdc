create_clock -name clk_core -period 10000 [get_ports clk_core]
set_input_delay 5000 -clock clk_core [get_ports data_in]
set_output_delay 5000 -clock clk_core [get_ports data_out]
