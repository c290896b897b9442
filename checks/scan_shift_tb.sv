// Shifts a known pattern through every scan chain of a netlist
`timescale 1ns/1ps

module scan_shift_tb;

  `include "scan_chains.svh"

  // Both clocks run at the 100 MHz shift rate and in phase, since no chain
  // mixes clocks.
  localparam realtime PERIOD = 10ns;
  localparam int EXTRA_BITS = 200;

  logic clock = 1'b0;
  logic scan_enable = 1'b1;
  logic test_mode = 1'b1;
  logic [CHAIN_COUNT-1:0] scan_in;
  wire  [CHAIN_COUNT-1:0] scan_out;

  `include "scan_dut.svh"

  always #(PERIOD / 2) clock = ~clock;

  // Pattern
  // Each chain gets its own pseudo-random stream, so a swapped or shorted
  // pair of chains shows as well as a broken one.
  function automatic logic pattern_bit(int chain, int index);
    logic [31:0] state;
    state = 32'h9E37_79B9 ^ (chain * 32'h85EB_CA6B) ^ (index * 32'hC2B2_AE35);
    state ^= state >> 16;
    state *= 32'h7FEB_352D;
    state ^= state >> 15;
    state *= 32'h846C_A68B;
    state ^= state >> 16;
    return state[0];
  endfunction

  int longest;
  int cycles;
  int compared [CHAIN_COUNT];
  int mismatches [CHAIN_COUNT];
  int failed_chains;

  initial begin
    longest = 0;
    foreach (CHAIN_LENGTH[chain])
      longest = (CHAIN_LENGTH[chain] > longest) ? CHAIN_LENGTH[chain] : longest;
    cycles = longest + EXTRA_BITS;

    foreach (scan_in[chain])
      scan_in[chain] = pattern_bit(chain, 0);

    // Shift and compare
    // Bit k enters at rising edge k and shows at scan_out after edge
    // k + length - 1, so it is read at the falling edge that follows.
    for (int edge_count = 1; edge_count <= cycles; edge_count++) begin
      @(negedge clock);
      for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
        int index;
        logic expected;
        index = edge_count - CHAIN_LENGTH[chain];
        if (index >= 0) begin
          expected = pattern_bit(chain, index) ^ CHAIN_INVERTS[chain];
          compared[chain]++;
          if (scan_out[chain] !== expected) begin
            mismatches[chain]++;
            if (mismatches[chain] <= 5)
              $display("chain %0d: bit %0d read %b, expected %b at %t",
                       chain, index, scan_out[chain], expected, $realtime);
          end
        end
        scan_in[chain] = pattern_bit(chain, edge_count);
      end
    end

    // Summary
    failed_chains = 0;
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      $display("chain %0d: %0d flops, %s, %0d bits compared, %0d wrong", chain, CHAIN_LENGTH[chain],
               CHAIN_INVERTS[chain] ? "inverting" : "not inverting", compared[chain], mismatches[chain]);
      if (mismatches[chain] != 0 || compared[chain] == 0)
        failed_chains++;
    end
    if (failed_chains != 0)
      $error("SCAN FAIL: %0d of %0d chains", failed_chains, CHAIN_COUNT);
    else
      $display("SCAN PASS: %0d chains", CHAIN_COUNT);
    $finish;
  end

endmodule
