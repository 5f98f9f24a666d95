// Base netlist of the ECO patch test: two registers behind three gates
module eco_top (clk, a, b, c, scan_en, test_mode, y);
  input clk;
  input a;
  input b;
  input c;
  input scan_en;
  input test_mode;
  output y;
  wire one;
  wire either;
  wire next0;
  wire next1;
  wire \r0.q ;
  wire \r1.q ;
  sg13g2_tiehi high (.L_HI(one));
  sg13g2_or2_1 u_or (.A(a), .B(c), .X(either));
  sg13g2_and2_1 u_and (.A(a), .B(b), .X(next0));
  sg13g2_xor2_1 u_xor (.A(either), .B(\r0.q ), .X(next1));
  sg13g2_dfrbpq_1 \r0$_DFF_PN0_  (.CLK(clk), .RESET_B(one), .D(next0), .Q(\r0.q ));
  sg13g2_dfrbpq_1 \r1$_DFF_PN0_  (.CLK(clk), .RESET_B(one), .D(next1), .Q(\r1.q ));
  assign y = \r1.q ;
endmodule
