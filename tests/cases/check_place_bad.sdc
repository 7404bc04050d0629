# Outputs without delays leave unconstrained endpoints, and the last line names no port
create_clock -name clk_core -period 1176 [get_ports clk_core]
set_case_analysis 0 [get_ports {scan_en test_mode}]
set_input_delay -clock clk_core 400 [get_ports {req_* res_ready csr_* rst_n scan_in*}]
set_output_delay -clock clk_core 700 [get_ports no_such_port]
