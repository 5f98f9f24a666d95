// Response sequencer: serves the head ticket, eight words critical word first, one word a cycle while the crossing has room.
// A hit ticket reads all four data banks into the wrapper registers and copies the line into the line register; the
// read for the ticket behind the head is made as soon as the head's line is copied, and its line is taken over in the
// cycle the head's last word leaves, so resident lines stream without a gap. A miss ticket's critical word is pushed by
// the decoder's critical_valid, and its other words come from a copy of its line assembly buffer, or as error words once
// the fill has turned a corrupt line's ticket into an error ticket.
module cld_resp (
    input  wire        clock,
    input  wire        reset_n,
    input  wire        flush,
    input  wire        head_valid,
    input  wire [1:0]  head_kind,
    input  wire [2:0]  head_slot,
    input  wire [7:0]  head_set,
    input  wire        head_way,
    input  wire [2:0]  head_critical,
    input  wire        next_valid,
    input  wire [1:0]  next_kind,
    input  wire [7:0]  next_set,
    input  wire        next_way,
    output wire        pop,
    output reg         bank_read,
    output reg  [8:0]  bank_read_address,
    input  wire [63:0] bank0_data,
    input  wire [63:0] bank1_data,
    input  wire [63:0] bank2_data,
    input  wire [63:0] bank3_data,
    input  wire [1:0]   line_ready,
    input  wire [1:0]   line_corrupt,
    input  wire [2:0]   line_slot0,
    input  wire [2:0]   line_slot1,
    input  wire [255:0] line_data0,
    input  wire [255:0] line_data1,
    input  wire        critical_valid,
    input  wire [31:0] critical_word,
    input  wire [2:0]  critical_slot,
    input  wire [2:0]  slot_index,
    output wire        critical_grant,
    input  wire [31:0] status_word,
    output wire        resp_push,
    output wire [31:0] resp_word,
    output wire        resp_error,
    input  wire        resp_room,
    output wire        idle
);

    localparam [1:0] HIT    = 2'd0;
    localparam [1:0] MISS   = 2'd1;
    localparam [1:0] ERROR  = 2'd2;
    localparam [1:0] STATUS = 2'd3;

    reg  [3:0]   count;
    reg          loaded;
    reg  [255:0] line;
    reg          read_flight;
    reg          data_ready;
    reg          target_next;

    wire         tracked;
    wire         head_hit;
    wire         next_hit;
    wire         read_head;
    wire         read_next;
    wire         load_head;
    wire         take_next;
    wire         push_critical;
    wire         head_miss;
    wire         take_buffer0;
    wire         take_buffer1;
    wire         push_line;
    wire         push_error;
    wire         push_status;
    wire         last_word;
    wire [2:0]   word_index;
    wire [31:0]  line_word;

    assign tracked  = bank_read | read_flight | data_ready;
    assign head_hit = head_valid & (head_kind == HIT);
    assign next_hit = next_valid & (next_kind == HIT);
    assign head_miss = head_valid & (head_kind == MISS);

    // bank reads: the head's line first, then the line behind it
    assign read_head = head_hit & ~loaded & ~(tracked & ~target_next) & ~pop;
    assign read_next = ~read_head & next_hit & ~tracked & ~pop & (loaded | ~head_hit);

    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            bank_read         <= 1'b0;
            bank_read_address <= 9'd0;
            read_flight       <= 1'b0;
            data_ready        <= 1'b0;
            target_next       <= 1'b0;
        end else if (flush) begin
            bank_read   <= 1'b0;
            read_flight <= 1'b0;
            data_ready  <= 1'b0;
            target_next <= 1'b0;
        end else begin
            bank_read   <= read_head | read_next;
            read_flight <= bank_read;

            if (read_head)
                bank_read_address <= {head_way, head_set};
            else if (read_next)
                bank_read_address <= {next_way, next_set};

            if (read_head || read_next)
                data_ready <= 1'b0;
            else if (read_flight)
                data_ready <= 1'b1;
            else if (load_head || take_next)
                data_ready <= 1'b0;

            if (read_head)
                target_next <= 1'b0;
            else if (read_next)
                target_next <= 1'b1;
            else if (pop)
                target_next <= 1'b0;
        end
    end

    // line register
    assign load_head = head_hit & ~loaded & data_ready & ~target_next;
    assign take_next = pop & next_hit & data_ready & target_next;

    // a good miss line is copied from its assembly buffer as soon as it is ready, well before the fill releases it
    assign take_buffer0 = head_miss & ~loaded & line_ready[0] & ~line_corrupt[0] & (line_slot0 == head_slot);
    assign take_buffer1 = head_miss & ~loaded & line_ready[1] & ~line_corrupt[1] & (line_slot1 == head_slot);

    always @(posedge clock) begin
        if (take_buffer0)
            line <= line_data0;
        else if (take_buffer1)
            line <= line_data1;
        else if (load_head || take_next)
            line <= {bank3_data, bank2_data, bank1_data, bank0_data};
    end

    // words of the head ticket
    assign word_index    = head_critical + count[2:0];
    assign line_word     = line[32 * word_index +: 32];

    assign push_critical = critical_valid & resp_room;
    assign push_line     = loaded & (head_hit | (head_miss & (count != 4'd0))) & resp_room;
    assign push_error    = head_valid & (head_kind == ERROR) & resp_room;
    assign push_status   = head_valid & (head_kind == STATUS) & resp_room;

    assign resp_push  = push_critical | push_line | push_error | push_status;
    assign resp_error = push_error;
    assign resp_word  = push_critical ? critical_word :
                        push_line     ? line_word :
                        push_status   ? status_word : 32'd0;

    assign last_word = (count == 4'd7) & resp_push;
    assign pop       = last_word;

    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            count  <= 4'd0;
            loaded <= 1'b0;
        end else if (flush) begin
            count  <= 4'd0;
            loaded <= 1'b0;
        end else begin
            if (pop)
                count <= 4'd0;
            else if (resp_push)
                count <= count + 4'd1;

            if (pop)
                loaded <= take_next;
            else if (load_head || take_buffer0 || take_buffer1)
                loaded <= 1'b1;
        end
    end

    // the decoder's critical token goes when its ticket is at the head with nothing sent
    assign critical_grant = head_valid & (head_kind == MISS) & (head_slot == slot_index) & (count == 4'd0) & resp_room;

    assign idle = ~head_valid & ~bank_read & ~read_flight;

    critical_word_of_head: assert property (@(posedge clock) disable iff (!reset_n || flush)
        critical_valid |-> head_valid && head_kind == MISS && head_slot == critical_slot && count == 4'd0);

endmodule
