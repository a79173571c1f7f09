// Scan shift through every chain of the netlist, against the lengths and inversions of the chain list.
module scan_shift_tb;

  localparam int CHAINS = 32;
  localparam int BURST = 64;    // random bits between the flush and the drain
  localparam int MAX_CYCLES = 8192;

  logic              clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  boomslang_dfe dut (
    .clk_core   (clk),
    .clk_reg    (clk),
    .rst_core_n (1'b1),
    .rst_reg_n  (1'b1),
    .test_mode  (1'b1),
    .scan_en    (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // CHAIN LIST
  // One line a chain, {inversion, length} in hex; a chain of length 0 is missing from the list.
  logic [31:0] expect_word [CHAINS];
  int          length [CHAINS];
  bit          inverted [CHAINS];
  bit          sent [CHAINS][MAX_CYCLES];
  bit          seen [CHAINS][MAX_CYCLES];

  int longest;
  int flush;
  int cycles;
  int failures;
  int errors;
  int first;
  string chain_file;

  // Delay and inversion that fit what came out, for the report of a failing chain.
  function automatic string observed(int chain);
    bit fits;
    for (int delay = 1; delay <= cycles - flush - BURST; delay++) begin
      for (int parity = 0; parity < 2; parity++) begin
        fits = 1'b1;
        for (int cycle = flush + delay; cycle < flush + BURST + delay && cycle < cycles; cycle++) begin
          if (seen[chain][cycle] != (sent[chain][cycle - delay] ^ parity[0])) begin
            fits = 1'b0;
          end
        end
        if (fits) begin
          return $sformatf("behaves as length %0d, inversion %0d", delay, parity);
        end
      end
    end
    return "passes no data";
  endfunction

  // STIMULUS AND CHECK
  // Zeros flush the chains, a random burst follows, and zeros drain it. After c clock edges a chain of length L
  // shows the bit sent before edge c - L + 1, inverted once for every flop.
  initial begin
    if (!$value$plusargs("chains=%s", chain_file)) begin
      $display("SCAN SHIFT FAIL: no +chains file");
      $finish;
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      expect_word[chain] = '0;
    end
    $readmemh(chain_file, expect_word);
    longest = 0;
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      length[chain] = int'(expect_word[chain][23:0]);
      inverted[chain] = expect_word[chain][24];
      if (length[chain] == 0) begin
        $display("chain %0d: missing from the chain list", chain);
        failures++;
      end
      longest = length[chain] > longest ? length[chain] : longest;
    end
    flush = longest + 8;
    cycles = flush + BURST + longest + 8;
    if (cycles >= MAX_CYCLES) begin
      $display("SCAN SHIFT FAIL: chains of %0d flops exceed the testbench", longest);
      $finish;
    end

    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        sent[chain][cycle] = (cycle >= flush && cycle < flush + BURST) ? 1'($urandom) : 1'b0;
        scan_in[chain] = sent[chain][cycle];
      end
      #5 clk = 1'b1;
      #4;
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain][cycle + 1] = scan_out[chain];
      end
      #1 clk = 1'b0;
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (length[chain] == 0) begin
        continue;
      end
      errors = 0;
      first = -1;
      for (int cycle = length[chain]; cycle <= cycles; cycle++) begin
        if (seen[chain][cycle] != (sent[chain][cycle - length[chain]] ^ inverted[chain])) begin
          errors++;
          first = first < 0 ? cycle : first;
        end
      end
      if (errors != 0) begin
        $display("chain %2d: length %0d, inversion %0d: %0d wrong bits from edge %0d, %s", chain, length[chain],
                 inverted[chain], errors, first, observed(chain));
        failures++;
      end else begin
        $display("chain %2d: length %0d, inversion %0d: pass", chain, length[chain], inverted[chain]);
      end
    end
    if (failures == 0) begin
      $display("SCAN SHIFT PASS: %0d chains, %0d edges", CHAINS, cycles);
    end else begin
      $display("SCAN SHIFT FAIL: %0d chains", failures);
    end
    $finish;
  end

endmodule
