// Reset multiplexer on a kit cell, select = 1 takes reset1
module cld_reset_mux (
    input  wire reset0,
    input  wire reset1,
    input  wire select,
    output wire reset_out
);

    sg13g2_mux2_1 u_cell (
        .X  (reset_out),
        .A0 (reset0),
        .A1 (reset1),
        .S  (select)
    );

endmodule
