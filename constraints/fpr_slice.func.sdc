# CLOCK
create_clock -name clk_core -period 1176 [get_ports clk_core]
set_clock_uncertainty -setup 35 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# TEST CONTROLS
# Hold scan_en and test_mode low, because functional operation neither shifts nor bypasses the registered reset.
set_case_analysis 0 [get_ports {scan_en test_mode}]

# ENVIRONMENT
set typical_macros {fakeregfile_128x64 fakeram_256x64}
source [file join [file dirname [info script]] fpr_environment.tcl]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]

# The slice shares each cycle of 1141 ps (period less setup uncertainty) with the top. A request leaves the steering
# crossbar's edge-3 register at the spine centre, beside the slice's inner corner, so the top needs clock-to-output
# (about 50 ps at SS) and a short buffered route (about 100 ps). We give the top 400 ps, with room for skew between
# the two trees, and leave the slice 741 ps. The request valid needs most of that, because it reaches the root clock
# gate, whose clock runs ahead of the registers by the slice's own tree.
# A result leaves the slice's output register at the spine edge within about 100 ps, while the top still has the
# route to the return crossbar, its arbitration among four slices and the 156-bit select ahead of the edge-8
# register. The outputs therefore get 700 ps and the slice keeps 441 ps.
# The reset and the scan inputs come from the south edge, up to about 170 um from a north slice, and scan_in already
# carries the top's 530 ps outside. They get 750 ps, since the slice only registers them. scan_out gets 700 ps, which
# is the top's 470 ps outside plus the route back to the south edge.

# REQUEST AND REGISTER BUS
set request_inputs [get_ports {req_valid req_data* res_ready csr_req csr_we csr_addr* csr_wdata*}]
set_input_delay {*}$core -max 400 $request_inputs
set_input_delay {*}$core -min 0 $request_inputs

# RESULT AND READY OUTPUTS
set result_outputs [get_ports {req_ready res_valid res_data* csr_ack csr_rdata* csr_ready}]
set_output_delay {*}$core -max 700 $result_outputs
set_output_delay {*}$core -min 0 $result_outputs

# RESET AND SCAN
set edge_inputs [get_ports {rst_n scan_in*}]
set_input_delay {*}$core -max 750 $edge_inputs
set_input_delay {*}$core -min 0 $edge_inputs
set_output_delay {*}$core -max 700 [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]
