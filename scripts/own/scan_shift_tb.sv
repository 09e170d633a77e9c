// Shifts a random pattern through every scan chain of a gate-level tile or top and checks that
// each bit leaves scan_out after exactly its chain's length in clock cycles.
`timescale 1ns/1ps

module scan_shift_tb;

`ifdef SCAN_TOP
  localparam int CHAINS = 116;
`else
  localparam int CHAINS = 14;
`endif
  localparam real PERIOD = 10.0;

  logic clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  // Device
`ifdef SCAN_TOP
  cayenne_top dut (
    .core_clk   (clk),
    .core_rst_n (1'b1),
    .apb_clk    (clk),
    .apb_rst_n  (1'b1),
    .tap_tck    (1'b0),
    .tap_trst_n (1'b0),
    .test_mode  (1'b1),
    .scan_en    (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );
`else
  cayenne_tile dut (
    .clk      (clk),
    .rst_n    (1'b1),
    .stop_id  (3'd0),
    .scan_en  (1'b1),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );
`endif

  // Expected lengths, one hexadecimal line a chain; 0 marks a chain with no report
  int unsigned length [CHAINS];
  int unsigned longest;
  int unsigned cycles;
  logic [CHAINS-1:0] pattern [];
  logic [CHAINS-1:0] seen [];
  string lengths_file;
  int seed;

  always #(PERIOD / 2) clk = ~clk;

  initial begin
    if (!$value$plusargs("lengths=%s", lengths_file)) $fatal(1, "SCAN FAIL no +lengths= file");
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    $readmemh(lengths_file, length);
    longest = 0;
    foreach (length[chain]) if (length[chain] > longest) longest = length[chain];
    if (longest == 0) $fatal(1, "SCAN FAIL no chain length read from %s", lengths_file);
    cycles = longest + 512;
    pattern = new[cycles];
    seen = new[cycles];
    void'($urandom(seed));
    foreach (pattern[cycle]) begin
      logic [CHAINS-1:0] word;
      for (int chain = 0; chain < CHAINS; chain++) word[chain] = 1'($urandom_range(1, 0));
      pattern[cycle] = word;
    end

    // Each bit is driven in the low phase before the rising edge that takes it, and scan_out is
    // read in the low phase after each rising edge, when the lockup latch at the chain end is open.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      #(PERIOD / 4);
      if (cycle > 0) seen[cycle - 1] = scan_out;
      scan_in = pattern[cycle];
    end
    @(negedge clk);
    #(PERIOD / 4);
    seen[cycles - 1] = scan_out;
    judge();
    $finish;
  end

  // A bit taken at rising edge k appears after edge k + length - 1. Every cell inverts (QN), so
  // a chain of odd length returns the pattern inverted.
  function automatic bit shifted_by(int chain, int delay, bit invert);
    for (int cycle = 0; cycle + delay - 1 < cycles; cycle++)
      if (seen[cycle + delay - 1][chain] !== (pattern[cycle][chain] ^ invert)) return 0;
    return 1;
  endfunction

  function automatic string polarity(bit invert);
    return invert ? "inverted" : "true";
  endfunction

  task automatic judge();
    int failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int expected = length[chain];
      bit invert = expected[0];
      int found = 0;
      bit found_invert = 0;
      if (expected > 0 && shifted_by(chain, expected, invert)) begin
        $display("CHAIN %0d length %0d PASS (%s)", chain, expected, polarity(invert));
        continue;
      end
      failed++;
      for (int delay = 1; delay < cycles - 256 && found == 0; delay++)
        for (int inverted = 0; inverted < 2 && found == 0; inverted++)
          if (shifted_by(chain, delay, inverted[0])) begin
            found = delay;
            found_invert = inverted[0];
          end
      if (expected == 0)
        $display("CHAIN %0d length none FAIL (no chain in the report; %s)", chain,
                 found ? $sformatf("the pattern comes out after %0d cycles", found) : "the pattern never comes out");
      else if (found)
        $display("CHAIN %0d length %0d FAIL (the pattern comes out after %0d cycles, %s)", chain, expected, found,
                 polarity(found_invert));
      else
        $display("CHAIN %0d length %0d FAIL (the pattern never comes out)", chain, expected);
    end
    if (failed) $display("SCAN FAIL %0d of %0d chains", failed, CHAINS);
    else $display("SCAN PASS %0d chains, %0d cycles shifted", CHAINS, cycles);
  endtask

endmodule
