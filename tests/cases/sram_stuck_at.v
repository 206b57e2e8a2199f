// ==========================================================================
// sram_stuck_at.v    SRAM macro model with one stuck-at bit
// ==========================================================================

`timescale 1ns / 1ps

module sram_stuck_at #(
  parameter ADDR_WIDTH = 10,
  parameter DATA_WIDTH = 64,
  parameter ADDRESS    = 0,
  parameter BIT        = 0,
  parameter VALUE      = 1
) (
  input                   A_CLK,
  input                   A_MEN,
  input                   A_WEN,
  input                   A_REN,
  input  [ADDR_WIDTH-1:0] A_ADDR,
  input  [DATA_WIDTH-1:0] A_DIN,
  input                   A_DLY,
  output [DATA_WIDTH-1:0] A_DOUT,
  input  [DATA_WIDTH-1:0] A_BM,
  input                   A_BIST_CLK,
  input                   A_BIST_EN,
  input                   A_BIST_MEN,
  input                   A_BIST_WEN,
  input                   A_BIST_REN,
  input  [ADDR_WIDTH-1:0] A_BIST_ADDR,
  input  [DATA_WIDTH-1:0] A_BIST_DIN,
  input  [DATA_WIDTH-1:0] A_BIST_BM
);

  wire [DATA_WIDTH-1:0] read_data;

  // ------------------------------------------------------------------------
  // Kit model
  // ------------------------------------------------------------------------

  generate
    if (DATA_WIDTH == 64) begin : g_1024x64
      RM_IHPSG13_1P_1024x64_c2_bm_bist u_macro (
        .A_CLK       (A_CLK),
        .A_MEN       (A_MEN),
        .A_WEN       (A_WEN),
        .A_REN       (A_REN),
        .A_ADDR      (A_ADDR),
        .A_DIN       (A_DIN),
        .A_DLY       (A_DLY),
        .A_DOUT      (read_data),
        .A_BM        (A_BM),
        .A_BIST_CLK  (A_BIST_CLK),
        .A_BIST_EN   (A_BIST_EN),
        .A_BIST_MEN  (A_BIST_MEN),
        .A_BIST_WEN  (A_BIST_WEN),
        .A_BIST_REN  (A_BIST_REN),
        .A_BIST_ADDR (A_BIST_ADDR),
        .A_BIST_DIN  (A_BIST_DIN),
        .A_BIST_BM   (A_BIST_BM)
      );
    end else begin : g_256x32
      RM_IHPSG13_1P_256x32_c2_bm_bist u_macro (
        .A_CLK       (A_CLK),
        .A_MEN       (A_MEN),
        .A_WEN       (A_WEN),
        .A_REN       (A_REN),
        .A_ADDR      (A_ADDR),
        .A_DIN       (A_DIN),
        .A_DLY       (A_DLY),
        .A_DOUT      (read_data),
        .A_BM        (A_BM),
        .A_BIST_CLK  (A_BIST_CLK),
        .A_BIST_EN   (A_BIST_EN),
        .A_BIST_MEN  (A_BIST_MEN),
        .A_BIST_WEN  (A_BIST_WEN),
        .A_BIST_REN  (A_BIST_REN),
        .A_BIST_ADDR (A_BIST_ADDR),
        .A_BIST_DIN  (A_BIST_DIN),
        .A_BIST_BM   (A_BIST_BM)
      );
    end
  endgenerate

  // ------------------------------------------------------------------------
  // Faulty cell
  // ------------------------------------------------------------------------

  // A read of the faulty word returns the stuck value in its bit until the
  // next read. Write-through reads return the written data, as in the kit
  // model, so they never see the cell.
  wire                  bist       = (A_BIST_EN == 1'b1);
  wire                  clock      = bist ? A_BIST_CLK : A_CLK;
  wire                  enable     = bist ? A_BIST_MEN : A_MEN;
  wire                  write      = bist ? A_BIST_WEN : A_WEN;
  wire                  read       = bist ? A_BIST_REN : A_REN;
  wire [ADDR_WIDTH-1:0] address    = bist ? A_BIST_ADDR : A_ADDR;
  reg                   faulty_read = 1'b0;

  always @(posedge clock) begin
    if (enable == 1'b1 && read == 1'b1) begin
      faulty_read <= (write !== 1'b1) && (address == ADDRESS);
    end
  end

  assign A_DOUT = faulty_read ? (read_data & ~({{(DATA_WIDTH-1){1'b0}}, 1'b1} << BIT))
                                | ({{(DATA_WIDTH-1){1'b0}}, VALUE[0]} << BIT)
                              : read_data;

endmodule
