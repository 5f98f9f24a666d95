// Order queue bench: random pushes, pops and slot releases against a reference queue
module tb_order_queue;

    parameter TICKETS = 8;

    reg clock = 1'b0;
    always #5 clock = ~clock;

    reg         reset_n = 1'b0;
    reg         flush = 1'b0;
    reg         push = 1'b0;
    reg  [1:0]  push_kind = 2'd0;
    reg  [2:0]  push_slot = 3'd0;
    reg  [7:0]  push_set = 8'd0;
    reg         push_way = 1'b0;
    reg  [2:0]  push_critical = 3'd0;
    reg         pop = 1'b0;
    reg         slot_release = 1'b0;
    reg         slot_release_filled = 1'b0;
    reg  [2:0]  slot_release_slot = 3'd0;

    wire                 full;
    wire                 empty;
    wire                 head_valid;
    wire [1:0]           head_kind;
    wire [2:0]           head_slot;
    wire [7:0]           head_set;
    wire                 head_way;
    wire [2:0]           head_critical;
    wire                 next_valid;
    wire [1:0]           next_kind;
    wire [7:0]           next_set;
    wire                 next_way;
    wire [TICKETS-1:0]   pin_valid;
    wire [8*TICKETS-1:0] pin_sets;
    wire [TICKETS-1:0]   pin_ways;

    cld_order_queue #(.TICKETS(TICKETS)) dut (
        .clock(clock), .reset_n(reset_n), .flush(flush),
        .push(push), .push_kind(push_kind), .push_slot(push_slot), .push_set(push_set), .push_way(push_way),
        .push_critical(push_critical), .full(full), .empty(empty), .pop(pop),
        .head_valid(head_valid), .head_kind(head_kind), .head_slot(head_slot), .head_set(head_set),
        .head_way(head_way), .head_critical(head_critical),
        .next_valid(next_valid), .next_kind(next_kind), .next_set(next_set), .next_way(next_way),
        .slot_release(slot_release), .slot_release_filled(slot_release_filled),
        .slot_release_slot(slot_release_slot),
        .pin_valid(pin_valid), .pin_sets(pin_sets), .pin_ways(pin_ways)
    );

    // reference: {kind[16:15], slot[14:12], set[11:4], way[3], critical[2:0]}
    reg [16:0] model[$];
    int        errors = 0;
    int        pushes = 0;
    int        rewrites = 0;
    int        full_seen = 0;

    task automatic fail(input string what);
        begin
            if (errors < 20)
                $display("FAIL: %s", what);
            errors = errors + 1;
        end
    endtask

    function automatic bit slot_in_use(input [2:0] slot);
        slot_in_use = 1'b0;
        foreach (model[i]) begin
            if (model[i][16:15] == 2'd1 && model[i][14:12] == slot)
                slot_in_use = 1'b1;
        end
    endfunction

    initial begin
        int pins;
        int found;
        reg [2:0] slot;

        repeat (3) @(negedge clock);
        reset_n = 1'b1;

        for (int c = 0; c < 40000; c = c + 1) begin
            @(negedge clock);

            // outputs against the reference
            if (full !== (model.size() == TICKETS) || empty !== (model.size() == 0))
                fail("full or empty");
            if (head_valid !== (model.size() > 0) || next_valid !== (model.size() > 1))
                fail("head or next valid");
            if (model.size() > 0 && {head_kind, head_set, head_way, head_critical} !==
                {model[0][16:15], model[0][11:4], model[0][3], model[0][2:0]})
                fail("head ticket");
            if (model.size() > 0 && model[0][16:15] == 2'd1 && head_slot !== model[0][14:12])
                fail("head slot");
            if (model.size() > 1 && {next_kind, next_set, next_way} !== {model[1][16:15], model[1][11:4], model[1][3]})
                fail("next ticket");
            pins = 0;
            for (int t = 0; t < TICKETS; t = t + 1) begin
                if (pin_valid[t]) begin
                    pins = pins + 1;
                    found = 0;
                    foreach (model[i]) begin
                        if (model[i][16:15] == 2'd0 && model[i][11:4] == pin_sets[8 * t +: 8] && model[i][3] == pin_ways[t])
                            found = 1;
                    end
                    if (!found)
                        fail("pin with no hit ticket");
                end
            end
            found = 0;
            foreach (model[i]) begin
                if (model[i][16:15] == 2'd0)
                    found = found + 1;
            end
            if (pins != found)
                fail($sformatf("%0d pins for %0d hit tickets", pins, found));
            if (full)
                full_seen = full_seen + 1;

            // next cycle's inputs
            push = 1'b0;
            pop = 1'b0;
            slot_release = 1'b0;
            flush = (c % 9973) == 9000;

            if (!full && ($urandom % 2)) begin
                push = 1'b1;
                push_kind = $urandom;
                push_slot = $urandom % 6;
                if (push_kind == 2'd1 && slot_in_use(push_slot))
                    push_kind = 2'd0;
                push_set = $urandom % 4;
                push_way = $urandom;
                push_critical = $urandom;
            end
            if (!empty && ($urandom % 3) == 0)
                pop = 1'b1;
            slot = $urandom % 6;
            if (($urandom % 4) == 0 && slot_in_use(slot)) begin
                slot_release = 1'b1;
                slot_release_slot = slot;
                slot_release_filled = (model[0][16:15] == 2'd1 && model[0][14:12] == slot) ? 1'($urandom) : 1'b0;
            end

            // reference update at the edge
            if (flush) begin
                model.delete();
            end else begin
                if (slot_release) begin
                    foreach (model[i]) begin
                        if (model[i][16:15] == 2'd1 && model[i][14:12] == slot_release_slot) begin
                            model[i][16:15] = slot_release_filled ? 2'd0 : 2'd2;
                            rewrites = rewrites + 1;
                        end
                    end
                end
                if (pop)
                    void'(model.pop_front());
                if (push) begin
                    model.push_back({push_kind, push_slot, push_set, push_way, push_critical});
                    pushes = pushes + 1;
                end
            end
        end

        $display("tickets %0d, rewrites %0d, cycles full %0d", pushes, rewrites, full_seen);
        if (errors == 0)
            $display("PASS");
        else
            $display("FAIL (%0d errors)", errors);
        $finish;
    end

endmodule
