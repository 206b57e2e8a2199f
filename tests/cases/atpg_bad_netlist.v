// Netlist that the pattern generator must reject: the NAND has no pin C
module atpg_bad_netlist (a, b, y);
 input a;
 input b;
 output y;

 wire n1;

 sg13g2_nand2_1 u_nand (.A(a),
    .B(b),
    .C(n1),
    .Y(y));
endmodule
