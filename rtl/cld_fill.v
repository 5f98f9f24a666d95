// Line fill into the data banks and the tag array, and slot release in slot order.
// The oldest decoded slot is matched with the assembly buffer that holds its line. A good line is written over the 64-bit
// fill bus, bank 0 to bank 3, one doubleword a cycle whenever the response sequencer is not reading the banks, then its
// tag, valid bit and LRU bit through the bit masks. The slot and its assembly buffer are released together the cycle after
// the tag write, so that lookups that read the old tag word still see the slot at C2; the response sequencer has taken its
// copy of the line by then, in the cycle the line became ready. A corrupt line's slot is released with no write at all.
module cld_fill (
    input  wire         clock,
    input  wire         reset_n,
    input  wire         hold,
    output wire         busy,
    input  wire         head_valid,
    input  wire [2:0]   head_slot,
    input  wire [16:0]  head_line,
    input  wire         head_way,
    input  wire [1:0]   line_ready,
    input  wire [1:0]   line_corrupt,
    input  wire [2:0]   line_slot0,
    input  wire [2:0]   line_slot1,
    input  wire [255:0] line_data0,
    input  wire [255:0] line_data1,
    output wire [1:0]   line_release,
    input  wire         bank_busy,
    output wire [3:0]   bank_write,
    output wire [8:0]   bank_address,
    output reg  [63:0]  bank_data,
    output wire         tag_request,
    output wire [7:0]   tag_set,
    output wire         tag_way,
    output wire [8:0]   tag_value,
    input  wire         tag_grant,
    output wire         slot_release,
    output wire         slot_release_filled,
    output wire [2:0]   slot_release_slot
);

    localparam [1:0] IDLE    = 2'd0;
    localparam [1:0] WRITE   = 2'd1;
    localparam [1:0] TAG     = 2'd2;
    localparam [1:0] RELEASE = 2'd3;

    reg  [1:0]   state;
    reg          buffer;
    reg          filled;
    reg  [2:0]   slot;
    reg  [16:0]  line;
    reg          way;
    reg  [2:0]   step;
    reg          write_pending;
    reg  [1:0]   write_bank;

    wire         match0;
    wire         match1;
    wire         found;
    wire         found_buffer;
    wire         found_corrupt;
    wire         write_done;
    wire         load_next;
    wire [255:0] line_data;
    wire [63:0]  doubleword;

    // the assembly buffer that holds the oldest slot's line
    assign match0        = line_ready[0] & (line_slot0 == head_slot);
    assign match1        = line_ready[1] & (line_slot1 == head_slot);
    assign found         = head_valid & (match0 | match1) & ~hold;
    assign found_buffer  = match1;
    assign found_corrupt = match1 ? line_corrupt[1] : line_corrupt[0];

    assign line_data  = buffer ? line_data1 : line_data0;
    assign doubleword = line_data[64 * step[1:0] +: 64];

    assign write_done = write_pending & ~bank_busy;
    assign load_next  = (state == WRITE) & ~step[2] & (~write_pending | write_done);

    // fill state
    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            state  <= IDLE;
            buffer <= 1'b0;
            filled <= 1'b0;
            slot   <= 3'd0;
            line   <= 17'd0;
            way    <= 1'b0;
        end else begin
            case (state)
                IDLE: begin
                    if (found) begin
                        buffer <= found_buffer;
                        filled <= ~found_corrupt;
                        slot   <= head_slot;
                        line   <= head_line;
                        way    <= head_way;
                        state  <= found_corrupt ? RELEASE : WRITE;
                    end
                end
                WRITE: begin
                    if (step[2] && (!write_pending || write_done))
                        state <= TAG;
                end
                TAG: begin
                    if (tag_grant)
                        state <= RELEASE;
                end
                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

    // fill bus, one doubleword a cycle
    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            step          <= 3'd0;
            write_pending <= 1'b0;
            write_bank    <= 2'd0;
        end else if (state != WRITE) begin
            step          <= 3'd0;
            write_pending <= 1'b0;
        end else if (load_next) begin
            step          <= step + 3'd1;
            write_pending <= 1'b1;
            write_bank    <= step[1:0];
        end else if (write_done) begin
            write_pending <= 1'b0;
        end
    end

    always @(posedge clock) begin
        if (load_next)
            bank_data <= doubleword;
    end

    assign bank_write[0] = write_done & (write_bank == 2'd0);
    assign bank_write[1] = write_done & (write_bank == 2'd1);
    assign bank_write[2] = write_done & (write_bank == 2'd2);
    assign bank_write[3] = write_done & (write_bank == 2'd3);
    assign bank_address  = {way, line[7:0]};

    // tag write through the masks
    assign tag_request = (state == TAG);
    assign tag_set     = line[7:0];
    assign tag_way     = way;
    assign tag_value   = line[16:8];

    // release, one cycle after the tag write
    assign slot_release         = (state == RELEASE);
    assign slot_release_filled  = filled;
    assign slot_release_slot    = slot;
    assign line_release[0]      = (state == RELEASE) & ~buffer;
    assign line_release[1]      = (state == RELEASE) & buffer;

    assign busy = (state != IDLE);

endmodule
