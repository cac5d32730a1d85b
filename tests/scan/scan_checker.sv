// ============================================================================
// scan_checker.sv : scan shift pattern source and chain checker
// ============================================================================

`timescale 1ns/1ps

// Each chain is flushed with zeros, then shifted a marker and a pattern of
// its own, then zeros again. The marker's first arrival gives the chain's
// length and the flushed level its inversion. After that every sample must
// equal the input delayed by the length, inverted as found.

module scan_checker #(
  parameter int CHAINS     = 6,
  parameter int MAX_CYCLES = 8192
) (
  input  logic               clk,
  output logic [CHAINS-1:0]  scan_in,
  input  logic [CHAINS-1:0]  scan_out,
  output logic               done
);

  int unsigned limit;
  int unsigned total;
  logic [CHAINS-1:0] driven [MAX_CYCLES];
  logic [CHAINS-1:0] seen [MAX_CYCLES];
  logic [15:0] lfsr [CHAINS];

  // ---------------------------------------------------------------- pattern
  // A marker, alternating bits, a walking one placed by chain, then a
  // pseudo-random run seeded by chain, so that crossed chains differ.
  function automatic logic pattern_bit(int chain, int index);
    if (index == 0)
      return 1'b1;
    if (index < 33)
      return index[0];
    if (index < 33 + 72)
      return ((index - 33) % 9) == (chain % 9);
    lfsr[chain] = {lfsr[chain][14:0], lfsr[chain][15] ^ lfsr[chain][13] ^ lfsr[chain][12] ^ lfsr[chain][10]};
    return lfsr[chain][0];
  endfunction

  initial begin
    if (!$value$plusargs("limit=%d", limit))
      limit = 1024;
    total = 4 * limit;
    if (total > MAX_CYCLES) begin
      $display("SCAN FAIL limit %0d needs more than %0d cycles", limit, MAX_CYCLES);
      $finish;
    end
    for (int chain = 0; chain < CHAINS; chain++)
      lfsr[chain] = 16'hACE1 ^ (16'(chain) * 16'h01F3);
    for (int cycle = 0; cycle < total; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= limit && cycle < 3 * limit)
          driven[cycle][chain] = pattern_bit(chain, cycle - limit);
        else
          driven[cycle][chain] = 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------- shift
  // Inputs change on the falling edge, and outputs are sampled 1 ns later,
  // so a chain of N flops shows each bit N samples after it was driven.
  int unsigned cycle;

  initial begin
    done    = 1'b0;
    cycle   = 0;
    scan_in = '0;
    #1;
    scan_in = driven[0];
    #1;
    seen[0] = scan_out;
    while (cycle + 1 < total) begin
      @(negedge clk);
      cycle++;
      scan_in = driven[cycle];
      #1;
      seen[cycle] = scan_out;
    end
    check();
    done = 1'b1;
  end

  // ---------------------------------------------------------------- check
  task automatic check();
    int failed;
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      logic level;
      int   length;
      int   wrong;
      int   first;
      logic expected;
      level  = seen[limit][chain];
      length = -1;
      if (level !== 1'b0 && level !== 1'b1) begin
        $display("SCAN chain %0d FAIL output is %b after %0d flush cycles", chain, level, limit);
        failed++;
        continue;
      end
      for (int index = limit; index <= 2 * limit && length < 0; index++) begin
        if (seen[index][chain] !== level)
          length = index - limit;
      end
      if (length < 0) begin
        $display("SCAN chain %0d FAIL no marker within %0d cycles", chain, limit);
        failed++;
        continue;
      end
      wrong = 0;
      first = -1;
      for (int index = limit; index < total; index++) begin
        expected = driven[index - length][chain] ^ level;
        if (seen[index][chain] !== expected) begin
          if (first < 0)
            $display("SCAN chain %0d first wrong bit at cycle %0d: %b, expected %b",
                     chain, index, seen[index][chain], expected);
          wrong++;
          first = index;
        end
      end
      if (wrong > 0) begin
        $display("SCAN chain %0d FAIL %0d wrong bits (length %0d, inverted %0d)", chain, wrong, length, level);
        failed++;
      end else begin
        $display("SCAN chain %0d length %0d inverted %0d", chain, length, level);
      end
    end
    if (failed == 0)
      $display("SCAN SHIFT PASS");
    else
      $display("SCAN SHIFT FAIL %0d of %0d chains", failed, CHAINS);
  endtask

endmodule
