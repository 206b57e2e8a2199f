// ==========================================================================
// cell_delay.sv    Hold-fix delay stage, one per bit
// ==========================================================================

module cell_delay #(
  parameter int WIDTH = 1
) (
  input  logic [WIDTH-1:0] a,
  output logic [WIDTH-1:0] x
);

  for (genvar index = 0; index < WIDTH; index++) begin : g_bit
    sg13g2_dlygate4sd3_1 u_delay (
      .A (a[index]),
      .X (x[index])
    );
  end

endmodule
