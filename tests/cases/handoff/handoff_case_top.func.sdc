create_clock -name clk_core -period 1176 [get_ports clk_core]
set_input_delay 530 -clock clk_core [get_ports data_in]
set_output_delay 470 -clock clk_core [get_ports data_out]
