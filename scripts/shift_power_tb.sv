// Scan-shift activity of the final top netlist for power analysis.
`timescale 1ns/1ps
module shift_power_tb #(
  parameter int WIDTH = 24
);

  /*verilator tracing_off*/
  logic clk_core = 1'b0;
  logic clk_reg = 1'b0;
  logic scan_en = 1'b1;
  logic [WIDTH-1:0] scan_in = '0;
  logic [WIDTH-1:0] scan_out;

  // Both tester clocks run at 10 ns in phase
  always #5 begin
    clk_core = ~clk_core;
    clk_reg = ~clk_reg;
  end

  // DESIGN IN SHIFT MODE
  /*verilator tracing_on*/
  fpr_top dut (
    .clk_core   (clk_core),
    .rst_core_n (1'b1),
    .clk_reg    (clk_reg),
    .rst_reg_n  (1'b1),
    .ing0_valid (1'b0),
    .ing0_hdr   (192'd0),
    .ing1_valid (1'b0),
    .ing1_hdr   (192'd0),
    .ing2_valid (1'b0),
    .ing2_hdr   (192'd0),
    .ing3_valid (1'b0),
    .ing3_hdr   (192'd0),
    .egr0_ready (1'b0),
    .egr1_ready (1'b0),
    .egr2_ready (1'b0),
    .egr3_ready (1'b0),
    .reg_req    (1'b0),
    .reg_we     (1'b0),
    .reg_addr   (16'd0),
    .reg_wdata  (32'd0),
    .scan_en    (scan_en),
    .test_mode  (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );
  /*verilator tracing_off*/

  int expected_length [WIDTH];
  int expected_inverted [WIDTH];
  logic [WIDTH-1:0] sent [$];
  logic [WIDTH-1:0] seen [$];

  // FILL, WINDOW AND COMPARE
  // Cycle k starts at a falling edge, where scan_out is sampled before scan_in changes, so a chain of n flops
  // returns the bit of cycle k in cycle k + n. The dump covers the window's rising edges only, and Verilator's SAIF
  // writer ignores $dumpoff, so the run ends with the window.
  initial begin
    int fill;
    int window;
    int scan_enable;
    int failures;
    string saif_file;
    real first_ns;
    fill = 0;
    failures = 0;
    window = 1000;
    scan_enable = 1;
    void'($value$plusargs("window=%d", window));
    void'($value$plusargs("scan_en=%d", scan_enable));
    scan_en = scan_enable[0];
    for (int chain = 0; chain < WIDTH; chain++) begin
      if (!$value$plusargs($sformatf("length_%0d=%%d", chain), expected_length[chain]) ||
          !$value$plusargs($sformatf("inverted_%0d=%%d", chain), expected_inverted[chain])) begin
        $display("SHIFT EXPECTATION MISSING %0d", chain);
        $display("SHIFT CHECK FAIL");
        $finish;
      end
      if (expected_length[chain] > fill)
        fill = expected_length[chain];
    end
    $display("SHIFT FILL %0d WINDOW %0d SCAN_EN %0d", fill, window, scan_enable);

    for (int cycle = 0; cycle < fill + window; cycle++) begin
      @(negedge clk_core);
      seen.push_back(scan_out);
      if (cycle == fill && $value$plusargs("power_saif=%s", saif_file)) begin
        first_ns = $realtime;
        $dumpfile(saif_file);
        $dumpvars(0, dut);
      end
      for (int chain = 0; chain < WIDTH; chain++)
        scan_in[chain] = 1'($urandom_range(1, 0));
      sent.push_back(scan_in);
    end
    @(negedge clk_core);
    seen.push_back(scan_out);
    $display("SHIFT WINDOW %0.3f %0.3f %0d %0d", first_ns, $realtime, fill, fill + window);

    for (int chain = 0; chain < WIDTH; chain++) begin
      int wrong;
      wrong = 0;
      for (int cycle = fill; cycle <= fill + window; cycle++)
        if (seen[cycle][chain] !== (sent[cycle - expected_length[chain]][chain] ^ expected_inverted[chain][0]))
          wrong++;
      $display("SHIFT CHAIN %0d length %0d inverted %0d wrong %0d of %0d", chain, expected_length[chain],
               expected_inverted[chain], wrong, window + 1);
      if (wrong != 0)
        failures++;
    end
    if (failures == 0)
      $display("SHIFT CHECK PASS");
    else
      $display("SHIFT CHECK FAIL");
    $finish;
  end

endmodule
