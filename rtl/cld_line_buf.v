// Two 32-byte line assembly buffers, so one line can be filled and sent while the next is decoded. A buffer is
// taken at the start of a line and freed by line_release. Its line is ready one cycle after the bytes of its last
// token are written, and the critical word leaves in the cycle after the token that completes it is written.
module cld_line_buf (
    input  wire         clock,
    input  wire         reset_n,
    input  wire         flush,

    // line start, T1
    input  wire         line_start,
    input  wire         token_buffer,
    input  wire [2:0]   line_start_slot,
    input  wire [2:0]   line_start_word,

    // buffer write, T3
    input  wire         write_valid,
    input  wire         write_buffer,
    input  wire [31:0]  write_mask,
    input  wire [63:0]  write_lanes,
    input  wire         write_last,
    input  wire         write_corrupt,
    input  wire         write_critical,

    input  wire [1:0]   line_release,
    output reg  [1:0]   buffer_busy,

    // lines
    output reg  [1:0]   line_ready,
    output reg  [1:0]   line_corrupt,
    output reg  [2:0]   line_slot0,
    output reg  [2:0]   line_slot1,
    output reg  [255:0] line_data0,
    output reg  [255:0] line_data1,
    output reg  [1:0]   line_critical_sent,

    // critical word, T4
    output reg          critical_valid,
    output wire [31:0]  critical_word,
    output wire [2:0]   critical_slot
);

    integer position;

    reg [2:0] line_word0;
    reg [2:0] line_word1;
    reg       critical_buffer;

    wire [1:0] start = {line_start & token_buffer, line_start & ~token_buffer};
    wire [1:0] finish = {write_valid & write_last & write_buffer, write_valid & write_last & ~write_buffer};
    wire [1:0] sent = {critical_valid & critical_buffer, critical_valid & ~critical_buffer};

    // line state
    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            buffer_busy <= 2'b00;
            line_ready <= 2'b00;
            line_corrupt <= 2'b00;
            line_critical_sent <= 2'b00;
        end else if (flush) begin
            buffer_busy <= 2'b00;
            line_ready <= 2'b00;
            line_corrupt <= 2'b00;
            line_critical_sent <= 2'b00;
        end else begin
            buffer_busy <= (buffer_busy | start) & ~line_release;
            line_ready <= (line_ready | finish) & ~line_release;
            line_corrupt <= (line_corrupt | (finish & {2{write_corrupt}})) & ~line_release;
            line_critical_sent <= (line_critical_sent | sent) & ~line_release & ~start;
        end
    end

    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            line_slot0 <= 3'd0;
            line_slot1 <= 3'd0;
            line_word0 <= 3'd0;
            line_word1 <= 3'd0;
        end else begin
            if (start[0])
                line_slot0 <= line_start_slot;
            if (start[0])
                line_word0 <= line_start_word;
            if (start[1])
                line_slot1 <= line_start_slot;
            if (start[1])
                line_word1 <= line_start_word;
        end
    end

    // byte writes
    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            line_data0 <= 256'd0;
            line_data1 <= 256'd0;
        end else begin
            for (position = 0; position < 32; position = position + 1) begin
                if (write_mask[position] & ~write_buffer)
                    line_data0[8*position +: 8] <= write_lanes[8*(position % 8) +: 8];
                if (write_mask[position] & write_buffer)
                    line_data1[8*position +: 8] <= write_lanes[8*(position % 8) +: 8];
            end
        end
    end

    // critical word
    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            critical_valid <= 1'b0;
            critical_buffer <= 1'b0;
        end else begin
            critical_valid <= write_valid & write_critical & ~flush;
            critical_buffer <= write_buffer;
        end
    end

    wire [255:0] critical_line = critical_buffer ? line_data1 : line_data0;
    wire [2:0] critical_index = critical_buffer ? line_word1 : line_word0;

    assign critical_word = critical_line[32*critical_index +: 32];
    assign critical_slot = critical_buffer ? line_slot1 : line_slot0;

endmodule
