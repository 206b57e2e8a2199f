// ==========================================================================
// equiv_pads.v    Logic models of the pad cells for equivalence
// ==========================================================================

// The pad Liberty marks these as pad cells, which the proof keeps as boxes.
// Held pins such as test_mode would then not reach the core, so the pads
// are given their logic here instead.

module sg13g2_IOPadIn (
  input  wire pad,
  output wire p2c
);
  assign p2c = pad;
endmodule

module sg13g2_IOPadOut16mA (
  input  wire c2p,
  output wire pad
);
  assign pad = c2p;
endmodule

// The three-state pad is a kit three-state buffer, which the proof reads as
// value and enable.
module sg13g2_IOPadTriOut16mA (
  input  wire c2p,
  input  wire c2p_en,
  output wire pad
);
  wire disable_n;

  sg13g2_inv_1 u_enable (
    .A (c2p_en),
    .Y (disable_n)
  );

  sg13g2_ebufn_2 u_drive (
    .A    (c2p),
    .TE_B (disable_n),
    .Z    (pad)
  );
endmodule

// Supply pads
module sg13g2_IOPadVdd ();
endmodule

module sg13g2_IOPadVss ();
endmodule

module sg13g2_IOPadIOVdd ();
endmodule

module sg13g2_IOPadIOVss ();
endmodule
