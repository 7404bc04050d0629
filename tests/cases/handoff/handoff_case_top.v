module handoff_case_top (clk_core, data_in, data_out);
 input clk_core;
 input data_in;
 output data_out;

 wire stage;

 handoff_case_block u_block (.clk_core(clk_core), .data_in(data_in), .data_out(stage));
 BUFx2_ASAP7_75t_L output_buffer (.A(stage), .Y(data_out));
 fakeram7_256x32 u_table (.clk(clk_core));
 TAPCELL_ASAP7_75t_L TAP_0 ();
endmodule
