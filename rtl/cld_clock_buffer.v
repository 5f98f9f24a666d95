// Kit buffer that marks a forwarded clock's source pin
module cld_clock_buffer (
    input  wire clock_in,
    output wire clock_out
);

    sg13g2_buf_2 u_cell (
        .X (clock_out),
        .A (clock_in)
    );

endmodule
