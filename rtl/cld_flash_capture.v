// DDR capture on the flash strobe and the data crossing to the core.
// The flash launches byte n on strobe edge n, so each byte is taken on the next edge: odd bytes on rising
// edges, even bytes on falling edges. A pair is written into an 8-entry FIFO on the falling edge after it is
// whole, skipping the first falling edge of each read, which gives count / 2 writes per read including the
// extra flash_sck cycle. The core takes every pair as it arrives, and while its side is held it only tracks
// the write pointer, so nothing left from an aborted read reaches it.
module cld_flash_capture (
    input  wire        strobe_clock,
    input  wire        test_mode,
    input  wire        capture_reset_n,
    input  wire        capture_clear_n,
    input  wire [7:0]  flash_dq_in,

    input  wire        core_clk,
    input  wire        core_reset_n,
    input  wire        core_run,
    input  wire        flash_idle,
    output wire        fdata_valid,
    output reg  [15:0] fdata_pair
);

    function [3:0] gray_to_binary;
        input [3:0] gray;
        begin
            gray_to_binary[3] = gray[3];
            gray_to_binary[2] = gray[3] ^ gray[2];
            gray_to_binary[1] = gray[3] ^ gray[2] ^ gray[1];
            gray_to_binary[0] = gray[3] ^ gray[2] ^ gray[1] ^ gray[0];
        end
    endfunction

    wire        strobe_reset_n;
    wire        strobe_clear_n;
    reg  [7:0]  odd_byte;
    reg  [7:0]  even_byte;
    reg         armed;
    reg  [15:0] memory [0:7];
    reg  [3:0]  write_gray;
    wire [3:0]  write_binary;
    wire [3:0]  write_binary_next;

    wire [3:0]  write_gray_seen;
    wire [3:0]  write_binary_seen;
    reg  [3:0]  read_binary;
    reg         data_hold;
    wire        pair_ready;
    reg         pair_valid;

    // The capture resets are host-domain registers, held off in scan where those registers shift.
    assign strobe_reset_n = capture_reset_n | test_mode;
    assign strobe_clear_n = capture_clear_n | test_mode;

    // byte capture, one edge after launch
    always @(posedge strobe_clock) begin
        odd_byte <= flash_dq_in;
    end

    always @(negedge strobe_clock) begin
        even_byte <= flash_dq_in;
    end

    // pair write on the falling edge
    always @(negedge strobe_clock or negedge strobe_clear_n) begin
        if (!strobe_clear_n)
            armed <= 1'b0;
        else
            armed <= 1'b1;
    end

    // The write pointer is held in Gray code alone, so it can never disagree with a binary copy.
    assign write_binary = gray_to_binary(write_gray);
    assign write_binary_next = write_binary + 1'b1;

    always @(negedge strobe_clock or negedge strobe_reset_n) begin
        if (!strobe_reset_n)
            write_gray <= 4'd0;
        else if (armed)
            write_gray <= write_binary_next ^ (write_binary_next >> 1);
    end

    always @(negedge strobe_clock) begin
        if (armed)
            memory[write_binary[2:0]] <= {odd_byte, even_byte};
    end

    // core side
    cld_sync #(
        .WIDTH (4)
    ) u_write_gray_sync (
        .clock   (core_clk),
        .reset_n (1'b1),
        .d       (write_gray),
        .q       (write_gray_seen)
    );

    assign write_binary_seen = gray_to_binary(write_gray_seen);
    assign pair_ready = (read_binary != write_binary_seen);

    // held from a core reset until the sequencer reports idle
    always @(posedge core_clk or negedge core_reset_n) begin
        if (!core_reset_n)
            data_hold <= 1'b1;
        else if (core_run && flash_idle)
            data_hold <= 1'b0;
    end

    always @(posedge core_clk) begin
        if (!core_run || data_hold)
            read_binary <= write_binary_seen;
        else if (pair_ready)
            read_binary <= read_binary + 1'b1;
    end

    always @(posedge core_clk or negedge core_reset_n) begin
        if (!core_reset_n)
            pair_valid <= 1'b0;
        else
            pair_valid <= pair_ready & core_run & ~data_hold;
    end

    // no pair in the first cycle of a flush
    assign fdata_valid = pair_valid & core_run;

    always @(posedge core_clk) begin
        if (pair_ready)
            fdata_pair <= memory[read_binary[2:0]];
    end

endmodule
