// ==========================================================================
// pad_models.sv    Behavioural models of the pad-ring cells
// ==========================================================================

// Signal pads

// The pad pin of an input pad is taken as an input, as in the Liberty view,
// so that it can stand on an input port of the chip.
module sg13g2_IOPadIn (
  inout  wire iovdd,
  inout  wire iovss,
  inout  wire vdd,
  inout  wire vss,
  input  wire pad,
  output wire p2c
);
  assign p2c = pad;
endmodule

module sg13g2_IOPadOut16mA (
  inout  wire iovdd,
  inout  wire iovss,
  inout  wire vdd,
  inout  wire vss,
  inout  wire pad,
  input  wire c2p
);
  assign pad = c2p;
endmodule

module sg13g2_IOPadTriOut16mA (
  inout  wire iovdd,
  inout  wire iovss,
  inout  wire vdd,
  inout  wire vss,
  inout  wire pad,
  input  wire c2p,
  input  wire c2p_en
);
  assign pad = c2p_en ? c2p : 1'bz;
endmodule

// Supply pads

module sg13g2_IOPadVdd (
  inout wire iovdd,
  inout wire iovss,
  inout wire vdd,
  inout wire vss
);
endmodule

module sg13g2_IOPadVss (
  inout wire iovdd,
  inout wire iovss,
  inout wire vdd,
  inout wire vss
);
endmodule

module sg13g2_IOPadIOVdd (
  inout wire iovdd,
  inout wire iovss,
  inout wire vdd,
  inout wire vss
);
endmodule

module sg13g2_IOPadIOVss (
  inout wire iovdd,
  inout wire iovss,
  inout wire vdd,
  inout wire vss
);
endmodule

// Bond pad, metal only. Its LEF pin has no direction, which reads as input.

module bondpad_70x70 (
  input wire pad
);
endmodule
