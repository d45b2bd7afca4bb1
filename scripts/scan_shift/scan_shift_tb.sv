`timescale 1ns/1ps

module scan_shift_tb;

  localparam real PERIOD = 10.0;

  logic clk = 1'b0;
  always #(PERIOD / 2) clk = !clk;

  // chain lengths and polarity from the netlist, and the design under test
  `include "scan_shift_chains.svh"
  logic [CHAINS-1:0] scan_in = 'x;
  wire  [CHAINS-1:0] scan_out;
  `include "scan_shift_design.svh"

  // alternating bits, then a one walking through widening runs of zeros,
  // then a pseudo-random tail, so that no shift by a few places matches
  function automatic bit pattern(int chain, int position);
    int step;
    int mark;
    logic [31:0] state;
    if (position < 64)
      return position[0];
    step = position - 64;
    if (step < 256) begin
      mark = 0;
      for (int gap = 1; mark <= step; gap++) begin
        if (mark == step)
          return 1'b1;
        mark += gap;
      end
      return 1'b0;
    end
    state = position * 32'h9e37_79b1 ^ (chain + 1) * 32'h85eb_ca77;
    state ^= state >> 15;
    state *= 32'h2c1b_3c6d;
    state ^= state >> 12;
    return state[7];
  endfunction

  int longest;
  int pattern_length;
  int first_known [CHAINS];
  int compared [CHAINS];
  int mismatches [CHAINS];
  int first_mismatch [CHAINS];
  int too_long;
  int failed;

  initial begin
    longest = 0;
    for (int c = 0; c < CHAINS; c++)
      longest = LENGTH[c] > longest ? LENGTH[c] : longest;
    pattern_length = longest + 320;
    for (int c = 0; c < CHAINS; c++) begin
      first_known[c] = -1;
      compared[c] = 0;
      mismatches[c] = 0;
      first_mismatch[c] = -1;
    end

    // each cycle: sample the outputs, then drive the next input bit, both
    // at the falling edge, so the rising edge shifts a settled value
    for (int cycle = 0; cycle < longest + pattern_length; cycle++) begin
      @(negedge clk);
      for (int c = 0; c < CHAINS; c++) begin
        if (first_known[c] < 0 && !$isunknown(scan_out[c]))
          first_known[c] = cycle;
        if (cycle >= LENGTH[c] && cycle < LENGTH[c] + pattern_length) begin
          compared[c]++;
          if (scan_out[c] !== (pattern(c, cycle - LENGTH[c]) ^ INVERTING[c])) begin
            if (first_mismatch[c] < 0)
              first_mismatch[c] = cycle - LENGTH[c];
            mismatches[c]++;
          end
        end
        scan_in[c] = cycle < pattern_length ? pattern(c, cycle) : 1'b0;
      end
    end

    // verdict per chain and for the level
    too_long = 0;
    failed = 0;
    for (int c = 0; c < CHAINS; c++) begin
      if (mismatches[c] > 0 || first_known[c] != LENGTH[c] || compared[c] != pattern_length) begin
        failed++;
        $display("chain %0d: FAIL, %0d flip-flops, %0d of %0d bits wrong from bit %0d, first known output at cycle %0d",
          c, LENGTH[c], mismatches[c], compared[c], first_mismatch[c], first_known[c]);
      end
      else begin
        $display("chain %0d: %0d flip-flops, %0s, %0d bits out after exactly %0d cycles",
          c, LENGTH[c], INVERTING[c] ? "inverting" : "non-inverting", compared[c], LENGTH[c]);
      end
      if (LENGTH[c] > LIMIT)
        too_long++;
    end
    if (failed == 0 && too_long == 0)
      $display("SCAN SHIFT PASS %0s: %0d chains shift %0d-bit patterns, longest %0d flip-flops (limit %0d)",
        LEVEL, CHAINS, pattern_length, longest, LIMIT);
    else begin
      $display("SCAN SHIFT FAIL %0s: %0d chains, %0d shift wrongly, %0d longer than %0d flip-flops (longest %0d)",
        LEVEL, CHAINS, failed, too_long, LIMIT, longest);
      $error("scan shift failed");
    end
    $finish;
  end

endmodule
