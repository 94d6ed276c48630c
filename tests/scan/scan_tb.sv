// Scan shift testbench
`timescale 1ns/1ps

module scan_tb;

  `include "scan_chains.svh"

  localparam real PERIOD = 10.0;

  logic              clock = 1'b0;
  logic              scan_en = 1'b1;
  logic              test_mode = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  scan_dut dut (
    .clock    (clock),
    .scan_en  (scan_en),
    .test_mode(test_mode),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  always #(PERIOD / 2) clock = ~clock;

  // Step a 32-bit xorshift pattern generator
  function automatic logic [31:0] next_state(input logic [31:0] value);
    value ^= value << 13;
    value ^= value >> 17;
    value ^= value << 5;
    next_state = value;
  endfunction

  function automatic int chain_length(input int chain);
    chain_length = LENGTHS[chain*32 +: 32];
  endfunction

  int longest;
  int cycles;
  int seed;
  logic [31:0] state;
  int compared   [CHAINS];
  int mismatches [CHAINS];
  int failed;
  logic [CHAINS-1:0] sent [];
  logic [CHAINS-1:0] word;
  logic expected;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    state = 32'h9e3779b9 ^ seed;
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (chain_length(chain) > longest) longest = chain_length(chain);
      compared[chain] = 0;
      mismatches[chain] = 0;
    end

    // Shift twice the longest chain, so every chain flushes its own length of pattern
    cycles = 2 * longest + 32;
    sent = new[cycles];
    $display("scan_tb: shifting %0d cycles into %0d chains at %0.1f ns, seed %0d", cycles, CHAINS, PERIOD, seed);

    // Compare the output, then drive the next bit, on each falling edge
    // A bit driven on falling edge n leaves the last of L flops after rising
    // edge n+L-1, so it is read on falling edge n+L.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clock);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (TRACED[chain] && cycle >= chain_length(chain)) begin
          word = sent[cycle - chain_length(chain)];
          expected = word[chain] ^ INVERTED[chain];
          compared[chain]++;
          if (scan_out[chain] !== expected) begin
            if (mismatches[chain] < 4) begin
              $display("scan_tb: chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle, scan_out[chain], expected);
            end
            mismatches[chain]++;
          end
        end
      end
      for (int chain = 0; chain < CHAINS; chain++) begin
        state = next_state(state);
        scan_in[chain] = state[0];
      end
      sent[cycle] = scan_in;
      if (cycle % 500 == 0) begin
        $display("scan_tb: cycle %0d of %0d", cycle, cycles);
        $fflush;
      end
    end

    // Report each chain
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!TRACED[chain]) begin
        $display("scan_tb: chain %0d: not traced, nothing compared, FAIL", chain);
        failed++;
      end else begin
        $display("scan_tb: chain %0d: length %0d, inverted %0d, compared %0d, mismatches %0d, %s", chain,
                 chain_length(chain), INVERTED[chain], compared[chain], mismatches[chain],
                 (mismatches[chain] == 0 && compared[chain] > chain_length(chain)) ? "PASS" : "FAIL");
        if (mismatches[chain] != 0 || compared[chain] <= chain_length(chain)) failed++;
      end
    end
    $display("scan_tb: %0d passed, %0d failed", CHAINS - failed, failed);
    $finish;
  end

endmodule
