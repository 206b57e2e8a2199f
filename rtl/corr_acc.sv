// ==========================================================================
// corr_acc.sv    Correlation accumulator and hold register
// ==========================================================================

module corr_acc
  import tsc_pkg::*;
#(
  parameter logic [6:0] CODE = 7'd0
) (
  input  logic                acc_clk,
  input  logic                hold_clk,
  input  logic                rst_n,
  input  logic [SAMPLE_W-1:0] sample,
  input  logic [6:0]          chip,
  input  logic                first,
  output logic [ACC_W-1:0]    hold
);

  logic               negate;
  logic [ACC_W-1:0]   base;
  logic [ACC_W-1:0]   operand;
  logic [ACC_W-1:0]   acc;

  // ------------------------------------------------------------------------
  // Accumulate
  // ------------------------------------------------------------------------

  assign negate  = ^(CODE & chip);
  assign base    = acc & {ACC_W{~first}};
  assign operand = {{(ACC_W-SAMPLE_W){sample[SAMPLE_W-1]}}, sample} ^ {ACC_W{negate}};

  always_ff @(posedge acc_clk or negedge rst_n) begin
    if (!rst_n) begin
      acc <= '0;
    end else begin
      acc <= base + operand + {{(ACC_W-1){1'b0}}, negate};
    end
  end

  // ------------------------------------------------------------------------
  // Hold
  // ------------------------------------------------------------------------

  always_ff @(posedge hold_clk or negedge rst_n) begin
    if (!rst_n) begin
      hold <= '0;
    end else begin
      hold <= acc;
    end
  end

endmodule
