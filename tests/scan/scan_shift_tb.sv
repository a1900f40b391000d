// Scan shift bench
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int WIDTH = 8;
  localparam int MARGIN = 256;
  localparam int PROGRESS = 1000;

  logic clk = 1'b0;
  logic scan_en = 1'b1;
  logic test_mode = 1'b1;
  logic [WIDTH-1:0] scan_in = '0;
  wire [WIDTH-1:0] scan_out;

  `include "scan_dut.svh"

  int chains;
  int seed = 1;
  int longest = 0;
  int cycles;
  int value;
  int search_delay;
  int search_polarity;
  int length [WIDTH];
  int polarity [WIDTH];
  int mismatches [WIDTH];
  int unknown [WIDTH];
  int first_bad [WIDTH];
  int delay [WIDTH];
  int found_polarity [WIDTH];
  int captured_unknown;
  bit sent [];
  logic seen [];
  string reason = "";
  string sense;
  string seen_after;
  string verdict;

  // Look for the pattern at any delay, for the report of a failing chain
  task automatic find_delay(input int chain, output int offset, output int inverted);
    int base = chain * cycles;
    bit same;
    for (offset = 0; offset < cycles - 32; offset++) begin
      for (inverted = 0; inverted < 2; inverted++) begin
        same = 1'b1;
        for (int cycle = offset; cycle < cycles && same; cycle++) begin
          same = seen[base + cycle] === (sent[base + cycle - offset] ^ inverted[0]);
        end
        if (same) begin
          return;
        end
      end
    end
    offset = -1;
    inverted = 0;
  endtask

  // Shift a fresh pattern through every chain and compare what leaves
  task automatic shift(input int pass);
    for (int chain = 0; chain < chains; chain++) begin
      mismatches[chain] = 0;
      unknown[chain] = 0;
      first_bad[chain] = -1;
    end
    for (int cycle = 0; cycle < cycles; cycle++) begin
      // Drive the next bit of every chain
      for (int chain = 0; chain < chains; chain++) begin
        sent[chain * cycles + cycle] = $urandom() & 1;
        scan_in[chain] = sent[chain * cycles + cycle];
      end
      #4;

      // Compare scan_out just before the edge, once the chain has filled
      for (int chain = 0; chain < chains; chain++) begin
        seen[chain * cycles + cycle] = scan_out[chain];
        if (cycle >= length[chain]) begin
          if ($isunknown(scan_out[chain])) begin
            unknown[chain]++;
          end
          if (scan_out[chain] !== (sent[chain * cycles + cycle - length[chain]] ^ polarity[chain][0])) begin
            mismatches[chain]++;
            if (first_bad[chain] < 0) begin
              first_bad[chain] = cycle;
            end
          end
        end else if (pass > 1 && $isunknown(scan_out[chain])) begin
          captured_unknown++;
        end
      end

      // Clock once at the shift period of 10 ns
      clk = 1'b1;
      #5;
      clk = 1'b0;
      #1;
      if ((cycle + 1) % PROGRESS == 0 || cycle + 1 == cycles) begin
        $display("scan_shift_tb: shift %0d, cycle %0d of %0d", pass, cycle + 1, cycles);
      end
    end

    // Report each chain of this shift
    $display("scan_shift_tb: shift %0d results", pass);
    $display("  chain  length  polarity   delay  unknown  result");
    for (int chain = 0; chain < chains; chain++) begin
      if (mismatches[chain] == 0) begin
        delay[chain] = length[chain];
        found_polarity[chain] = polarity[chain];
      end else begin
        find_delay(chain, search_delay, search_polarity);
        delay[chain] = search_delay;
        found_polarity[chain] = search_polarity;
        if (reason == "") begin
          reason = $sformatf("shift %0d, chain %0d: %0d of %0d bits wrong from cycle %0d", pass, chain,
                             mismatches[chain], cycles - length[chain], first_bad[chain]);
          if (delay[chain] >= 0) begin
            reason = {reason, $sformatf(", pattern seen after %0d cycles", delay[chain])};
            if (found_polarity[chain] != polarity[chain]) begin
              reason = {reason, " with the other polarity"};
            end
          end else begin
            reason = {reason, ", pattern never seen"};
          end
        end
      end
      sense = polarity[chain] ? "inverted" : "direct  ";
      seen_after = "  none";
      if (delay[chain] >= 0) begin
        seen_after = $sformatf("%6d", delay[chain]);
      end
      verdict = "PASS";
      if (mismatches[chain] != 0) begin
        verdict = $sformatf("FAIL (%0d bits)", mismatches[chain]);
      end
      $display("  %5d  %6d  %s  %s  %7d  %s", chain, length[chain], sense, seen_after, unknown[chain], verdict);
    end
  endtask

  initial begin
    // Read the traced chains
    if (!$value$plusargs("chains=%d", chains) || chains < 1 || chains > WIDTH) begin
      $display("scan_shift_tb: FAIL (no chain count given)");
      $finish;
    end
    void'($value$plusargs("seed=%d", seed));
    for (int chain = 0; chain < chains; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), value)) begin
        $display("scan_shift_tb: FAIL (chain %0d has no traced length)", chain);
        $finish;
      end
      length[chain] = value;
      value = 0;
      void'($value$plusargs($sformatf("polarity%0d=%%d", chain), value));
      polarity[chain] = value;
      longest = length[chain] > longest ? length[chain] : longest;
    end

    // Make the pattern longer than the longest chain
    cycles = longest + MARGIN;
    sent = new[chains * cycles];
    seen = new[chains * cycles];
    $display("scan_shift_tb: %0d chains, longest %0d cycles, %0d cycles a shift, seed %0d", chains, longest, cycles,
             seed);
    void'($urandom(seed));

    // Shift, capture once, shift again
    captured_unknown = 0;
    shift(1);
    scan_en = 1'b0;
    #4;
    clk = 1'b1;
    #5;
    clk = 1'b0;
    #1;
    scan_en = 1'b1;
    $display("scan_shift_tb: captured one cycle with scan_en low");
    shift(2);
    $display("scan_shift_tb: %0d captured bits were unknown", captured_unknown);

    if (reason == "") begin
      $display("scan_shift_tb: PASS");
    end else begin
      $display("scan_shift_tb: FAIL (%s)", reason);
    end
    $finish;
  end

endmodule
