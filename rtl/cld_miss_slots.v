// Miss slots: one line's state and a 64-byte buffer each, allocated, decoded and released in ring order.
// A slot is taken at C2 and gets its flash command at C5, first the group's index record when the lookup missed the index
// cache, then its line; a received record is offered to the lookup for the index write and then for its line's entry
// into C3. Flash pairs go to the slot of the oldest unfinished command, dropping a line's leading byte when its start is
// odd. The decoder sees the oldest undecoded slot, and the fill releases the oldest slot.
module cld_miss_slots #(
    parameter MISS_SLOTS = 4
) (
    input  wire                      clock,
    input  wire                      reset_n,
    input  wire                      flush,
    output wire                      allocate_ready,
    output wire [2:0]                allocate_slot,
    input  wire                      allocate,
    input  wire [16:0]               allocate_line,
    input  wire [2:0]                allocate_critical,
    input  wire                      allocate_way,
    input  wire                      allocate_record,
    input  wire                      command_valid,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [2:0]                command_slot,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire [5:0]                command_length,
    input  wire                      command_offset,
    input  wire                      fdata_valid,
    input  wire [15:0]               fdata_pair,
    output wire                      record_write,
    output wire                      record_inject,
    output wire [2:0]                record_slot,
    output wire [119:0]              record_data,
    output wire [16:0]               record_line,
    input  wire                      record_written,
    input  wire                      record_injected,
    output wire                      slot_valid,
    output wire [2:0]                slot_index,
    output wire [511:0]              slot_bytes,
    output wire [6:0]                slot_count,
    output wire [5:0]                slot_length,
    output wire [2:0]                slot_critical,
    input  wire                      slot_finished,
    output wire                      head_valid,
    output wire [2:0]                head_slot,
    output wire [16:0]               head_line,
    output wire                      head_way,
    input  wire                      slot_release,
    output wire [MISS_SLOTS-1:0]     slot_active,
    output wire [17*MISS_SLOTS-1:0]  slot_lines,
    output wire [MISS_SLOTS-1:0]     slot_ways,
    output wire                      idle
);

    localparam [2:0] FREE         = 3'd0;
    localparam [2:0] ISSUE_RECORD = 3'd1;
    localparam [2:0] RECORD       = 3'd2;
    localparam [2:0] RECORD_DONE  = 3'd3;
    localparam [2:0] ISSUE_LINE   = 3'd4;
    localparam [2:0] LINE         = 3'd5;
    localparam [2:0] DECODED      = 3'd6;
    localparam [2:0] LINE_READY   = 3'd7;

    localparam INDEX_BITS = (MISS_SLOTS > 4) ? 3 : (MISS_SLOTS > 2) ? 2 : 1;
    localparam [31:0] LAST_SLOT = MISS_SLOTS - 1;
    localparam [INDEX_BITS-1:0] LAST = LAST_SLOT[INDEX_BITS-1:0];

    // slot state
    reg  [2:0]   state     [0:MISS_SLOTS-1];
    reg  [16:0]  line      [0:MISS_SLOTS-1];
    reg  [2:0]   critical  [0:MISS_SLOTS-1];
    reg          way       [0:MISS_SLOTS-1];
    reg  [5:0]   length    [0:MISS_SLOTS-1];
    reg  [6:0]   count     [0:MISS_SLOTS-1];
    reg          receiving [0:MISS_SLOTS-1];
    reg  [511:0] buffer    [0:MISS_SLOTS-1];

    reg  [INDEX_BITS-1:0] tail;
    reg  [INDEX_BITS-1:0] decode;
    reg  [INDEX_BITS-1:0] head;

    // commands in flight, oldest first
    reg  [INDEX_BITS-1:0] queue_slot [0:MISS_SLOTS-1];
    reg  [5:0]   queue_pairs  [0:MISS_SLOTS-1];
    reg          queue_offset [0:MISS_SLOTS-1];
    reg  [INDEX_BITS-1:0] queue_read;
    reg  [INDEX_BITS-1:0] queue_write;
    reg  [5:0]   pairs_received;

    wire [INDEX_BITS-1:0] command_index;
    wire         command_record;
    wire [5:0]   command_bytes;
    wire [5:0]   command_pairs;
    wire         command_queued;

    reg  [INDEX_BITS-1:0] receive_slot;
    reg          receive_single;
    reg          receive_last;
    reg  [5:0]   position;

    wire [INDEX_BITS-1:0] read_next;
    wire [5:0]   received_next;
    wire [7:0]   first_byte;
    wire [6:0]   next_count;

    reg  [2:0]   record_state [0:MISS_SLOTS-1];
    reg  [2:0]   state_next [0:MISS_SLOTS-1];
    reg          record_found;
    reg  [INDEX_BITS-1:0] record_choice;
    reg  [INDEX_BITS-1:0] record_index;
    reg          record_write_q;
    reg          record_inject_q;
    reg          injected_last;
    reg          any_active;

    integer      s;

    function [INDEX_BITS-1:0] step;
        input [INDEX_BITS-1:0] pointer;
        begin
            step = (pointer == LAST) ? {INDEX_BITS{1'b0}} : pointer + 1'b1;
        end
    endfunction

    // Every read clamps its index to the last slot, which no pointer passes but a proof from any start state would.
    // The function is automatic: a static one's argument is a single shared variable, and some readings register it
    // in every clocked block that calls it.
    function automatic [INDEX_BITS-1:0] row;
        input [INDEX_BITS-1:0] index;
        begin
            row = (index > LAST) ? LAST : index;
        end
    endfunction

    // command bookkeeping
    assign command_index  = command_slot[INDEX_BITS-1:0];
    assign command_record = (state[row(command_index)] == ISSUE_RECORD);
    assign command_bytes  = command_record ? 6'd16 : command_length;
    assign command_pairs  = {1'b0, command_bytes[5:1]} + {5'd0, command_bytes[0] | command_offset};
    assign command_queued = command_valid & (command_bytes != 6'd0);

    // Pair routing: the slot, byte position and last flag of the next pair are kept in registers, taken from the
    // command queue as it will be after this cycle, so the wide byte enables start from a register. A command's first
    // pair comes many cycles after the command is queued, so the registers have seen it by then.
    assign read_next     = (fdata_valid && receive_last) ? step(queue_read) : queue_read;
    assign received_next = (fdata_valid && receive_last) ? 6'd0 : pairs_received + {5'd0, fdata_valid};

    always @(posedge clock) begin
        receive_slot   <= queue_slot[row(read_next)];
        receive_single <= queue_offset[row(read_next)] & (received_next == 6'd0);
        receive_last   <= (received_next + 6'd1 == queue_pairs[row(read_next)]);
        position       <= (queue_offset[row(read_next)] && received_next == 6'd0) ? 6'd0 :
                          {received_next[4:0], 1'b0} - {5'd0, queue_offset[row(read_next)]};
    end

    assign first_byte     = receive_single ? fdata_pair[15:8] : fdata_pair[7:0];
    assign next_count     = {1'b0, position} + (receive_single ? 7'd1 : 7'd2);

    // slot states after this cycle's events
    always @(*) begin
        for (s = 0; s < MISS_SLOTS; s = s + 1)
            state_next[s] = state[s];

        if (allocate)
            state_next[tail] = allocate_record ? ISSUE_RECORD : ISSUE_LINE;

        if (command_valid)
            state_next[command_index] = command_record ? RECORD : LINE;

        if (fdata_valid && receive_last && state[row(receive_slot)] == RECORD)
            state_next[receive_slot] = RECORD_DONE;

        if (record_written)
            state_next[record_index] = LINE_READY;

        if (record_injected)
            state_next[record_index] = ISSUE_LINE;

        if (slot_finished)
            state_next[decode] = DECODED;

        if (slot_release)
            state_next[head] = FREE;

        if (flush) begin
            for (s = 0; s < MISS_SLOTS; s = s + 1)
                state_next[s] = FREE;
        end
    end

    // The record choice for the next cycle sees only the events that make or change a record state early in the cycle.
    // A slot whose line enters C3 in this cycle is still seen as waiting, so its offer is masked in the next cycle.
    always @(*) begin
        for (s = 0; s < MISS_SLOTS; s = s + 1)
            record_state[s] = state[s];

        if (fdata_valid && receive_last && state[row(receive_slot)] == RECORD)
            record_state[receive_slot] = RECORD_DONE;

        if (record_written)
            record_state[record_index] = LINE_READY;
    end

    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            for (s = 0; s < MISS_SLOTS; s = s + 1) begin
                state[s]     <= FREE;
                receiving[s] <= 1'b0;
            end
        end else begin
            for (s = 0; s < MISS_SLOTS; s = s + 1)
                state[s] <= state_next[s];

            if (flush) begin
                for (s = 0; s < MISS_SLOTS; s = s + 1)
                    receiving[s] <= 1'b0;
            end else begin
                if (command_valid)
                    receiving[command_index] <= command_queued;
                if (fdata_valid && receive_last)
                    receiving[receive_slot] <= 1'b0;
            end
        end
    end

    // slot contents
    always @(posedge clock) begin
        if (allocate) begin
            line[tail]     <= allocate_line;
            critical[tail] <= allocate_critical;
            way[tail]      <= allocate_way;
        end

        if (command_valid) begin
            length[command_index] <= command_bytes;
            count[command_index]  <= 7'd0;
        end

        if (fdata_valid)
            count[receive_slot] <= receive_last ? {1'b0, length[row(receive_slot)]} : next_count;
    end

    // byte buffers
    genvar g;
    genvar b;
    generate
        for (g = 0; g < MISS_SLOTS; g = g + 1) begin : slot_buffer
            for (b = 0; b < 64; b = b + 1) begin : lane
                wire receive_here = fdata_valid & (receive_slot == g);

                always @(posedge clock) begin
                    if (receive_here && position == b)
                        buffer[g][8 * b +: 8] <= first_byte;
                    else if (receive_here && !receive_single && position + 6'd1 == b)
                        buffer[g][8 * b +: 8] <= fdata_pair[15:8];
                end
            end
        end
    endgenerate

    // ring pointers
    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            tail   <= {INDEX_BITS{1'b0}};
            decode <= {INDEX_BITS{1'b0}};
            head   <= {INDEX_BITS{1'b0}};
        end else if (flush) begin
            tail   <= {INDEX_BITS{1'b0}};
            decode <= {INDEX_BITS{1'b0}};
            head   <= {INDEX_BITS{1'b0}};
        end else begin
            if (allocate)
                tail <= step(tail);
            if (slot_finished)
                decode <= step(decode);
            if (slot_release)
                head <= step(head);
        end
    end

    // command queue
    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            queue_read     <= {INDEX_BITS{1'b0}};
            queue_write    <= {INDEX_BITS{1'b0}};
            pairs_received <= 6'd0;
        end else if (flush) begin
            queue_read     <= {INDEX_BITS{1'b0}};
            queue_write    <= {INDEX_BITS{1'b0}};
            pairs_received <= 6'd0;
        end else begin
            if (command_queued)
                queue_write <= step(queue_write);
            if (fdata_valid && receive_last) begin
                queue_read     <= step(queue_read);
                pairs_received <= 6'd0;
            end else if (fdata_valid) begin
                pairs_received <= pairs_received + 6'd1;
            end
        end
    end

    always @(posedge clock) begin
        if (command_queued) begin
            queue_slot[queue_write]   <= command_index;
            queue_pairs[queue_write]  <= command_pairs;
            queue_offset[queue_write] <= command_offset & ~command_record;
        end
    end

    // allocation at the ring's tail
    assign allocate_ready = (state[row(tail)] == FREE);
    assign allocate_slot  = {{(3-INDEX_BITS){1'b0}}, tail};

    // index record for the lookup, chosen a cycle ahead: first the index write, then the line into C3
    always @(*) begin
        record_found = 1'b0;
        record_choice = {INDEX_BITS{1'b0}};
        for (s = MISS_SLOTS - 1; s >= 0; s = s - 1) begin
            if (record_state[s] == RECORD_DONE || record_state[s] == LINE_READY) begin
                record_found = 1'b1;
                record_choice = s[INDEX_BITS-1:0];
            end
        end
    end

    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            record_index    <= {INDEX_BITS{1'b0}};
            record_write_q  <= 1'b0;
            record_inject_q <= 1'b0;
            injected_last   <= 1'b0;
        end else if (flush) begin
            record_write_q  <= 1'b0;
            record_inject_q <= 1'b0;
            injected_last   <= 1'b0;
        end else begin
            record_index    <= record_choice;
            record_write_q  <= record_found & (record_state[row(record_choice)] == RECORD_DONE);
            record_inject_q <= record_found & (record_state[row(record_choice)] == LINE_READY);
            injected_last   <= record_injected;
        end
    end

    assign record_write  = record_write_q;
    assign record_inject = record_inject_q & ~injected_last;
    assign record_slot  = {{(3-INDEX_BITS){1'b0}}, record_index};
    assign record_data  = buffer[row(record_index)][119:0];
    assign record_line  = line[row(record_index)];

    // decoder view
    assign slot_valid    = (state[row(decode)] == LINE);
    assign slot_index    = {{(3-INDEX_BITS){1'b0}}, decode};
    assign slot_bytes    = buffer[row(decode)];
    assign slot_count    = count[row(decode)];
    assign slot_length   = length[row(decode)];
    assign slot_critical = critical[row(decode)];

    // oldest slot, for the fill
    assign head_valid = (state[row(head)] == DECODED) & ~receiving[row(head)];
    assign head_slot  = {{(3-INDEX_BITS){1'b0}}, head};
    assign head_line  = line[row(head)];
    assign head_way   = way[row(head)];

    // hazard view for the lookup
    generate
        for (g = 0; g < MISS_SLOTS; g = g + 1) begin : view
            assign slot_active[g]            = (state[g] != FREE);
            assign slot_lines[17 * g +: 17]  = line[g];
            assign slot_ways[g]              = way[g];
        end
    endgenerate

    always @(*) begin
        any_active = 1'b0;
        for (s = 0; s < MISS_SLOTS; s = s + 1) begin
            if (state[s] != FREE)
                any_active = 1'b1;
        end
    end

    assign idle = ~any_active;

endmodule
