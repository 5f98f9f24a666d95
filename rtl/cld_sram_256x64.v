// 256x64 single-port SRAM with its read register
module cld_sram_256x64 (
    input  wire        clock,
    input  wire        enable,
    input  wire        write,
    input  wire [7:0]  address,
    input  wire [63:0] write_data,
    output reg  [63:0] read_data,
    input  wire        bist_enable,
    input  wire        bist_write,
    input  wire        bist_read,
    input  wire [7:0]  bist_address,
    input  wire [63:0] bist_data
);

    wire [63:0] macro_data;

    RM_IHPSG13_1P_256x64_c2_bm_bist u_macro (
        .A_CLK       (clock),
        .A_MEN       (enable),
        .A_WEN       (enable & write),
        .A_REN       (enable & ~write),
        .A_ADDR      (address),
        .A_DIN       (write_data),
        .A_DLY       (1'b1),
        .A_DOUT      (macro_data),
        .A_BM        ({64{1'b1}}),
        .A_BIST_CLK  (clock),
        .A_BIST_EN   (bist_enable),
        .A_BIST_MEN  (bist_write | bist_read),
        .A_BIST_WEN  (bist_write),
        .A_BIST_REN  (bist_read & ~bist_write),
        .A_BIST_ADDR (bist_address),
        .A_BIST_DIN  (bist_data),
        .A_BIST_BM   ({64{1'b1}})
    );

    // The macro holds its output between reads, so the register beside it needs no enable.
    always @(posedge clock) begin
        read_data <= macro_data;
    end

endmodule
