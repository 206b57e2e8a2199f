// ==========================================================================
// cell_sync.sv    Reset-to-zero flop synchronizer
// ==========================================================================

module cell_sync #(
  parameter int STAGES = 2
) (
  input  logic clk,
  input  logic rst_n,
  input  logic d,
  output logic q
);

  logic [STAGES-1:0] stage;

  sg13g2_dfrbpq_1 u_stage1 (
    .CLK     (clk),
    .D       (d),
    .RESET_B (rst_n),
    .Q       (stage[0])
  );

  sg13g2_dfrbpq_1 u_stage2 (
    .CLK     (clk),
    .D       (stage[0]),
    .RESET_B (rst_n),
    .Q       (stage[1])
  );

  // Extra stages
  for (genvar index = 2; index < STAGES; index++) begin : g_extra
    sg13g2_dfrbpq_1 u_stage (
      .CLK     (clk),
      .D       (stage[index-1]),
      .RESET_B (rst_n),
      .Q       (stage[index])
    );
  end

  assign q = stage[STAGES-1];

endmodule
