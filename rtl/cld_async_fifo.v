// Asynchronous FIFO with Gray-coded pointers.
// Each side keeps a binary pointer for addressing and a Gray copy in its own register, and the other side
// sees that copy only through a two-flop synchronizer. The read side is show-ahead. Both pointers have
// synchronous clears instead of resets, so a flush handshake decides when each side starts from zero.
module cld_async_fifo #(
    parameter WIDTH        = 32,
    parameter ADDRESS_BITS = 3
) (
    input  wire                  write_clock,
    input  wire                  write_clear,
    input  wire                  write_push,
    input  wire [WIDTH-1:0]      write_data,
    output wire [ADDRESS_BITS:0] write_used,

    input  wire                  read_clock,
    input  wire                  read_clear,
    input  wire                  read_pop,
    output wire                  read_valid,
    output wire [WIDTH-1:0]      read_data
);

    localparam DEPTH = 1 << ADDRESS_BITS;

    function [ADDRESS_BITS:0] gray_to_binary;
        input [ADDRESS_BITS:0] gray;
        integer i;
        begin
            gray_to_binary[ADDRESS_BITS] = gray[ADDRESS_BITS];
            for (i = ADDRESS_BITS - 1; i >= 0; i = i - 1)
                gray_to_binary[i] = gray_to_binary[i + 1] ^ gray[i];
        end
    endfunction

    reg  [WIDTH-1:0]        memory [0:DEPTH-1];

    reg  [ADDRESS_BITS:0]   write_binary;
    reg  [ADDRESS_BITS:0]   write_gray;
    wire [ADDRESS_BITS:0]   write_binary_next;
    wire [ADDRESS_BITS:0]   read_gray_seen;
    wire [ADDRESS_BITS:0]   read_binary_seen;
    wire                    write_accept;

    reg  [ADDRESS_BITS:0]   read_binary;
    reg  [ADDRESS_BITS:0]   read_gray;
    wire [ADDRESS_BITS:0]   read_binary_next;
    wire [ADDRESS_BITS:0]   write_gray_seen;
    wire                    read_accept;

    // write side
    cld_sync #(
        .WIDTH (ADDRESS_BITS + 1)
    ) u_read_gray_sync (
        .clock   (write_clock),
        .reset_n (1'b1),
        .d       (read_gray),
        .q       (read_gray_seen)
    );

    assign read_binary_seen = gray_to_binary(read_gray_seen);
    assign write_used = write_binary - read_binary_seen;
    assign write_accept = write_push & ~write_used[ADDRESS_BITS] & ~write_clear;
    assign write_binary_next = write_binary + 1'b1;

    always @(posedge write_clock) begin
        if (write_clear) begin
            write_binary <= {(ADDRESS_BITS + 1){1'b0}};
            write_gray <= {(ADDRESS_BITS + 1){1'b0}};
        end else if (write_accept) begin
            write_binary <= write_binary_next;
            write_gray <= write_binary_next ^ (write_binary_next >> 1);
        end
    end

    always @(posedge write_clock) begin
        if (write_accept)
            memory[write_binary[ADDRESS_BITS-1:0]] <= write_data;
    end

    // read side
    cld_sync #(
        .WIDTH (ADDRESS_BITS + 1)
    ) u_write_gray_sync (
        .clock   (read_clock),
        .reset_n (1'b1),
        .d       (write_gray),
        .q       (write_gray_seen)
    );

    assign read_valid = (read_gray != write_gray_seen) & ~read_clear;
    assign read_data = memory[read_binary[ADDRESS_BITS-1:0]];
    assign read_accept = read_pop & read_valid;
    assign read_binary_next = read_binary + 1'b1;

    always @(posedge read_clock) begin
        if (read_clear) begin
            read_binary <= {(ADDRESS_BITS + 1){1'b0}};
            read_gray <= {(ADDRESS_BITS + 1){1'b0}};
        end else if (read_accept) begin
            read_binary <= read_binary_next;
            read_gray <= read_binary_next ^ (read_binary_next >> 1);
        end
    end

endmodule
