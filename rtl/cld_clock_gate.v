// Latch-based clock gate, forced open by test_enable
module cld_clock_gate (
    input  wire clock_in,
    input  wire enable,
    input  wire test_enable,
    output wire clock_out
);

    sg13g2_slgcp_1 u_cell (
        .GCLK (clock_out),
        .GATE (enable),
        .CLK  (clock_in),
        .SCE  (test_enable)
    );

endmodule
