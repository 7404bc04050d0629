// Shift-mode test of every scan chain of a placed netlist.
`timescale 1ns/1ps
module fpr_scan_tb #(
  parameter int WIDTH = 4
);

  localparam int WINDOW = 256;            // compared bits beyond one pass of the longest chain
  localparam int MAX_CYCLES = 20000;

  logic clock = 1'b0;
  logic [WIDTH-1:0] scan_in = '0;
  logic [WIDTH-1:0] scan_out;

  always #5 clock = ~clock;

  // DESIGN IN SHIFT MODE
`ifdef SCAN_TOP
  fpr_top dut (
    .clk_core   (clock),
    .rst_core_n (1'b1),
    .clk_reg    (clock),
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
    .scan_en    (1'b1),
    .test_mode  (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );
`else
  fpr_slice dut (
    .clk_core  (clock),
    .rst_n     (1'b1),
    .scan_en   (1'b1),
    .test_mode (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out),
    .req_valid (1'b0),
    .req_data  (163'd0),
    .res_ready (1'b0),
    .csr_req   (1'b0),
    .csr_we    (1'b0),
    .csr_addr  (8'd0),
    .csr_wdata (32'd0)
  );
`endif

  // EXPECTATIONS
  // problem: 1 where the netlist gives no path and so no polarity, 2 where the chain report has no
  // entry, 3 where the script passed no expectation
  int expected_length [WIDTH];
  int expected_inverted [WIDTH];
  int problem [WIDTH];
  int cycles;

  bit sent [WIDTH][MAX_CYCLES];
  bit seen [WIDTH][MAX_CYCLES];
  bit [30:0] sequence_state [WIDTH];

  function automatic bit returns(int chain, int delay, bit inverted);
    for (int cycle = delay; cycle < cycles; cycle++)
      if (seen[chain][cycle] != (sent[chain][cycle - delay] ^ inverted))
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic string polarity(bit inverted);
    if (inverted)
      return "inverted";
    return "true";
  endfunction

  // SHIFT AND COMPARE
  // Inputs change at the falling edge and scan_out is sampled just before the rising edge, so a
  // chain of n flops returns bit i in cycle i + n.
  initial begin
    int longest;
    int failures;
    longest = 0;
    failures = 0;
    for (int chain = 0; chain < WIDTH; chain++) begin
      if (!$value$plusargs($sformatf("length_%0d=%%d", chain), expected_length[chain]))
        problem[chain] = 3;
      else if (!$value$plusargs($sformatf("inverted_%0d=%%d", chain), expected_inverted[chain]))
        problem[chain] = 3;
      else if (!$value$plusargs($sformatf("problem_%0d=%%d", chain), problem[chain]))
        problem[chain] = 3;
      if (expected_length[chain] > longest)
        longest = expected_length[chain];
      sequence_state[chain] = 31'h1234567 * (chain + 1) + 31'h5a5a5a5;
    end
    cycles = 2 * longest + WINDOW;
    if (cycles > MAX_CYCLES) begin
      $display("SCAN SHIFT FAIL");
      $finish;
    end

    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clock);
      for (int chain = 0; chain < WIDTH; chain++) begin
        sequence_state[chain] = {sequence_state[chain][29:0], sequence_state[chain][30] ^ sequence_state[chain][27]};
        scan_in[chain] = sequence_state[chain][0];
        sent[chain][cycle] = sequence_state[chain][0];
      end
      #4;
      for (int chain = 0; chain < WIDTH; chain++)
        seen[chain][cycle] = scan_out[chain];
    end

    for (int chain = 0; chain < WIDTH; chain++) begin
      string expected;
      string measured;
      bit passed;
      bit found;
      if (problem[chain] == 1)
        expected = "no path";
      else if (expected_inverted[chain] != 0)
        expected = "inverting";
      else
        expected = "non-inverting";
      passed = problem[chain] == 0 && returns(chain, expected_length[chain], expected_inverted[chain] != 0);
      found = passed;
      if (passed)
        measured = $sformatf("returned after %0d cycles, %s", expected_length[chain],
          polarity(expected_inverted[chain] != 0));
      for (int delay = 0; !found && delay <= cycles - WINDOW; delay++)
        for (int inverted = 0; !found && inverted < 2; inverted++)
          if (returns(chain, delay, inverted[0])) begin
            found = 1'b1;
            measured = $sformatf("returned after %0d cycles, %s", delay, polarity(inverted[0]));
          end
      if (!found)
        measured = $sformatf("never returned within %0d cycles", cycles - WINDOW);
      if (problem[chain] == 2)
        measured = {measured, ", no report entry"};
      if (problem[chain] == 3)
        measured = {measured, ", no expectation given"};
      $display("chain %2d  length %4d  %-13s  %-40s  %s", chain, expected_length[chain], expected, measured,
        passed ? "PASS" : "FAIL");
      if (!passed)
        failures++;
    end
    if (failures == 0)
      $display("SCAN SHIFT PASS");
    else
      $display("SCAN SHIFT FAIL");
    $finish;
  end

endmodule
