// Scan shift bench
`timescale 1ns/1ps

module scan_shift_tb;

  `include "scan_shift_params.svh"

  logic              shift_clock = 1'b0;
  logic [CHAINS-1:0] chain_in = '0;
  logic [CHAINS-1:0] chain_out;
  logic [15:0]       lfsr [CHAINS];

  scan_harness harness (
    .shift_clock (shift_clock),
    .chain_in    (chain_in),
    .chain_out   (chain_out)
  );

  // Shift clock, 100 MHz
  always #5 shift_clock = ~shift_clock;

  // Walking one, then walking zero, then a pseudo-random stream. Each chain
  // gets its own phase and seed, so that swapped chains show up.
  function automatic logic next_bit(int chain, int cycle);
    logic bit_out;
    if (cycle < 32) begin
      return ((cycle + 3 * chain) % 16) == 0;
    end
    if (cycle < 64) begin
      return ((cycle + 3 * chain) % 16) != 0;
    end
    bit_out = lfsr[chain][0];
    lfsr[chain] = (lfsr[chain] >> 1) ^ (bit_out ? 16'hB400 : 16'h0000);
    return bit_out;
  endfunction

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr[chain] = 16'hACE1 ^ 16'(chain * 16'h1F35);
    end
    $display("SHIFT START chains %0d cycles %0d", CHAINS, CYCLES);

    // Drive after the falling edge, sample just before the rising edge
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        chain_in[chain] = next_bit(chain, cycle);
      end
      #4;
      $display("SHIFT %0d %b %b", cycle, chain_in, chain_out);
      #6;
    end

    $display("SHIFT END");
    $finish;
  end

endmodule
