// The copy engine turns each parsed token into up to 8 line bytes, each on the byte lane of its line position.
// In T1 it works out every lane's source from the token alone, so that T2 is only byte selects from the 16
// dictionary bytes of both banks, the literal bytes or earlier bytes of the line. A line copy reads the assembly
// buffer with the bytes of the token in T3 laid over it, which together hold every byte made before it, and an
// overlapping copy repeats its first d bytes.
module cld_copy_engine (
    input  wire         clock,
    input  wire         reset_n,
    input  wire         flush,

    // token, T1
    input  wire         token_valid,
    input  wire         token_write,
    input  wire [1:0]   token_kind,
    input  wire [4:0]   token_position,
    input  wire [3:0]   token_count,
    input  wire [4:0]   token_distance,
    input  wire [3:0]   token_offset,
    input  wire [63:0]  token_literal,
    input  wire         token_buffer,
    input  wire         token_last,
    input  wire         token_corrupt,
    input  wire         token_critical,

    // dictionary read data, T2
    input  wire [63:0]  dict_even_data,
    input  wire [63:0]  dict_odd_data,

    // assembly buffers
    input  wire [255:0] line_data0,
    input  wire [255:0] line_data1,

    // buffer write, T3
    output reg          write_valid,
    output reg          write_buffer,
    output reg  [31:0]  write_mask,
    output reg  [63:0]  write_lanes,
    output reg          write_last,
    output reg          write_corrupt,
    output reg          write_critical
);

    localparam [1:0] KIND_DICTIONARY = 2'd1;
    localparam [1:0] KIND_LINE = 2'd2;

    integer lane;
    integer position;
    integer output_lane;

    // byte index modulo the distance, for overlapping line copies
    function [2:0] repeat_index;
        input [2:0] index;
        input [4:0] distance;
        begin
            case (distance)
                5'd1: repeat_index = 3'd0;
                5'd2: repeat_index = {2'd0, index[0]};
                5'd3: repeat_index = (index >= 3'd6) ? index - 3'd6 : (index >= 3'd3) ? index - 3'd3 : index;
                5'd4: repeat_index = {1'b0, index[1:0]};
                5'd5: repeat_index = (index >= 3'd5) ? index - 3'd5 : index;
                5'd6: repeat_index = (index >= 3'd6) ? index - 3'd6 : index;
                5'd7: repeat_index = (index == 3'd7) ? 3'd0 : index;
                default: repeat_index = index;
            endcase
        end
    endfunction

    // lane sources from the token, T1
    reg [2:0]  lane_index [0:7];
    reg [63:0] literal_lanes;
    reg [31:0] dictionary_select;
    reg [23:0] line_select;
    reg [3:0]  dictionary_byte;

    wire [4:0] line_shift = token_position - token_distance;
    wire [7:0] count_mask = 8'hFF >> (4'd8 - token_count);
    wire [31:0] byte_mask = {24'd0, count_mask} << token_position;

    always @(*) begin
        for (lane = 0; lane < 8; lane = lane + 1) begin
            lane_index[lane] = lane[2:0] - token_position[2:0];
            literal_lanes[8*lane +: 8] = token_literal[8*lane_index[lane] +: 8];
            dictionary_byte = {1'b0, token_offset[2:0]} + {1'b0, lane_index[lane]};
            dictionary_select[4*lane +: 4] = {dictionary_byte[3] ^ token_offset[3], dictionary_byte[2:0]};
            line_select[3*lane +: 3] = repeat_index(lane_index[lane], token_distance);
        end
    end

    // merge stage registers, T2
    reg         merge_valid;
    reg [1:0]   merge_kind;
    reg         merge_buffer;
    reg [31:0]  merge_mask;
    reg [63:0]  merge_literal;
    reg [31:0]  merge_dictionary_select;
    reg [4:0]   merge_line_shift;
    reg [23:0]  merge_line_select;
    reg         merge_last;
    reg         merge_corrupt;
    reg         merge_critical;

    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            merge_valid <= 1'b0;
            merge_kind <= 2'd0;
            merge_buffer <= 1'b0;
            merge_mask <= 32'd0;
            merge_literal <= 64'd0;
            merge_dictionary_select <= 32'd0;
            merge_line_shift <= 5'd0;
            merge_line_select <= 24'd0;
            merge_last <= 1'b0;
            merge_corrupt <= 1'b0;
            merge_critical <= 1'b0;
        end else begin
            merge_valid <= token_valid & ~flush;
            merge_kind <= token_kind;
            merge_buffer <= token_buffer;
            if (token_valid & token_write & ~flush)
                merge_mask <= byte_mask;
            else
                merge_mask <= 32'd0;
            merge_literal <= literal_lanes;
            merge_dictionary_select <= dictionary_select;
            merge_line_shift <= line_shift;
            merge_line_select <= line_select;
            merge_last <= token_last;
            merge_corrupt <= token_corrupt;
            merge_critical <= token_critical;
        end
    end

    // line copy source: the buffer with the bytes of the token in T3 laid over it
    reg [255:0] line_source;

    always @(*) begin
        for (position = 0; position < 32; position = position + 1) begin
            if (write_mask[position] & (write_buffer == merge_buffer))
                line_source[8*position +: 8] = write_lanes[8*(position % 8) +: 8];
            else if (merge_buffer)
                line_source[8*position +: 8] = line_data1[8*position +: 8];
            else
                line_source[8*position +: 8] = line_data0[8*position +: 8];
        end
    end

    wire [319:0] line_ahead = {64'd0, line_source} >> {merge_line_shift, 3'b000};
    wire [127:0] dictionary_pair = {dict_odd_data, dict_even_data};

    // align and merge, T2
    reg [63:0] merged_lanes;

    always @(*) begin
        for (output_lane = 0; output_lane < 8; output_lane = output_lane + 1) begin
            if (merge_kind == KIND_DICTIONARY)
                merged_lanes[8*output_lane +: 8] = dictionary_pair[8*merge_dictionary_select[4*output_lane +: 4] +: 8];
            else if (merge_kind == KIND_LINE)
                merged_lanes[8*output_lane +: 8] = line_ahead[8*merge_line_select[3*output_lane +: 3] +: 8];
            else
                merged_lanes[8*output_lane +: 8] = merge_literal[8*output_lane +: 8];
        end
    end

    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            write_valid <= 1'b0;
            write_buffer <= 1'b0;
            write_mask <= 32'd0;
            write_lanes <= 64'd0;
            write_last <= 1'b0;
            write_corrupt <= 1'b0;
            write_critical <= 1'b0;
        end else begin
            write_valid <= merge_valid & ~flush;
            write_buffer <= merge_buffer;
            if (flush)
                write_mask <= 32'd0;
            else
                write_mask <= merge_mask;
            write_lanes <= merged_lanes;
            write_last <= merge_last;
            write_corrupt <= merge_corrupt;
            write_critical <= merge_critical;
        end
    end

endmodule
