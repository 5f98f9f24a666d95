// The token aligner parses one token a cycle from the oldest miss slot and checks it against the line's limits.
// A registered nine-byte window holds the bytes at the read pointer. The slot bytes shifted by the read pointer
// come from registers alone, so the parse loop is only the header decode, the limit checks and a ten-way byte
// select of the next window. The token that completes the critical word waits for critical_grant.
module cld_token_align (
    input  wire         clock,
    input  wire         reset_n,
    input  wire         flush,

    // oldest miss slot
    input  wire         slot_valid,
    input  wire [2:0]   slot_index,
    input  wire [511:0] slot_bytes,
    input  wire [6:0]   slot_count,
    input  wire [5:0]   slot_length,
    input  wire [2:0]   slot_critical,
    output wire         slot_finished,

    input  wire         critical_grant,
    input  wire [1:0]   buffer_busy,

    // dictionary read, T0
    output wire         dict_read,
    output wire [7:0]   dict_even_address,
    output wire [7:0]   dict_odd_address,

    // token, T1
    output reg          token_valid,
    output reg          token_write,
    output reg  [1:0]   token_kind,
    output reg  [4:0]   token_position,
    output reg  [3:0]   token_count,
    output reg  [4:0]   token_distance,
    output reg  [3:0]   token_offset,
    output reg  [63:0]  token_literal,
    output reg          token_buffer,
    output reg          token_last,
    output reg          token_corrupt,
    output reg          token_critical,

    // line start, T1
    output reg          line_start,
    output reg  [2:0]   line_start_slot,
    output reg  [2:0]   line_start_word
);

    localparam [1:0] KIND_LITERAL = 2'd0;
    localparam [1:0] KIND_DICTIONARY = 2'd1;
    localparam [1:0] KIND_LINE = 2'd2;

    // registered view of the slot
    reg         view_valid;
    reg [6:0]   view_count;
    reg [5:0]   view_length;
    reg [2:0]   view_index;
    reg [2:0]   view_critical;
    reg [71:0]  window;

    // parse state
    reg [5:0]   read_pointer;
    reg [5:0]   position;
    reg         decode_buffer;
    reg         line_open;

    // header decode
    wire [7:0] header = window[7:0];
    wire [7:0] second = window[15:8];

    wire is_dictionary = header[7];
    wire is_short_copy = header[7:6] == 2'b01;
    wire is_long_copy = header[7:5] == 3'b001;
    wire is_literal = header[7:5] == 3'b000;
    wire is_line_copy = is_short_copy | is_long_copy;

    reg [3:0] size;
    reg [3:0] count;
    reg [5:0] distance;

    always @(*) begin
        if (is_literal)
            size = {1'b0, header[2:0]} + 4'd2;
        else if (is_short_copy)
            size = 4'd1;
        else
            size = 4'd2;
    end

    always @(*) begin
        if (is_dictionary)
            count = {1'b0, header[6:4]} + 4'd1;
        else if (is_short_copy)
            count = {1'b0, header[5:3]} + 4'd1;
        else if (is_long_copy)
            count = {1'b0, second[2:0]} + 4'd1;
        else
            count = {1'b0, header[2:0]} + 4'd1;
    end

    always @(*) begin
        if (is_short_copy)
            distance = {3'd0, header[2:0]} + 6'd1;
        else
            distance = {1'b0, header[4:0]} + 6'd1;
    end

    // room left in the slot, the compressed line and the output line
    wire [6:0] room_count = view_count - {1'b0, read_pointer};
    wire [6:0] room_length = {1'b0, view_length} - {1'b0, read_pointer};
    wire [5:0] room_line = 6'd32 - position;
    wire [5:0] critical_end = {1'b0, view_critical, 2'b00} + 6'd4;

    // limit checks, in the order of the format's definition
    wire run_out = room_length == 7'd0;
    wire header_wait = room_count == 7'd0;
    wire past_length = {3'd0, size} > room_length;
    wire body_wait = {3'd0, size} > room_count;
    wire past_end = {2'd0, count} > room_line;
    wire before_start = is_line_copy & (distance > position);

    wire bytes_present = ~run_out & ~header_wait & ~past_length & ~body_wait;
    wire corrupt = run_out | (~header_wait & past_length) | (bytes_present & (past_end | before_start));
    wire completes_critical = (position < critical_end) & ({2'd0, count} >= critical_end - position);
    wire last = {2'd0, count} == room_line;

    // issue
    wire go = ~flush & view_valid & (line_open | ~buffer_busy[decode_buffer]);
    wire ready = bytes_present & ~past_end & ~before_start;
    wire issue = go & ready & (~completes_critical | critical_grant);
    wire reject = go & corrupt;
    wire finish = reject | (issue & last);

    assign slot_finished = finish;

    // dictionary address
    // When the first doubleword is odd, the second one is in the even bank one row further on.
    assign dict_read = go & is_dictionary & bytes_present;
    assign dict_odd_address = {header[3:0], second[7:4]};
    assign dict_even_address = {header[3:0], second[7:4]} + {7'd0, second[3]};

    // next window
    wire [647:0] slot_padded = {136'd0, slot_bytes};
    wire [143:0] at_pointer = slot_padded[{1'b0, read_pointer, 3'b000} +: 144];
    wire [71:0] after_token = at_pointer[{1'b0, size, 3'b000} +: 72];

    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            view_valid <= 1'b0;
            view_count <= 7'd0;
            view_length <= 6'd0;
            view_index <= 3'd0;
            view_critical <= 3'd0;
            window <= 72'd0;
        end else begin
            view_valid <= slot_valid & ~finish & ~flush;
            view_count <= slot_count;
            view_length <= slot_length;
            view_index <= slot_index;
            view_critical <= slot_critical;
            if (issue)
                window <= after_token;
            else
                window <= at_pointer[71:0];
        end
    end

    // parse state
    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            read_pointer <= 6'd0;
            position <= 6'd0;
            decode_buffer <= 1'b0;
            line_open <= 1'b0;
        end else if (flush) begin
            read_pointer <= 6'd0;
            position <= 6'd0;
            decode_buffer <= 1'b0;
            line_open <= 1'b0;
        end else if (finish) begin
            read_pointer <= 6'd0;
            position <= 6'd0;
            decode_buffer <= ~decode_buffer;
            line_open <= 1'b0;
        end else if (issue) begin
            read_pointer <= read_pointer + {2'd0, size};
            position <= position + {2'd0, count};
            line_open <= 1'b1;
        end
    end

    // token to the copy engine
    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            token_valid <= 1'b0;
            token_write <= 1'b0;
            token_kind <= KIND_LITERAL;
            token_position <= 5'd0;
            token_count <= 4'd0;
            token_distance <= 5'd0;
            token_offset <= 4'd0;
            token_literal <= 64'd0;
            token_buffer <= 1'b0;
            token_last <= 1'b0;
            token_corrupt <= 1'b0;
            token_critical <= 1'b0;
            line_start <= 1'b0;
            line_start_slot <= 3'd0;
            line_start_word <= 3'd0;
        end else begin
            token_valid <= issue | reject;
            token_write <= issue;
            if (is_dictionary)
                token_kind <= KIND_DICTIONARY;
            else if (is_line_copy)
                token_kind <= KIND_LINE;
            else
                token_kind <= KIND_LITERAL;
            token_position <= position[4:0];
            token_count <= count;
            token_distance <= distance[4:0];
            token_offset <= second[3:0];
            token_literal <= window[71:8];
            token_buffer <= decode_buffer;
            token_last <= corrupt | last;
            token_corrupt <= corrupt;
            token_critical <= issue & completes_critical;
            line_start <= (issue | reject) & ~line_open;
            line_start_slot <= view_index;
            line_start_word <= view_critical;
        end
    end

endmodule
