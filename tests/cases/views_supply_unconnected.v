module cld_chip (core_clk,
    host_rclk,
    VDD,
    VSS);
 input core_clk;
 output host_rclk;
 inout VDD;
 inout VSS;

 wire clock_buffered;

 sg13g2_buf_1 u_first (.A(core_clk),
    .X(clock_buffered),
    .VDD(VDD),
    .VSS(VSS));
 sg13g2_buf_1 u_second (.A(clock_buffered),
    .X(host_rclk),
    .VSS(VSS));
endmodule
