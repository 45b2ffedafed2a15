// ============================================================
// scan_shift_tb.sv  shift through every scan chain of a netlist
// ============================================================

`timescale 1ns/1ps

module scan_shift_tb;

  `include "scan_shift_setup.svh"

  localparam int MINIMUM_MATCH = 64;

  logic                        shift_clock = 1'b0;
  logic                        scan_enable = 1'b1;
  logic [CHAIN_COUNT-1:0]      scan_in;
  wire  [CHAIN_COUNT-1:0]      scan_out;
  logic [FUNCTIONAL_WIDTH-1:0] functional_inputs;

  bit          stimulus [CHAIN_COUNT][SHIFT_CYCLES];
  bit          response [CHAIN_COUNT][SHIFT_CYCLES];
  int unsigned pattern  [CHAIN_COUNT];

  `include "scan_shift_dut.svh"

  // xorshift stream per chain
  function automatic bit next_bit(int chain);
    int unsigned state;
    state = pattern[chain];
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    pattern[chain] = state;
    return state[0];
  endfunction

  // Lag and inversion at which a chain's output repeats its input exactly, or -1
  function automatic int matching_lag(int chain, output bit inverted);
    for (int lag = 0; lag + MINIMUM_MATCH <= SHIFT_CYCLES; lag++) begin
      for (int invert = 0; invert < 2; invert++) begin
        bit same;
        same = 1'b1;
        for (int cycle = lag; cycle < SHIFT_CYCLES && same; cycle++) begin
          same = response[chain][cycle] == (stimulus[chain][cycle - lag] ^ invert[0]);
        end
        if (same) begin
          inverted = invert[0];
          return lag;
        end
      end
    end
    inverted = 1'b0;
    return -1;
  endfunction

  initial begin
    int unsigned word;
    int          failures;

    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      pattern[chain] = 32'h2545_F491 ^ (32'h9E37_79B9 * (chain + 1));
    end

    // Inputs change while the clock is low, and outputs are read late in the high phase.
    for (int cycle = 0; cycle < SHIFT_CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
        stimulus[chain][cycle] = next_bit(chain);
        scan_in[chain]         = stimulus[chain][cycle];
      end
      for (int position = 0; position < FUNCTIONAL_WIDTH; position++) begin
        if (position % 32 == 0) begin
          word = $urandom;
        end
        functional_inputs[position] = word[position % 32];
      end
      #5 shift_clock = 1'b1;
      #4;
      for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
        response[chain][cycle] = scan_out[chain];
      end
      #1 shift_clock = 1'b0;
    end

    // compare
    failures = 0;
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      int length;
      int compared;
      int wrong;
      int first_wrong;
      int ones;
      int lag;
      bit inverted;

      length      = CHAIN_LENGTH[chain];
      compared    = 0;
      wrong       = 0;
      first_wrong = -1;
      ones        = 0;
      if (CHAIN_KNOWN[chain] && length > 0) begin
        for (int cycle = length - 1; cycle < SHIFT_CYCLES; cycle++) begin
          compared++;
          if (response[chain][cycle] != (stimulus[chain][cycle - length + 1] ^ CHAIN_PARITY[chain])) begin
            wrong++;
            if (first_wrong < 0) begin
              first_wrong = cycle;
            end
          end
        end
      end

      if (CHAIN_KNOWN[chain] && length > 0 && wrong == 0 && compared > length) begin
        $display("PASS  chain %0d: shifted through %0d flops, parity %0d, %0d bits compared", chain, length,
                 CHAIN_PARITY[chain], compared);
        continue;
      end

      failures++;
      for (int cycle = 0; cycle < SHIFT_CYCLES; cycle++) begin
        ones += response[chain][cycle];
      end
      lag = matching_lag(chain, inverted);
      if (!CHAIN_KNOWN[chain]) begin
        $display("FAIL  chain %0d: no expected length, the chain trace is broken", chain);
      end else begin
        $display("FAIL  chain %0d: %0d of %0d bits wrong, first at shift cycle %0d (expected %0d flops, parity %0d)",
                 chain, wrong, compared, first_wrong, length, CHAIN_PARITY[chain]);
      end
      if (lag >= 0) begin
        $display("FAIL  chain %0d: scan_out repeats scan_in as a chain of %0d flops, parity %0d", chain, lag + 1,
                 inverted);
      end else if (ones == 0 || ones == SHIFT_CYCLES) begin
        $display("FAIL  chain %0d: scan_out stays at %0d", chain, ones == 0 ? 0 : 1);
      end else begin
        $display("FAIL  chain %0d: scan_out follows scan_in at no fixed delay", chain);
      end
    end

    $display("DONE  %0d chains, %0d shift cycles, %0d failing", CHAIN_COUNT, SHIFT_CYCLES, failures);
    $finish;
  end

endmodule
