// Clock multiplexer on a kit cell, select = 1 takes clock1
module cld_clock_mux (
    input  wire clock0,
    input  wire clock1,
    input  wire select,
    output wire clock_out
);

    sg13g2_mux2_1 u_cell (
        .X  (clock_out),
        .A0 (clock0),
        .A1 (clock1),
        .S  (select)
    );

endmodule
