// SRAM stand-in with the wrapper's timing: inputs in cycle N, read data from cycle N+2 until the next read
module tb_sram #(
    parameter ADDRESS_WIDTH = 8,
    parameter DATA_WIDTH = 32
) (
    input  wire                     clock,
    input  wire                     enable,
    input  wire                     write,
    input  wire [ADDRESS_WIDTH-1:0] address,
    input  wire [DATA_WIDTH-1:0]    write_data,
    input  wire [DATA_WIDTH-1:0]    bit_mask,
    output reg  [DATA_WIDTH-1:0]    read_data
);

    reg [DATA_WIDTH-1:0] memory [0:(1 << ADDRESS_WIDTH) - 1];
    reg [DATA_WIDTH-1:0] macro_data;
    reg                  read_pending = 1'b0;

    initial begin
        for (int a = 0; a < (1 << ADDRESS_WIDTH); a = a + 1)
            memory[a] = $urandom;
    end

    always @(posedge clock) begin
        if (enable && write)
            memory[address] <= (memory[address] & ~bit_mask) | (write_data & bit_mask);
        if (enable && !write)
            macro_data <= memory[address];
        read_pending <= enable & ~write;
        if (read_pending)
            read_data <= macro_data;
    end

endmodule
