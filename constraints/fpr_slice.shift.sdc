# CLOCK
create_clock -name clk_core -period 10000 [get_ports clk_core]
set_clock_uncertainty -setup 35 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# TEST CONTROLS
# Hold scan_en and test_mode high, because every flop shifts and the registered reset is bypassed during shift.
set_case_analysis 1 [get_ports {scan_en test_mode}]

# ENVIRONMENT
set typical_macros {fakeregfile_128x64 fakeram_256x64}
source [file join [file dirname [info script]] fpr_environment.tcl]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]

# PORTS
# The tester gives every port half of the 10 ns shift period.
set inputs [delete_from_list [all_inputs] [get_ports clk_core]]
set_input_delay {*}$core -max 5000 $inputs
set_input_delay {*}$core -min 0 $inputs
set outputs [all_outputs]
set_output_delay {*}$core -max 5000 $outputs
set_output_delay {*}$core -min 0 $outputs
