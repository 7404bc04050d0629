module handoff_case_block (clk_core, data_in, data_out);
 input clk_core;
 input data_in;
 output data_out;

 wire sampled;

 DFFHQNx1_ASAP7_75t_L capture (.CLK(clk_core), .D(data_in), .QN(sampled));
 INVx1_ASAP7_75t_L output_inverter (.A(sampled), .Y(data_out));
endmodule
