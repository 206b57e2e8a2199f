// ==========================================================================
// cell_scanmux.sv    Scan-out multiplexer ahead of an output pad
// ==========================================================================

module cell_scanmux (
  input  logic functional,
  input  logic chain,
  input  logic sel,
  output logic out
);

  sg13g2_mux2_1 u_mux (
    .A0 (functional),
    .A1 (chain),
    .S  (sel),
    .X  (out)
  );

endmodule
