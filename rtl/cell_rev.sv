// ==========================================================================
// cell_rev.sv    Metal-programmable revision bit
// ==========================================================================

// The tie pair is kept whole, so that moving the link between the two
// outputs on Metal2 changes the bit in one mask
module cell_rev #(
  parameter bit VALUE = 1'b0
) (
  output logic q
);

  logic high;
  logic low;

  (* keep *) sg13g2_tiehi u_hi (
    .L_HI (high)
  );

  (* keep *) sg13g2_tielo u_lo (
    .L_LO (low)
  );

  (* keep *) sg13g2_buf_1 u_link (
    .A (VALUE ? high : low),
    .X (q)
  );

endmodule
