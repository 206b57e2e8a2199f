// Small netlist that uses the cell of atpg_bad_liberty.lib
module atpg_liberty_user (a, b, y);
 input a;
 input b;
 output y;

 atpg_bad_and2 u_and (.A(a),
    .B(b),
    .Y(y));
endmodule
