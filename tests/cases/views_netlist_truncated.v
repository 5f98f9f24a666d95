module cld_chip (core_clk,
    host_clk,
    host_rclk);
 input core_clk;
 input host_clk;
 output host_rclk;

 wire clock_buffered;

 sg13g2_buf_1 u_buffer (.A(host_clk),
    .X(clock_buffered)
