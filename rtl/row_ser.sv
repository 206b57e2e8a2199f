// ==========================================================================
// row_ser.sv    Row-driver serializers and latch strobe
// ==========================================================================

module row_ser
  import tsc_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               if_step,
  input  logic               clk_if,
  input  logic               rst_if_n,

  input  logic               nibble_write,
  input  logic [1:0]         nibble_driver,
  input  logic [2:0]         nibble_index,
  input  logic [3:0]         nibble_bits,
  input  logic               shift_window,
  input  logic               latch_cycle,

  output logic [DRIVERS-1:0] rd_sdata,
  output logic               rd_latch
);

  // ------------------------------------------------------------------------
  // Serializers
  // ------------------------------------------------------------------------

  // Bit n of driver d is row slot 32 d + n, sent in cycle n + 1. Each
  // nibble is selected by a constant slice, because synthesis front ends
  // differ on a variable slice of an array word.
  logic [DRIVERS-1:0][31:0] row_bits;

  for (genvar driver = 0; driver < DRIVERS; driver++) begin : g_driver
    logic [31:0] word;
    logic [31:0] loaded;

    for (genvar nibble = 0; nibble < 8; nibble++) begin : g_nibble
      assign loaded[4*nibble +: 4] = (nibble_index == 3'(nibble)) ? nibble_bits : word[4*nibble +: 4];
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        word <= '0;
      end else if (if_step && shift_window) begin
        word <= {1'b0, word[31:1]};
      end else if (nibble_write && nibble_driver == 2'(driver)) begin
        word <= loaded;
      end
    end

    assign row_bits[driver] = word;
  end

  // ------------------------------------------------------------------------
  // Pin registers
  // ------------------------------------------------------------------------

  logic [DRIVERS-1:0] sdata_next;

  for (genvar driver = 0; driver < DRIVERS; driver++) begin : g_sdata
    assign sdata_next[driver] = shift_window & row_bits[driver][0];
  end

  always_ff @(posedge clk_if or negedge rst_if_n) begin
    if (!rst_if_n) begin
      rd_sdata <= '0;
      rd_latch <= 1'b0;
    end else begin
      rd_sdata <= sdata_next;
      rd_latch <= latch_cycle;
    end
  end

endmodule
