module clock_levels_balanced_top (clk, scan_en, din, spare, dout0, dout1);
  input clk;
  input scan_en;
  input din;
  input spare;
  output dout0;
  output dout1;

  wire clk_mid;
  wire clk_top;
  wire launch_qn;
  wire result0;
  wire result1;

  BUFx4_ASAP7_75t_L clock_buffer (.A(clk), .Y(clk_mid));
  BUFx2_ASAP7_75t_L clock_delay (.A(clk_mid), .Y(clk_top));
  DFFHQNx1_ASAP7_75t_L launch (.CLK(clk_top), .D(din), .QN(launch_qn));
  flat_case_block u_block0 (.clk(clk), .scan_en(scan_en), .request(launch_qn), .result(result0));
  flat_case_block u_block1 (.clk(clk), .scan_en(scan_en), .request(launch_qn), .result(result1));
  DFFHQNx1_ASAP7_75t_L capture0 (.CLK(clk_top), .D(result0), .QN(dout0));
  DFFHQNx1_ASAP7_75t_L capture1 (.CLK(clk_top), .D(result1), .QN(dout1));
endmodule
