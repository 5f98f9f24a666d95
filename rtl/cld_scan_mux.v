// Scan-out multiplexers on kit cells, test_mode = 1 takes scan
module cld_scan_mux #(
    parameter WIDTH = 8
) (
    input  wire [WIDTH-1:0] functional,
    input  wire [WIDTH-1:0] scan,
    input  wire             test_mode,
    output wire [WIDTH-1:0] out
);

    genvar i;

    generate
        for (i = 0; i < WIDTH; i = i + 1) begin : gen_bit
            sg13g2_mux2_1 u_cell (
                .X  (out[i]),
                .A0 (functional[i]),
                .A1 (scan[i]),
                .S  (test_mode)
            );
        end
    endgenerate

endmodule
