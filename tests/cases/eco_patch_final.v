// Final netlist of the ECO patch test: scan flops, a buffered copy of the OR, a hold delay, a spare
// gate with tied inputs and a filler
module eco_top (a,
    b,
    c,
    clk,
    scan_en,
    test_mode,
    y);
 input a;
 input b;
 input c;
 input clk;
 input scan_en;
 input test_mode;
 output y;

 wire either;
 wire either_copy;
 wire next0;
 wire next0_delayed;
 wire next1;
 wire shift;
 wire one0;
 wire one1;
 wire zero;
 wire spare_out;
 wire \r0.q ;
 wire \r1.q ;

 sg13g2_tiehi \r0$_DFF_PN0__1  (.L_HI(one0));
 sg13g2_tiehi \r1$_DFF_PN0__2  (.L_HI(one1));
 sg13g2_tielo spare_tie (.L_LO(zero));
 sg13g2_buf_1 scan_buffer (.A(scan_en),
    .X(shift));
 sg13g2_or2_1 u_or (.A(a),
    .B(c),
    .X(either));
 sg13g2_buf_2 either_buffer (.A(either),
    .X(either_copy));
 sg13g2_and2_1 u_and (.A(a),
    .B(b),
    .X(next0));
 sg13g2_dlygate4sd3_1 hold1 (.A(next0),
    .X(next0_delayed));
 sg13g2_xor2_1 u_xor (.A(either_copy),
    .B(\r0.q ),
    .X(next1));
 sg13g2_sdfrbpq_1 \r0$_DFF_PN0_  (.Q(\r0.q ),
    .CLK(clk),
    .RESET_B(one0),
    .SCD(test_mode),
    .D(next0_delayed),
    .SCE(shift));
 sg13g2_sdfrbpq_1 \r1$_DFF_PN0_  (.Q(\r1.q ),
    .CLK(clk),
    .RESET_B(one1),
    .SCD(\r0.q ),
    .D(next1),
    .SCE(shift));
 sg13g2_nand2_1 spare_nand_0 (.A(zero),
    .B(zero),
    .Y(spare_out));
 sg13g2_fill_1 FILLER_0_1 ();
 assign y = \r1.q ;
endmodule
