// ==========================================================================
// cell_models.v    Simulation models of cells without a Liberty model
// ==========================================================================

`timescale 1ns / 1ps

// Scan clock gate, latch open while CLK is low. An unknown clock makes
// the latch unknown wherever its input differs, so that a clock of X is
// never hidden by the gate.
module sg13g2_slgcp_1 (GCLK, GATE, CLK, SCE);
  output GCLK;
  input  GATE;
  input  CLK;
  input  SCE;

  reg enable;

  always @(CLK or GATE or SCE) begin
    if (CLK === 1'b0) begin
      enable = GATE | SCE;
    end else if (CLK !== 1'b1 && enable !== (GATE | SCE)) begin
      enable = 1'bx;
    end
  end

  assign GCLK = CLK & enable;

endmodule
