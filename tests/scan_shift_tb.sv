// Scan shift through every chain of a netlist
`timescale 1ns / 1ps

module scan_shift_tb;

  `include "harness.svh"

  localparam real PERIOD_NS = 10.0;

  // Bits shifted beyond twice the longest chain, so that a chain somewhat
  // longer than its stitch log says is still measured.
  localparam int MARGIN = 64;

  logic [CHAINS-1:0] sent [$];
  logic [CHAINS-1:0] seen [$];
  int                misses;

  function automatic string padded(string text, int width);
    while (text.len() < width) text = {text, " "};
    return text;
  endfunction

  // One clock at a time shifts, so that a chain with a flop on the wrong
  // clock breaks.
  task automatic pulse(int clock);
    #(PERIOD_NS / 2);
    if (clock == 0) clk = 1'b1;
    else cfg_clk = 1'b1;
    #(PERIOD_NS / 2);
    clk = 1'b0;
    cfg_clk = 1'b0;
  endtask

  // A chain of length L shows at cycle t what went in at cycle t - L,
  // inverted or not. The shortest such L is the measured length.
  task automatic measure(int chain, int cycles, output int length, output bit inverted);
    length = 0;
    inverted = 1'b0;
    for (int candidate = 1; candidate < cycles - MARGIN && length == 0; candidate++) begin
      bit flip;
      bit match;
      flip = seen[candidate][chain] ^ sent[0][chain];
      match = !$isunknown(seen[candidate][chain]);
      for (int t = candidate; t < cycles && match; t++) begin
        match = seen[t][chain] === (sent[t - candidate][chain] ^ flip);
      end
      if (match) begin
        length = candidate;
        inverted = flip;
      end
    end
  endtask

  task automatic shift_phase(int clock);
    int longest;
    int cycles;
    int chains_here;
    longest = 0;
    chains_here = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (CHAIN_CLOCK[chain] == clock) begin
        longest = CHAIN_LENGTH[chain] > longest ? CHAIN_LENGTH[chain] : longest;
        chains_here++;
      end
    end
    if (chains_here == 0) return;
    cycles = 2 * longest + MARGIN;
    sent.delete();
    seen.delete();

    // shift
    for (int t = 0; t < cycles; t++) begin
      logic [CHAINS-1:0] pattern;
      for (int chain = 0; chain < CHAINS; chain++) begin
        pattern[chain] = CHAIN_CLOCK[chain] == clock ? 1'($urandom) : 1'b0;
      end
      seen.push_back(scan_out);
      sent.push_back(pattern);
      scan_in = pattern;
      pulse(clock);
    end

    // check
    for (int chain = 0; chain < CHAINS; chain++) begin
      int    length;
      bit    inverted;
      int    unknown_at;
      string verdict;
      if (CHAIN_CLOCK[chain] != clock) continue;
      unknown_at = -1;
      for (int t = CHAIN_LENGTH[chain]; t < cycles && unknown_at < 0; t++) begin
        if ($isunknown(seen[t][chain])) unknown_at = t;
      end
      measure(chain, cycles, length, inverted);
      if (unknown_at >= 0) verdict = $sformatf("MISS: unknown at scan_out after %0d shifts", unknown_at);
      else if (length == 0) verdict = "MISS: the pattern does not come out";
      else if (length != CHAIN_LENGTH[chain]) verdict = "MISS: length";
      else verdict = "ok";
      if (verdict != "ok") misses++;
      $display("chain %3d  %s %s log %4d  measured %4d  %s %s", chain, padded(CHAIN_NAME[chain], 22),
               padded(CLOCK_NAME[clock], 8), CHAIN_LENGTH[chain], length,
               padded(length == 0 ? "" : inverted ? "inverted" : "true", 9), verdict);
    end
  endtask

  initial begin
    clk = 1'b0;
    cfg_clk = 1'b0;
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    scan_en = 1'b1;
    scan_in = '0;
    quiet_inputs();
    misses = 0;

    for (int clock = CLOCKS - 1; clock >= 0; clock--) begin
      shift_phase(clock);
    end

    if (misses == 0) begin
      $display("SCAN SHIFT PASS: %0d chains", CHAINS);
    end else begin
      $display("SCAN SHIFT FAIL: %0d of %0d chains", misses, CHAINS);
      $error("scan shift failed");
    end
    $finish;
  end

endmodule
