// Miss slot bench: random misses, index records and lines at odd and even starts, flash pairs with gaps
module tb_miss_slots;

    parameter MISS_SLOTS = 4;
    parameter LINES = 400;

    reg clock = 1'b0;
    always #5 clock = ~clock;

    reg         reset_n = 1'b0;
    reg         flush = 1'b0;
    reg         allocate = 1'b0;
    reg  [16:0] allocate_line = 17'd0;
    reg  [2:0]  allocate_critical = 3'd0;
    reg         allocate_way = 1'b0;
    reg         allocate_record = 1'b0;
    reg         command_valid = 1'b0;
    reg  [2:0]  command_slot = 3'd0;
    reg  [5:0]  command_length = 6'd0;
    reg         command_offset = 1'b0;
    reg         fdata_valid = 1'b0;
    reg  [15:0] fdata_pair = 16'd0;
    reg         record_written = 1'b0;
    reg         record_injected = 1'b0;
    reg         slot_finished = 1'b0;
    reg         slot_release = 1'b0;

    wire                     allocate_ready;
    wire [2:0]               allocate_slot;
    wire                     record_write;
    wire                     record_inject;
    wire [2:0]               record_slot;
    wire [119:0]             record_data;
    wire [16:0]              record_line;
    wire                     slot_valid;
    wire [2:0]               slot_index;
    wire [511:0]             slot_bytes;
    wire [6:0]               slot_count;
    wire [5:0]               slot_length;
    wire [2:0]               slot_critical;
    wire                     head_valid;
    wire [2:0]               head_slot;
    wire [16:0]              head_line;
    wire                     head_way;
    wire [MISS_SLOTS-1:0]    slot_active;
    wire [17*MISS_SLOTS-1:0] slot_lines;
    wire [MISS_SLOTS-1:0]    slot_ways;
    wire                     idle;

    cld_miss_slots #(.MISS_SLOTS(MISS_SLOTS)) dut (
        .clock(clock), .reset_n(reset_n), .flush(flush),
        .allocate_ready(allocate_ready), .allocate_slot(allocate_slot), .allocate(allocate),
        .allocate_line(allocate_line), .allocate_critical(allocate_critical), .allocate_way(allocate_way),
        .allocate_record(allocate_record),
        .command_valid(command_valid), .command_slot(command_slot), .command_length(command_length),
        .command_offset(command_offset),
        .fdata_valid(fdata_valid), .fdata_pair(fdata_pair),
        .record_write(record_write), .record_inject(record_inject), .record_slot(record_slot),
        .record_data(record_data), .record_line(record_line),
        .record_written(record_written), .record_injected(record_injected),
        .slot_valid(slot_valid), .slot_index(slot_index), .slot_bytes(slot_bytes), .slot_count(slot_count),
        .slot_length(slot_length), .slot_critical(slot_critical), .slot_finished(slot_finished),
        .head_valid(head_valid), .head_slot(head_slot), .head_line(head_line), .head_way(head_way),
        .slot_release(slot_release),
        .slot_active(slot_active), .slot_lines(slot_lines), .slot_ways(slot_ways), .idle(idle)
    );

    // flash contents
    function automatic [7:0] flash_byte(input [23:0] address);
        reg [31:0] h;
        begin
            h = {8'd0, address} * 32'h9E3779B1;
            flash_byte = h[23:16] ^ h[7:0];
        end
    endfunction

    // model of each slot
    reg        model_busy     [0:MISS_SLOTS-1];
    reg [16:0] model_line     [0:MISS_SLOTS-1];
    reg        model_way      [0:MISS_SLOTS-1];
    reg [2:0]  model_critical [0:MISS_SLOTS-1];
    reg        model_record   [0:MISS_SLOTS-1];
    reg [23:0] model_start    [0:MISS_SLOTS-1];
    reg [5:0]  model_length   [0:MISS_SLOTS-1];
    reg        model_done     [0:MISS_SLOTS-1];
    reg        model_issued   [0:MISS_SLOTS-1];
    reg        model_written  [0:MISS_SLOTS-1];

    // flash reads in flight, as (slot, start, count)
    int        flash_slot[$];
    int        flash_start[$];
    int        flash_count[$];
    int        flash_cycle[$];
    int        flash_sent;

    // commands due at C5, as (slot, cycle)
    int        due_slot[$];
    int        due_cycle[$];

    int        order[$];
    int        cycle;
    int        errors;
    int        allocated;
    int        released;
    int        finish_gap;
    int        corrupt_early;
    int        odd_lines;
    int        zero_lines;
    int        records;

    task automatic fail(input string what);
        begin
            $display("FAIL cycle %0d: %s", cycle, what);
            errors = errors + 1;
        end
    endtask

    function automatic int wrap(input int index);
        wrap = (index + 1) % MISS_SLOTS;
    endfunction

    initial begin
        int s;
        int k;
        int length;
        int start;
        int position;
        reg [7:0] expected;

        errors = 0;
        allocated = 0;
        released = 0;
        finish_gap = 0;
        corrupt_early = 0;
        odd_lines = 0;
        zero_lines = 0;
        records = 0;
        flash_sent = 0;
        cycle = 0;
        for (s = 0; s < MISS_SLOTS; s = s + 1) begin
            model_busy[s] = 1'b0;
            model_done[s] = 1'b0;
        end

        repeat (3) @(negedge clock);
        reset_n = 1'b1;

        while (released < LINES && cycle < 200000) begin
            @(negedge clock);
            cycle = cycle + 1;

            allocate = 1'b0;
            command_valid = 1'b0;
            fdata_valid = 1'b0;
            record_written = 1'b0;
            record_injected = 1'b0;
            slot_finished = 1'b0;
            slot_release = 1'b0;

            // ring and hazard view against the model
            k = 0;
            for (s = 0; s < MISS_SLOTS; s = s + 1) begin
                if (model_busy[s])
                    k = k + 1;
                if (slot_active[s] !== model_busy[s])
                    fail($sformatf("slot %0d active %0b", s, slot_active[s]));
                if (model_busy[s] && slot_lines[17 * s +: 17] !== model_line[s])
                    fail($sformatf("slot %0d line", s));
                if (model_busy[s] && slot_ways[s] !== model_way[s])
                    fail($sformatf("slot %0d way", s));
            end
            if (allocate_ready !== (k < MISS_SLOTS))
                fail("allocate_ready");
            if (idle !== (k == 0))
                fail("idle");

            // lookup: allocate a slot, its command three cycles later
            if (allocate_ready && allocated < LINES && ($urandom % 3) == 0) begin
                s = allocate_slot;
                allocate = 1'b1;
                allocate_line = $urandom;
                allocate_critical = $urandom;
                allocate_way = $urandom;
                allocate_record = ($urandom % 4) == 0;
                model_busy[s] = 1'b1;
                model_done[s] = 1'b0;
                model_line[s] = allocate_line;
                model_way[s] = allocate_way;
                model_critical[s] = allocate_critical;
                model_record[s] = allocate_record;
                model_issued[s] = 1'b0;
                model_written[s] = 1'b0;
                order.push_back(s);
                due_slot.push_back(s);
                due_cycle.push_back(cycle + 3);
                allocated = allocated + 1;
            end

            // C5: record or line command
            if (due_slot.size() > 0 && due_cycle[0] <= cycle) begin
                s = due_slot.pop_front();
                void'(due_cycle.pop_front());
                command_valid = 1'b1;
                command_slot = s;
                if (model_record[s]) begin
                    command_length = 6'd16;
                    command_offset = 1'b0;
                    model_start[s] = 24'h001000 + 16 * model_line[s][16:4];
                    model_length[s] = 6'd16;
                end else begin
                    length = $urandom % 64;
                    start = 24'h021000 + ($urandom % 24'h100000);
                    if (length == 0)
                        zero_lines = zero_lines + 1;
                    if (start % 2)
                        odd_lines = odd_lines + 1;
                    command_length = length;
                    command_offset = start % 2;
                    model_start[s] = start;
                    model_length[s] = length;
                    model_issued[s] = 1'b1;
                end
                if (model_length[s] != 0) begin
                    flash_slot.push_back(s);
                    flash_start.push_back(model_start[s] & ~1);
                    flash_count.push_back((model_length[s] + model_start[s] % 2 + 1) & ~1);
                    flash_cycle.push_back(cycle + 2 + $urandom % 6);
                end
            end

            // flash pairs in command order, with gaps
            if (flash_slot.size() > 0 && flash_cycle[0] <= cycle && ($urandom % 5) < 3) begin
                fdata_valid = 1'b1;
                fdata_pair = {flash_byte(flash_start[0] + flash_sent + 1), flash_byte(flash_start[0] + flash_sent)};
                flash_sent = flash_sent + 2;
                if (flash_sent == flash_count[0]) begin
                    void'(flash_slot.pop_front());
                    void'(flash_start.pop_front());
                    void'(flash_count.pop_front());
                    void'(flash_cycle.pop_front());
                    flash_sent = 0;
                end
            end

            // index record: index write, then the line into C3
            if (record_write && record_inject)
                fail("index write and line entry offered together");
            if ((record_write || record_inject) && ($urandom % 3) == 0) begin
                s = record_slot;
                if (!model_busy[s] || !model_record[s] || model_written[s] == record_write)
                    fail($sformatf("record offered for slot %0d", s));
                if (record_line !== model_line[s])
                    fail("record_line");
                for (k = 0; k < 15; k = k + 1) begin
                    if (record_data[8 * k +: 8] !== flash_byte(model_start[s] + k))
                        fail($sformatf("record byte %0d", k));
                end
                if (record_write) begin
                    record_written = 1'b1;
                    model_written[s] = 1'b1;
                end else begin
                    record_injected = 1'b1;
                    model_record[s] = 1'b0;
                    due_slot.push_back(s);
                    due_cycle.push_back(cycle + 2);
                    records = records + 1;
                end
            end

            // decoder on the oldest undecoded slot
            if (finish_gap > 0) begin
                finish_gap = finish_gap - 1;
            end else begin
                k = -1;
                foreach (order[i]) begin
                    if (k < 0 && !model_done[order[i]])
                        k = order[i];
                end
                if (slot_valid) begin
                    if (k < 0 || slot_index !== k[2:0] || !model_issued[k])
                        fail($sformatf("slot_valid on slot %0d", slot_index));
                    else begin
                        if (slot_length !== model_length[k])
                            fail("slot_length");
                        if (slot_critical !== model_critical[k])
                            fail("slot_critical");
                        if (slot_count > slot_length)
                            fail("slot_count past the length");
                        for (position = 0; position < slot_count; position = position + 1) begin
                            expected = flash_byte(model_start[k] + position);
                            if (slot_bytes[8 * position +: 8] !== expected)
                                fail($sformatf("slot %0d byte %0d", k, position));
                        end
                        if (slot_count == slot_length || ($urandom % 200) == 0) begin
                            if (slot_count != slot_length)
                                corrupt_early = corrupt_early + 1;
                            slot_finished = 1'b1;
                            model_done[k] = 1'b1;
                            finish_gap = 1;
                        end
                    end
                end
            end

            // fill: release the oldest decoded slot
            if (head_valid && ($urandom % 4) == 0) begin
                s = order[0];
                if (head_slot !== s[2:0] || !model_done[s])
                    fail($sformatf("head slot %0d", head_slot));
                if (head_line !== model_line[s] || head_way !== model_way[s])
                    fail("head line or way");
                foreach (flash_slot[i]) begin
                    if (flash_slot[i] == s)
                        fail("head released while its data is still coming");
                end
                slot_release = 1'b1;
                model_busy[s] = 1'b0;
                void'(order.pop_front());
                released = released + 1;
            end
        end

        @(negedge clock);
        $display("lines %0d, index records %0d, odd starts %0d, zero lengths %0d, finished early %0d, cycles %0d",
                 released, records, odd_lines, zero_lines, corrupt_early, cycle);

        // flush with slots and reads in flight
        allocate = 1'b1;
        allocate_record = 1'b0;
        @(negedge clock);
        allocate = 1'b0;
        command_valid = 1'b1;
        command_slot = allocate_slot - 3'd1;
        command_length = 6'd40;
        @(negedge clock);
        command_valid = 1'b0;
        if (idle)
            fail("idle with a slot taken");
        flush = 1'b1;
        @(negedge clock);
        flush = 1'b0;
        if (!idle || slot_valid || head_valid || record_write || record_inject || allocate_slot != 3'd0)
            fail("state left after flush");

        if (released < LINES)
            fail("timed out");
        if (errors == 0)
            $display("PASS");
        else
            $display("FAIL (%0d errors)", errors);
        $finish;
    end

endmodule
