// ==========================================================================
// corr_group.sv    Sixteen accumulators with their drain select
// ==========================================================================

module corr_group
  import tsc_pkg::*;
#(
  parameter int ACC_PER_PASS = 128,
  parameter int GROUP        = 0
) (
  input  logic                clk,
  input  logic                bank_clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic                in_valid,
  input  logic                in_first,
  input  logic                in_last,
  input  logic [SAMPLE_W-1:0] in_sample,
  input  logic [6:0]          in_chip,
  input  logic [3:0]          drain_select,
  output logic [ACC_W-1:0]    drain_sum
);

  localparam int WIDTH       = 16;
  localparam int CODE_OFFSET = (ACC_PER_PASS == 128) ? 0 : 64;

  // ------------------------------------------------------------------------
  // Group copy of the broadcast
  // ------------------------------------------------------------------------

  logic                valid;
  logic                first;
  logic                last;
  logic                transfer;
  logic [SAMPLE_W-1:0] sample;
  logic [6:0]          chip;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid    <= 1'b0;
      first    <= 1'b0;
      last     <= 1'b0;
      transfer <= 1'b0;
    end else begin
      valid    <= in_valid;
      first    <= in_first;
      last     <= in_last;
      transfer <= valid & last;
    end
  end

  always_ff @(posedge bank_clk or negedge rst_n) begin
    if (!rst_n) begin
      sample <= '0;
      chip   <= '0;
    end else begin
      sample <= in_sample;
      chip   <= in_chip;
    end
  end

  // ------------------------------------------------------------------------
  // Clock gates
  // ------------------------------------------------------------------------

  logic acc_clk;
  logic hold_clk;

  cell_icg u_gate_acc (
    .clk     (clk),
    .en      (valid),
    .test_en (scan_en),
    .gclk    (acc_clk)
  );

  cell_icg u_gate_hold (
    .clk     (clk),
    .en      (transfer),
    .test_en (scan_en),
    .gclk    (hold_clk)
  );

  // ------------------------------------------------------------------------
  // Accumulators
  // ------------------------------------------------------------------------

  logic [ACC_W-1:0] hold [WIDTH];

  for (genvar index = 0; index < WIDTH; index++) begin : g_acc
    corr_acc #(
      .CODE (7'(CODE_OFFSET + WIDTH * GROUP + index))
    ) u_acc (
      .acc_clk  (acc_clk),
      .hold_clk (hold_clk),
      .rst_n    (rst_n),
      .sample   (sample),
      .chip     (chip),
      .first    (first),
      .hold     (hold[index])
    );
  end

  // ------------------------------------------------------------------------
  // Drain select, first stage
  // ------------------------------------------------------------------------

  always_ff @(posedge bank_clk or negedge rst_n) begin
    if (!rst_n) begin
      drain_sum <= '0;
    end else begin
      drain_sum <= hold[drain_select];
    end
  end

endmodule
