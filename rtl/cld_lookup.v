// Lookup pipeline C0 to C5 with the replay buffer, the tag and index array ports, and the invalidation of both arrays.
// C0 presents the request's set and index entry, C1 reads, and C2 compares, checks the slots, pins and order queue, chooses
// the victim and takes the request's one ticket, or waits; a wait flushes C0 and C1 and reissues them in order from the
// replay buffer. Misses add the lengths ahead of their line to the base in C3 (carry-save) and C4 (24-bit add), and
// write their flash command at C5; a command that finds the crossing full waits in a small queue, so C3 to C5 never
// stall. An index miss first reads its group's record, which is written into the index arrays and then sends the slot's
// line into C3.
module cld_lookup #(
    parameter MISS_SLOTS = 4,
    parameter TICKETS = 8
) (
    input  wire                     clock,
    input  wire                     reset_n,
    input  wire                     flush,
    input  wire                     invalidate,
    output reg                      initialized,
    input  wire                     hold,
    input  wire                     status_mode,
    output wire                     idle,
    input  wire                     req_valid,
    input  wire [19:0]              req_address,
    output wire                     req_pop,
    output wire                     tag_enable,
    output wire                     tag_write,
    output wire [7:0]               tag_address,
    output wire [31:0]              tag_write_data,
    output wire [31:0]              tag_bit_mask,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [31:0]              tag_data,
    /* verilator lint_on UNUSEDSIGNAL */
    output wire                     index_enable,
    output wire                     index_write,
    output wire [7:0]               index_address,
    output wire [63:0]              index0_write_data,
    output wire [63:0]              index1_write_data,
    input  wire [63:0]              index0_data,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [63:0]              index1_data,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire                     fill_tag_request,
    input  wire [7:0]               fill_tag_set,
    input  wire                     fill_tag_way,
    input  wire [8:0]               fill_tag_value,
    output wire                     fill_tag_grant,
    input  wire                     allocate_ready,
    input  wire [2:0]               allocate_slot,
    output wire                     allocate,
    output wire [16:0]              allocate_line,
    output wire [2:0]               allocate_critical,
    output wire                     allocate_way,
    output wire                     allocate_record,
    output wire                     command_valid,
    output wire [2:0]               command_slot,
    output wire [5:0]               command_length,
    output wire                     command_offset,
    input  wire                     record_write,
    input  wire                     record_inject,
    input  wire [2:0]               record_slot,
    input  wire [119:0]             record_data,
    input  wire [16:0]              record_line,
    output wire                     record_written,
    output wire                     record_injected,
    input  wire [MISS_SLOTS-1:0]    slot_active,
    input  wire [17*MISS_SLOTS-1:0] slot_lines,
    input  wire [MISS_SLOTS-1:0]    slot_ways,
    input  wire                     ticket_full,
    input  wire [TICKETS-1:0]       pin_valid,
    input  wire [8*TICKETS-1:0]     pin_sets,
    input  wire [TICKETS-1:0]       pin_ways,
    output wire                     ticket_push,
    output wire [1:0]               ticket_kind,
    output wire [2:0]               ticket_slot,
    output wire [7:0]               ticket_set,
    output wire                     ticket_way,
    output wire [2:0]               ticket_critical,
    output wire                     fcmd_push,
    output wire [23:0]              fcmd_address,
    output wire [12:0]              fcmd_count,
    input  wire                     fcmd_full
);

    localparam [1:0] HIT    = 2'd0;
    localparam [1:0] MISS   = 2'd1;
    localparam [1:0] ERROR  = 2'd2;
    localparam [1:0] STATUS = 2'd3;

    localparam [1:0] WORK_NONE   = 2'd0;
    localparam [1:0] WORK_HIT    = 2'd1;
    localparam [1:0] WORK_RECORD = 2'd2;
    localparam [1:0] WORK_LINE   = 2'd3;

    localparam QUEUE_BITS = (MISS_SLOTS > 4) ? 3 : (MISS_SLOTS > 2) ? 2 : 1;
    localparam [31:0] LAST_ENTRY = MISS_SLOTS - 1;
    localparam [QUEUE_BITS-1:0] QUEUE_LAST = LAST_ENTRY[QUEUE_BITS-1:0];

    integer i;

    // lengths of the lines ahead of line k, and line k's own
    function [89:0] masked_terms;
        input [119:0] record;
        input [3:0]   k;
        integer       j;
        begin
            for (j = 0; j < 15; j = j + 1)
                masked_terms[6 * j +: 6] = (j < k) ? record[24 + 6 * j +: 6] : 6'd0;
        end
    endfunction

    function [5:0] line_length;
        input [119:0] record;
        input [3:0]   k;
        begin
            line_length = record[24 + 6 * k +: 6];
        end
    endfunction

    // one carry-save row: {carry, sum}
    // carries out of bit 23 are dropped, since flash addresses wrap at 24 bits
    function [47:0] compress;
        input [23:0] a;
        input [23:0] b;
        input [23:0] c;
        reg   [22:0] majority;
        begin
            majority = (a[22:0] & b[22:0]) | (a[22:0] & c[22:0]) | (b[22:0] & c[22:0]);
            compress = {majority, 1'b0, a ^ b ^ c};
        end
    endfunction

    // invalidation of every tag word and index entry
    reg  [7:0]  clear_entry;
    reg         clearing;

    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            clearing    <= 1'b1;
            clear_entry <= 8'd0;
            initialized <= 1'b0;
        end else if (invalidate) begin
            clearing    <= 1'b1;
            clear_entry <= 8'd0;
            initialized <= 1'b0;
        end else if (clearing) begin
            clear_entry <= clear_entry + 8'd1;
            if (clear_entry == 8'd255) begin
                clearing    <= 1'b0;
                initialized <= 1'b1;
            end
        end
    end

    // pipeline registers
    reg         c1_valid;
    reg  [19:0] c1_address;
    reg         c2_valid;
    reg  [19:0] c2_address;

    reg  [1:0]  c3_work;
    reg  [2:0]  c3_slot;
    reg  [23:0] c3_base;
    reg  [89:0] c3_terms;
    reg  [5:0]  c3_length;
    reg         c3_lru_write;
    reg  [7:0]  c3_lru_set;
    reg         c3_lru_value;

    reg  [1:0]  c4_work;
    reg  [2:0]  c4_slot;
    reg  [23:0] c4_sum;
    reg  [23:0] c4_carry;
    reg  [5:0]  c4_length;

    reg  [1:0]  c5_work;
    reg  [2:0]  c5_slot;
    reg  [23:0] c5_address;
    reg  [5:0]  c5_length;

    reg  [19:0] replay [0:2];
    reg  [1:0]  replay_count;

    // array writes of this cycle; each blocks issue
    wire        lru_write;
    wire        write_cycle;

    assign fill_tag_grant = fill_tag_request & ~clearing;
    assign lru_write      = (c3_work == WORK_HIT) & c3_lru_write & ~fill_tag_request & ~clearing;
    assign record_written = record_write & ~clearing;
    assign write_cycle    = clearing | record_write | fill_tag_request | lru_write;

    // C0: issue from the replay buffer, else from the crossing
    wire        from_replay;
    wire        issue;
    wire [19:0] issue_address;

    assign from_replay   = (replay_count != 2'd0);
    assign issue         = ~write_cycle & ~hold & ~flush & (from_replay | req_valid);
    assign issue_address = from_replay ? replay[0] : req_address;
    assign req_pop       = issue & ~from_replay;

    // tag array port
    wire [31:0] fill_data;
    wire [31:0] fill_mask;

    assign fill_data = {11'd0, ~fill_tag_way, 2'b11, fill_tag_value, fill_tag_value};
    assign fill_mask = {11'd0, 1'b1, fill_tag_way, ~fill_tag_way, {9{fill_tag_way}}, {9{~fill_tag_way}}};

    assign tag_enable     = issue | clearing | fill_tag_grant | lru_write;
    assign tag_write      = clearing | fill_tag_grant | lru_write;
    assign tag_address    = clearing       ? clear_entry :
                            fill_tag_grant ? fill_tag_set :
                            lru_write      ? c3_lru_set : issue_address[10:3];
    assign tag_write_data = clearing       ? 32'd0 :
                            fill_tag_grant ? fill_data : {11'd0, c3_lru_value, 20'd0};
    assign tag_bit_mask   = clearing       ? 32'hFFFFFFFF :
                            fill_tag_grant ? fill_mask : 32'h00100000;

    // index array port; entry = the record with its reserved byte replaced by the valid bit and group tag
    assign index_enable      = issue | clearing | record_written;
    assign index_write       = clearing | record_written;
    assign index_address     = clearing ? clear_entry :
                               record_written ? record_line[11:4] : issue_address[14:7];
    assign index0_write_data = clearing ? 64'd0 : record_data[63:0];
    assign index1_write_data = clearing ? 64'd0 : {1'b1, record_line[16:12], 2'b00, record_data[119:64]};

    // C2: compare
    wire [7:0]   c2_set;
    wire [8:0]   c2_tag;
    wire [16:0]  c2_line;
    wire [3:0]   c2_k;
    wire         hit0;
    wire         hit1;
    wire         hit;
    wire         hit_way;
    wire         index_hit;
    wire [119:0] c2_record;
    wire [5:0]   c2_length;
    wire         lru;

    assign c2_set    = c2_address[10:3];
    assign c2_tag    = c2_address[19:11];
    assign c2_line   = c2_address[19:3];
    assign c2_k      = c2_address[6:3];
    assign lru       = tag_data[20];

    assign hit0      = tag_data[18] & (tag_data[8:0] == c2_tag);
    assign hit1      = tag_data[19] & (tag_data[17:9] == c2_tag);
    assign hit       = hit0 | hit1;
    assign hit_way   = hit1;

    assign index_hit = index1_data[63] & (index1_data[62:58] == c2_address[19:15]);
    assign c2_record = {index1_data[55:0], index0_data};
    assign c2_length = line_length(c2_record, c2_k);

    // C2: hazards against the slots and the pins
    reg          line_in_slot;
    reg          slot_victim0;
    reg          slot_victim1;
    reg          pinned0;
    reg          pinned1;

    always @(*) begin
        line_in_slot = 1'b0;
        slot_victim0 = 1'b0;
        slot_victim1 = 1'b0;
        for (i = 0; i < MISS_SLOTS; i = i + 1) begin
            if (slot_active[i] && slot_lines[17 * i +: 17] == c2_line)
                line_in_slot = 1'b1;
            if (slot_active[i] && slot_lines[17 * i +: 8] == c2_set && !slot_ways[i])
                slot_victim0 = 1'b1;
            if (slot_active[i] && slot_lines[17 * i +: 8] == c2_set && slot_ways[i])
                slot_victim1 = 1'b1;
        end
    end

    always @(*) begin
        pinned0 = 1'b0;
        pinned1 = 1'b0;
        for (i = 0; i < TICKETS; i = i + 1) begin
            if (pin_valid[i] && pin_sets[8 * i +: 8] == c2_set && !pin_ways[i])
                pinned0 = 1'b1;
            if (pin_valid[i] && pin_sets[8 * i +: 8] == c2_set && pin_ways[i])
                pinned1 = 1'b1;
        end
    end

    // C2: victim, an invalid way first, then the LRU way, then the other
    wire         usable0;
    wire         usable1;
    wire         lru_usable;
    wire         other_usable;
    wire         victim_found;
    wire         victim;

    assign usable0      = ~pinned0 & ~slot_victim0;
    assign usable1      = ~pinned1 & ~slot_victim1;
    assign lru_usable   = lru ? usable1 : usable0;
    assign other_usable = lru ? usable0 : usable1;
    assign victim_found = (~tag_data[18] & usable0) | (~tag_data[19] & usable1) | lru_usable | other_usable;
    assign victim       = (~tag_data[18] & usable0) ? 1'b0 :
                          (~tag_data[19] & usable1) ? 1'b1 :
                          lru_usable ? lru : ~lru;

    // C2: resolve or wait
    wire         hit_on_victim;
    wire         corrupt_line;
    wire         miss;
    wire         wait_c2;
    wire         resolve;
    wire [1:0]   kind;

    assign hit_on_victim = hit & (hit_way ? slot_victim1 : slot_victim0);
    assign corrupt_line  = ~hit & index_hit & (c2_length == 6'd0);
    assign miss          = ~hit & ~corrupt_line;

    assign wait_c2 = c2_valid & (ticket_full |
                                 (~status_mode & line_in_slot) |
                                 (~status_mode & hit_on_victim) |
                                 (~status_mode & miss & ~(allocate_ready & victim_found)));
    assign resolve = c2_valid & ~wait_c2;

    assign kind = status_mode  ? STATUS :
                  hit          ? HIT :
                  corrupt_line ? ERROR : MISS;

    assign ticket_push     = resolve;
    assign ticket_kind     = kind;
    assign ticket_slot     = allocate_slot;
    assign ticket_set      = c2_set;
    assign ticket_way      = hit ? hit_way : victim;
    assign ticket_critical = c2_address[2:0];

    assign allocate          = resolve & (kind == MISS);
    assign allocate_line     = c2_line;
    assign allocate_critical = c2_address[2:0];
    assign allocate_way      = victim;
    assign allocate_record   = ~index_hit;

    // C3 takes the resolved miss or hit, or else the line of a slot whose record is written
    wire         pass_line;
    wire         pass_record;
    wire         pass_hit;
    wire         inject;
    wire [23:0]  record_base;

    assign pass_line   = allocate & index_hit;
    assign pass_record = allocate & ~index_hit;
    assign pass_hit    = resolve & (kind == HIT);
    assign inject      = record_inject & ~pass_line & ~pass_record & ~pass_hit & ~flush;
    assign record_base = {7'd0, c2_address[19:7], 4'd0} + 24'h001000;

    assign record_injected = inject;

    // C3: the base and up to 15 lengths into two numbers, carry-save; C4: their 24-bit sum
    wire [47:0]  row_a0;
    wire [47:0]  row_a1;
    wire [47:0]  row_a2;
    wire [47:0]  row_a3;
    wire [47:0]  row_a4;
    wire [47:0]  row_b0;
    wire [47:0]  row_b1;
    wire [47:0]  row_b2;
    wire [47:0]  row_c0;
    wire [47:0]  row_c1;
    wire [47:0]  row_d0;
    wire [47:0]  row_d1;
    wire [47:0]  row_e0;
    wire [47:0]  row_f0;

    wire [23:0]  term [0:14];

    genvar g;
    generate
        for (g = 0; g < 15; g = g + 1) begin : terms
            assign term[g] = {18'd0, c3_terms[6 * g +: 6]};
        end
    endgenerate

    assign row_a0 = compress(term[0], term[1], term[2]);
    assign row_a1 = compress(term[3], term[4], term[5]);
    assign row_a2 = compress(term[6], term[7], term[8]);
    assign row_a3 = compress(term[9], term[10], term[11]);
    assign row_a4 = compress(term[12], term[13], term[14]);

    assign row_b0 = compress(row_a0[23:0], row_a0[47:24], row_a1[23:0]);
    assign row_b1 = compress(row_a1[47:24], row_a2[23:0], row_a2[47:24]);
    assign row_b2 = compress(row_a3[23:0], row_a3[47:24], row_a4[23:0]);

    assign row_c0 = compress(row_b0[23:0], row_b0[47:24], row_b1[23:0]);
    assign row_c1 = compress(row_b1[47:24], row_b2[23:0], row_b2[47:24]);

    assign row_d0 = compress(row_c0[23:0], row_c0[47:24], row_c1[23:0]);
    assign row_d1 = compress(row_c1[47:24], row_a4[47:24], c3_base);

    assign row_e0 = compress(row_d0[23:0], row_d0[47:24], row_d1[23:0]);
    assign row_f0 = compress(row_e0[23:0], row_e0[47:24], row_d1[47:24]);

    wire [23:0]  c4_address;

    assign c4_address = c4_sum + c4_carry;

    // C5: flash command, with the offset bit and the count rounded up to even
    wire         c5_command;
    wire         c5_offset;
    wire [5:0]   c5_pairs;
    wire         c5_flash;

    assign c5_command = (c5_work == WORK_RECORD) | (c5_work == WORK_LINE);
    assign c5_offset  = (c5_work == WORK_LINE) & c5_address[0];
    assign c5_pairs   = {1'b0, c5_length[5:1]} + {5'd0, c5_length[0] | c5_offset};
    assign c5_flash   = c5_command & (c5_length != 6'd0);

    assign command_valid  = c5_command & ~flush;
    assign command_slot   = c5_slot;
    assign command_length = c5_length;
    assign command_offset = c5_offset;

    // commands behind a full crossing
    reg  [22:0]           queue_address [0:MISS_SLOTS-1];
    reg  [5:0]            queue_pairs   [0:MISS_SLOTS-1];
    reg  [QUEUE_BITS-1:0] queue_read;
    reg  [QUEUE_BITS-1:0] queue_write;
    reg  [QUEUE_BITS:0]   queue_count;

    wire                  queue_busy;
    wire                  queue_push;
    wire                  queue_pop;

    assign queue_busy = (queue_count != {(QUEUE_BITS + 1){1'b0}});
    assign queue_push = c5_flash & (queue_busy | fcmd_full) & ~flush;
    assign queue_pop  = queue_busy & ~fcmd_full & ~flush;

    assign fcmd_push    = (queue_busy | c5_flash) & ~fcmd_full & ~flush;
    assign fcmd_address = queue_busy ? {queue_address[row(queue_read)], 1'b0} : {c5_address[23:1], 1'b0};
    assign fcmd_count   = queue_busy ? {6'd0, queue_pairs[row(queue_read)], 1'b0} : {6'd0, c5_pairs, 1'b0};

    function [QUEUE_BITS-1:0] queue_step;
        input [QUEUE_BITS-1:0] pointer;
        begin
            queue_step = (pointer == QUEUE_LAST) ? {QUEUE_BITS{1'b0}} : pointer + 1'b1;
        end
    endfunction

    // queue read clamp
    function automatic [QUEUE_BITS-1:0] row;
        input [QUEUE_BITS-1:0] index;
        begin
            row = (index > QUEUE_LAST) ? QUEUE_LAST : index;
        end
    endfunction

    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            queue_read  <= {QUEUE_BITS{1'b0}};
            queue_write <= {QUEUE_BITS{1'b0}};
            queue_count <= {(QUEUE_BITS + 1){1'b0}};
        end else if (flush) begin
            queue_read  <= {QUEUE_BITS{1'b0}};
            queue_write <= {QUEUE_BITS{1'b0}};
            queue_count <= {(QUEUE_BITS + 1){1'b0}};
        end else begin
            if (queue_push)
                queue_write <= queue_step(queue_write);
            if (queue_pop)
                queue_read <= queue_step(queue_read);
            if (queue_push && !queue_pop)
                queue_count <= queue_count + 1'b1;
            else if (queue_pop && !queue_push)
                queue_count <= queue_count - 1'b1;
        end
    end

    always @(posedge clock) begin
        if (queue_push) begin
            queue_address[queue_write] <= c5_address[23:1];
            queue_pairs[queue_write]   <= c5_pairs;
        end
    end

    // C3 to C5 stage registers
    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            c3_work <= WORK_NONE;
            c4_work <= WORK_NONE;
            c5_work <= WORK_NONE;
        end else if (flush) begin
            c3_work <= WORK_NONE;
            c4_work <= WORK_NONE;
            c5_work <= WORK_NONE;
        end else begin
            c3_work <= pass_hit    ? WORK_HIT :
                       pass_record ? WORK_RECORD :
                       (pass_line | inject) ? WORK_LINE : WORK_NONE;
            c4_work <= (c3_work == WORK_HIT) ? WORK_NONE : c3_work;
            c5_work <= c4_work;
        end
    end

    always @(posedge clock) begin
        c3_slot      <= inject ? record_slot : allocate_slot;
        c3_base      <= inject      ? record_data[23:0] :
                        pass_record ? record_base : index0_data[23:0];
        c3_terms     <= inject      ? masked_terms(record_data, record_line[3:0]) :
                        pass_record ? 90'd0 : masked_terms(c2_record, c2_k);
        c3_length    <= inject      ? line_length(record_data, record_line[3:0]) :
                        pass_record ? 6'd16 : c2_length;
        c3_lru_write <= (lru == hit_way);
        c3_lru_set   <= c2_set;
        c3_lru_value <= ~hit_way;

        c4_slot   <= c3_slot;
        c4_sum    <= row_f0[23:0];
        c4_carry  <= row_f0[47:24];
        c4_length <= c3_length;

        c5_slot    <= c4_slot;
        c5_address <= c4_address;
        c5_length  <= c4_length;
    end

    // C1, C2 and the replay buffer: on a wait, C2, C1 and C0 go back in front of the entries still waiting
    wire         advance;
    wire [1:0]   kept;
    reg  [19:0]  candidate [0:5];
    reg  [5:0]   present;
    reg  [19:0]  replay_next [0:2];
    reg  [2:0]   replay_total;

    assign advance = issue & from_replay;
    assign kept    = replay_count - {1'b0, advance};

    always @(*) begin
        candidate[0] = c2_address;
        candidate[1] = c1_address;
        candidate[2] = issue_address;
        candidate[3] = advance ? replay[1] : replay[0];
        candidate[4] = advance ? replay[2] : replay[1];
        candidate[5] = replay[2];
        present[0]   = wait_c2;
        present[1]   = wait_c2 & c1_valid;
        present[2]   = wait_c2 & issue;
        present[3]   = (kept != 2'd0);
        present[4]   = (kept[1] == 1'b1);
        present[5]   = (kept == 2'd3);

        replay_total = 3'd0;
        for (i = 0; i < 3; i = i + 1)
            replay_next[i] = replay[i];
        for (i = 0; i < 6; i = i + 1) begin
            if (present[i]) begin
                if (replay_total < 3'd3)
                    replay_next[replay_total[1:0]] = candidate[i];
                replay_total = replay_total + 3'd1;
            end
        end
    end

    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            c1_valid     <= 1'b0;
            c2_valid     <= 1'b0;
            replay_count <= 2'd0;
        end else if (flush) begin
            c1_valid     <= 1'b0;
            c2_valid     <= 1'b0;
            replay_count <= 2'd0;
        end else begin
            c1_valid     <= issue & ~wait_c2;
            c2_valid     <= c1_valid & ~wait_c2;
            replay_count <= replay_total[1:0];
        end
    end

    always @(posedge clock) begin
        c1_address <= issue_address;
        c2_address <= c1_address;
        for (i = 0; i < 3; i = i + 1)
            replay[i] <= replay_next[i];
    end

    assign idle = ~c1_valid & ~c2_valid & ~from_replay & (c3_work == WORK_NONE) & (c4_work == WORK_NONE) &
                  (c5_work == WORK_NONE) & ~queue_busy & ~req_valid & ~clearing;

    // replay never needs more than C0, C1 and C2's entries
    replay_size: assert property (@(posedge clock) disable iff (!reset_n || flush) replay_total <= 3'd3);

    // a miss with an index hit writes its command three cycles after C2, five after C0
    miss_command_latency: assert property (@(posedge clock) disable iff (!reset_n || flush)
        $past(pass_line, 3) && !$past(flush, 1) && !$past(flush, 2) && !$past(flush, 3)
        |-> fcmd_push || fcmd_full || queue_busy);

endmodule
