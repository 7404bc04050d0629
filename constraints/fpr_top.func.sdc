# CLOCKS
# clk_reg is asynchronous to clk_core. Their crossings are bounded below, not cut.
create_clock -name clk_core -period 1176 [get_ports clk_core]
create_clock -name clk_reg -period 10000 [get_ports clk_reg]
set_clock_uncertainty -setup 35 [get_clocks {clk_core clk_reg}]
set_clock_uncertainty -hold 8 [get_clocks {clk_core clk_reg}]

# TEST CONTROLS
# Hold scan_en and test_mode low, because functional operation neither shifts nor bypasses the reset synchronizers.
set_case_analysis 0 [get_ports {scan_en test_mode}]

# ENVIRONMENT
set typical_macros {fakeram7_256x32}
source [file join [file dirname [info script]] fpr_environment.tcl]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set register [at_mean_arrival clk_reg]

# INGRESS AND EGRESS
set header_inputs [get_ports {ing*_valid ing*_hdr* egr*_ready}]
set_input_delay {*}$core -max 530 $header_inputs
set_input_delay {*}$core -min 0 $header_inputs
set header_outputs [get_ports {ing*_ready egr*_valid egr*_hdr*}]
set_output_delay {*}$core -max 470 $header_outputs
set_output_delay {*}$core -min 0 $header_outputs

# REGISTER PORT
set register_inputs [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
set_input_delay {*}$register -max 5000 $register_inputs
set_input_delay {*}$register -min 0 $register_inputs
set register_outputs [get_ports {reg_ack reg_rdata*}]
set_output_delay {*}$register -max 5000 $register_outputs
set_output_delay {*}$register -min 0 $register_outputs

# SCAN
# Chain 23 runs on clk_reg and the other chains on clk_core.
set core_scan_in [delete_from_list [get_ports scan_in*] [get_ports {scan_in[23]}]]
set core_scan_out [delete_from_list [get_ports scan_out*] [get_ports {scan_out[23]}]]
set_input_delay {*}$core -max 530 $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max 470 $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set_input_delay {*}$register -max 5000 [get_ports {scan_in[23]}]
set_input_delay {*}$register -min 0 [get_ports {scan_in[23]}]
set_output_delay {*}$register -max 5000 [get_ports {scan_out[23]}]
set_output_delay {*}$register -min 0 [get_ports {scan_out[23]}]

# RESETS
# Each reset pin is asynchronous and feeds only its two-flop synchronizer while test_mode is low. Bound the pin to the
# first stage by one period of that stage's clock, and drop the hold check, which has no meaning for a pin that
# changes at any time. The zero input delay only gives the pin a clock for the bound to count from.
set_input_delay 0 -clock clk_core [get_ports rst_core_n]
set_input_delay 0 -clock clk_reg [get_ports rst_reg_n]
set_max_delay 1176 -ignore_clock_latency -from [get_ports rst_core_n]
set_false_path -hold -from [get_ports rst_core_n]
set_max_delay 10000 -ignore_clock_latency -from [get_ports rst_reg_n]
set_false_path -hold -from [get_ports rst_reg_n]

# REGISTER CROSSING
# The request and acknowledge levels cross through two-flop synchronizers, with the request fields and the read data
# held stable under them. Bound every crossing path by one clk_core period, which is shorter than either side's
# two-stage synchronizer, so a held field settles before the level that qualifies it is seen. Hold has no meaning
# between asynchronous clocks, so it is dropped.
set_max_delay 1176 -ignore_clock_latency -from [get_clocks clk_reg] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk_core]
set_max_delay 1176 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_reg]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_reg]
