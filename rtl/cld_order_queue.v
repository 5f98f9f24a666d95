// Order queue: one ticket per request in request order, taken at C2 and served from the head by the response sequencer.
// A hit ticket pins its (set, way) until it is popped. A miss ticket names its slot; when the slot is released the
// ticket is rewritten in the same cycle, into a pin on the filled way or into an error ticket for a corrupt line, so no
// ticket ever names a freed slot.
module cld_order_queue #(
    parameter TICKETS = 8
) (
    input  wire                 clock,
    input  wire                 reset_n,
    input  wire                 flush,
    input  wire                 push,
    input  wire [1:0]           push_kind,
    input  wire [2:0]           push_slot,
    input  wire [7:0]           push_set,
    input  wire                 push_way,
    input  wire [2:0]           push_critical,
    output wire                 full,
    output wire                 empty,
    input  wire                 pop,
    output wire                 head_valid,
    output wire [1:0]           head_kind,
    output wire [2:0]           head_slot,
    output wire [7:0]           head_set,
    output wire                 head_way,
    output wire [2:0]           head_critical,
    output wire                 next_valid,
    output wire [1:0]           next_kind,
    output wire [7:0]           next_set,
    output wire                 next_way,
    input  wire                 slot_release,
    input  wire                 slot_release_filled,
    input  wire [2:0]           slot_release_slot,
    output wire [TICKETS-1:0]   pin_valid,
    output wire [8*TICKETS-1:0] pin_sets,
    output wire [TICKETS-1:0]   pin_ways
);

    localparam [1:0] HIT    = 2'd0;
    localparam [1:0] MISS   = 2'd1;
    localparam [1:0] ERROR  = 2'd2;

    localparam POINTER_BITS = (TICKETS > 8) ? 4 : (TICKETS > 4) ? 3 : 2;
    localparam [31:0] LAST_TICKET = TICKETS - 1;
    localparam [POINTER_BITS-1:0] LAST = LAST_TICKET[POINTER_BITS-1:0];
    localparam [POINTER_BITS:0] CAPACITY = TICKETS;

    reg  [TICKETS-1:0]      valid;
    reg  [1:0]              kind     [0:TICKETS-1];
    reg  [2:0]              slot     [0:TICKETS-1];
    reg  [7:0]              set      [0:TICKETS-1];
    reg                     way      [0:TICKETS-1];
    reg  [2:0]              critical [0:TICKETS-1];

    reg  [POINTER_BITS-1:0] read_pointer;
    reg  [POINTER_BITS-1:0] write_pointer;
    reg  [POINTER_BITS:0]   count;

    reg  [TICKETS-1:0]      valid_next;
    reg  [1:0]              kind_next     [0:TICKETS-1];
    reg  [2:0]              slot_next     [0:TICKETS-1];
    reg  [7:0]              set_next      [0:TICKETS-1];
    reg                     way_next      [0:TICKETS-1];
    reg  [2:0]              critical_next [0:TICKETS-1];

    wire [POINTER_BITS-1:0] read_next;
    wire [POINTER_BITS-1:0] behind_next;

    reg                     head_valid_q;
    reg  [1:0]              head_kind_q;
    reg  [2:0]              head_slot_q;
    reg  [7:0]              head_set_q;
    reg                     head_way_q;
    reg  [2:0]              head_critical_q;
    reg                     next_valid_q;
    reg  [1:0]              next_kind_q;
    reg  [7:0]              next_set_q;
    reg                     next_way_q;

    integer                 t;

    function [POINTER_BITS-1:0] step;
        input [POINTER_BITS-1:0] pointer;
        begin
            step = (pointer == LAST) ? {POINTER_BITS{1'b0}} : pointer + 1'b1;
        end
    endfunction

    // tickets after this cycle's pop, push and rewrite on a slot release
    always @(*) begin
        valid_next = valid;
        for (t = 0; t < TICKETS; t = t + 1) begin
            kind_next[t]     = kind[t];
            slot_next[t]     = slot[t];
            set_next[t]      = set[t];
            way_next[t]      = way[t];
            critical_next[t] = critical[t];
            if (slot_release && valid[t] && kind[t] == MISS && slot[t] == slot_release_slot)
                kind_next[t] = slot_release_filled ? HIT : ERROR;
        end

        if (pop)
            valid_next[read_pointer] = 1'b0;

        // the free entry takes C2's ticket every cycle, so only its valid bit waits for the push decision
        if (!full) begin
            kind_next[write_pointer]     = push_kind;
            slot_next[write_pointer]     = push_slot;
            set_next[write_pointer]      = push_set;
            way_next[write_pointer]      = push_way;
            critical_next[write_pointer] = push_critical;
        end

        if (push)
            valid_next[write_pointer] = 1'b1;

        if (flush)
            valid_next = {TICKETS{1'b0}};
    end

    assign read_next   = flush ? {POINTER_BITS{1'b0}} : pop ? step(read_pointer) : read_pointer;
    assign behind_next = step(read_next);

    // pointers
    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            read_pointer  <= {POINTER_BITS{1'b0}};
            write_pointer <= {POINTER_BITS{1'b0}};
            count         <= {(POINTER_BITS + 1){1'b0}};
        end else if (flush) begin
            read_pointer  <= {POINTER_BITS{1'b0}};
            write_pointer <= {POINTER_BITS{1'b0}};
            count         <= {(POINTER_BITS + 1){1'b0}};
        end else begin
            if (push)
                write_pointer <= step(write_pointer);
            read_pointer <= read_next;
            if (push && !pop)
                count <= count + 1'b1;
            else if (pop && !push)
                count <= count - 1'b1;
        end
    end

    // tickets, and the head and the ticket behind it kept in registers for the response sequencer
    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            valid        <= {TICKETS{1'b0}};
            head_valid_q <= 1'b0;
            next_valid_q <= 1'b0;
        end else begin
            valid        <= valid_next;
            head_valid_q <= valid_next[read_next];
            next_valid_q <= valid_next[behind_next];
        end
    end

    always @(posedge clock) begin
        for (t = 0; t < TICKETS; t = t + 1) begin
            kind[t]     <= kind_next[t];
            slot[t]     <= slot_next[t];
            set[t]      <= set_next[t];
            way[t]      <= way_next[t];
            critical[t] <= critical_next[t];
        end

        head_kind_q     <= kind_next[read_next];
        head_slot_q     <= slot_next[read_next];
        head_set_q      <= set_next[read_next];
        head_way_q      <= way_next[read_next];
        head_critical_q <= critical_next[read_next];
        next_kind_q     <= kind_next[behind_next];
        next_set_q      <= set_next[behind_next];
        next_way_q      <= way_next[behind_next];
    end

    assign full  = (count == CAPACITY);
    assign empty = (count == {(POINTER_BITS + 1){1'b0}});

    assign head_valid    = head_valid_q;
    assign head_kind     = head_kind_q;
    assign head_slot     = head_slot_q;
    assign head_set      = head_set_q;
    assign head_way      = head_way_q;
    assign head_critical = head_critical_q;

    assign next_valid = next_valid_q;
    assign next_kind  = next_kind_q;
    assign next_set   = next_set_q;
    assign next_way   = next_way_q;

    // pins of hit tickets
    genvar g;
    generate
        for (g = 0; g < TICKETS; g = g + 1) begin : pin
            assign pin_valid[g]         = valid[g] & (kind[g] == HIT);
            assign pin_sets[8 * g +: 8] = set[g];
            assign pin_ways[g]          = way[g];
        end
    endgenerate

    // a filled slot's ticket is at the head or already served, since the decoder held its critical word until then
    reg named_behind;

    always @(*) begin
        named_behind = 1'b0;
        for (t = 0; t < TICKETS; t = t + 1) begin
            if (valid[t] && t[POINTER_BITS-1:0] != read_pointer && kind[t] == MISS && slot[t] == slot_release_slot)
                named_behind = 1'b1;
        end
    end

    filled_ticket_not_behind_head: assert property (@(posedge clock) disable iff (!reset_n || flush)
        slot_release && slot_release_filled |-> !named_behind);

endmodule
