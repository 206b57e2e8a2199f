// ==========================================================================
// sram_check.sv    BIST read comparator and first-fail capture
// ==========================================================================

module sram_check #(
  parameter int WIDTH = 64
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             check,
  input  logic             expect_bit,
  input  logic [9:0]       addr,
  input  logic             clear,
  input  logic [WIDTH-1:0] data,
  output logic             fail,
  output logic [9:0]       fail_addr
);

  // ------------------------------------------------------------------------
  // Align with the read data
  // ------------------------------------------------------------------------

  // check, expect_bit and addr belong to the op at the macro pins. Its data
  // reaches the output register two edges later.
  logic       check_read;
  logic       expect_read;
  logic [9:0] addr_read;
  logic       check_out;
  logic       expect_out;
  logic [9:0] addr_out;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_read  <= 1'b0;
      expect_read <= 1'b0;
      addr_read   <= '0;
      check_out   <= 1'b0;
      expect_out  <= 1'b0;
      addr_out    <= '0;
    end else begin
      check_read  <= check;
      expect_read <= expect_bit;
      addr_read   <= addr;
      check_out   <= check_read;
      expect_out  <= expect_read;
      addr_out    <= addr_read;
    end
  end

  // ------------------------------------------------------------------------
  // Compare and hold the first failure
  // ------------------------------------------------------------------------

  logic mismatch;

  assign mismatch = |(data ^ {WIDTH{expect_out}});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fail      <= 1'b0;
      fail_addr <= '0;
    end else if (clear) begin
      fail      <= 1'b0;
      fail_addr <= '0;
    end else if (check_out && mismatch && !fail) begin
      fail      <= 1'b1;
      fail_addr <= addr_out;
    end
  end

endmodule
