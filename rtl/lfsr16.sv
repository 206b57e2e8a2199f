// ==========================================================================
// lfsr16.sv    Permutation LFSR, sixteen steps per advance
// ==========================================================================

module lfsr16
  import tsc_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        load,
  input  logic [15:0] seed,
  input  logic        advance,
  output logic [15:0] state
);

  // Sixteen Fibonacci steps, taps 16, 14, 13 and 11
  logic [15:0] stepped;

  always_comb begin
    stepped = state;
    for (int step = 0; step < 16; step++) begin
      stepped = {stepped[0] ^ stepped[2] ^ stepped[3] ^ stepped[5], stepped[15:1]};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= SEED_RST;
    end else if (load) begin
      state <= seed;
    end else if (advance) begin
      state <= stepped;
    end
  end

endmodule
