// ============================================================================
// scan_shift_tb.sv
// Shift test of every scan chain
// ============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

  `include "scan_chains.svh"

  localparam real PERIOD_NS = 10.0;

  logic              scan_clock = 1'b0;
  logic              scan_en    = 1'b1;
  logic              test_mode  = 1'b1;
  logic [CHAINS-1:0] scan_in    = '0;
  wire  [CHAINS-1:0] scan_out;

  `include "scan_dut.svh"

  always #(PERIOD_NS / 2) scan_clock = ~scan_clock;

  // --------------------------------------------------------------------------
  // Pattern and checks
  // --------------------------------------------------------------------------

  // Each chain is filled once and then shifted out once more, so that every
  // checked bit has passed every flop of its chain.
  function automatic int shift_cycles();
    int longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (CHAIN_LENGTH[chain] > longest) begin
        longest = CHAIN_LENGTH[chain];
      end
    end
    return 2 * longest;
  endfunction

  localparam int CYCLES = shift_cycles();

  logic [CHAINS-1:0] pattern [CYCLES];
  int                checked [CHAINS];
  int                wrong   [CHAINS];

  initial begin
    int seed;
    int failed_chains;
    int flops;

    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        pattern[cycle][chain] = 1'($urandom);
      end
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      checked[chain] = 0;
      wrong[chain]   = 0;
    end

    // Shift
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      scan_in = pattern[cycle];
      @(posedge scan_clock);
      @(negedge scan_clock);

      // After the edge of this cycle, a chain of length L shows the bit
      // that entered L - 1 cycles before
      for (int chain = 0; chain < CHAINS; chain++) begin
        int entered;
        logic expected;
        entered = cycle - CHAIN_LENGTH[chain] + 1;
        if (CHAIN_LENGTH[chain] == 0 || entered < 0 || entered >= CHAIN_LENGTH[chain]) begin
          continue;
        end
        expected = pattern[entered][chain] ^ CHAIN_PARITY[chain][0];
        checked[chain]++;
        if (scan_out[chain] !== expected) begin
          if (wrong[chain] < 4) begin
            $display("scan shift: chain %0d bit %0d: got %b, expected %b", chain, entered,
                     scan_out[chain], expected);
          end
          wrong[chain]++;
        end
      end
    end

    // Summary
    failed_chains = 0;
    flops = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      flops += CHAIN_LENGTH[chain];
      if (CHAIN_LENGTH[chain] == 0 || wrong[chain] != 0 || checked[chain] != CHAIN_LENGTH[chain]) begin
        failed_chains++;
      end
      $display("scan shift: chain %2d  length %5d  parity %0d  checked %5d  wrong %5d", chain,
               CHAIN_LENGTH[chain], CHAIN_PARITY[chain], checked[chain], wrong[chain]);
    end
    if (failed_chains == 0) begin
      $display("SCAN SHIFT PASS: %0d chains, %0d flops, %0d cycles at %0.0f MHz", CHAINS, flops,
               CYCLES, 1000.0 / PERIOD_NS);
    end else begin
      $error("SCAN SHIFT FAIL: %0d of %0d chains lost or changed bits", failed_chains, CHAINS);
    end
    $finish;
  end

endmodule
