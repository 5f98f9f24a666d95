// BIST collar of one SRAM wrapper: registers the controller's operation beside the macro, drives the wrapper's
// BIST port with a solid background, and compares each read two cycles later against the expected background.
// Addresses beyond the macro's depth are skipped, so the shorter arrays see the same March order.
module cld_bist_collar #(
    parameter ADDRESS_WIDTH = 9,
    parameter DATA_WIDTH = 64
) (
    input  wire                     clock,
    input  wire                     reset_n,

    // from the controller
    input  wire                     march_enable,
    input  wire                     march_read,
    input  wire                     march_write,
    input  wire [8:0]               march_address,
    input  wire                     march_value,
    input  wire                     march_clear,

    // SRAM wrapper
    input  wire [DATA_WIDTH-1:0]    read_data,
    output reg                      bist_enable,
    output reg                      bist_write,
    output reg                      bist_read,
    output reg  [ADDRESS_WIDTH-1:0] bist_address,
    output wire [DATA_WIDTH-1:0]    bist_data,

    output reg                      fail
);

    wire [8:0] beyond = march_address >> ADDRESS_WIDTH;
    wire in_range = beyond == 9'd0;

    reg       background;
    reg [1:0] check;
    reg [1:0] expected;

    // operation beside the macro
    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            bist_enable <= 1'b0;
            bist_write <= 1'b0;
            bist_read <= 1'b0;
            bist_address <= {ADDRESS_WIDTH{1'b0}};
            background <= 1'b0;
        end else begin
            bist_enable <= march_enable;
            bist_write <= march_write & in_range;
            bist_read <= march_read & in_range;
            bist_address <= march_address[ADDRESS_WIDTH-1:0];
            background <= march_value;
        end
    end

    assign bist_data = {DATA_WIDTH{background}};

    // read data lands in the wrapper's read register two cycles after the read
    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            check <= 2'b00;
            expected <= 2'b00;
        end else begin
            check <= {check[0], bist_read};
            expected <= {expected[0], background};
        end
    end

    // compare
    wire mismatch = check[1] & (read_data != {DATA_WIDTH{expected[1]}});

    always @(posedge clock or negedge reset_n) begin
        if (!reset_n)
            fail <= 1'b0;
        else if (march_clear)
            fail <= 1'b0;
        else if (mismatch)
            fail <= 1'b1;
    end

endmodule
