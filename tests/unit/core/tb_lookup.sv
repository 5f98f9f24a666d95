// Lookup bench: lookup, order queue, responses, miss slots and fill on SRAM stand-ins, with models of the flash, the
// decoder (critical-word hold, corrupt lines) and the host. Every response word is checked against the line's data.
module tb_lookup;

    parameter MISS_SLOTS = 4;
    parameter TICKETS = 8;
    parameter REQUESTS = 20000;

    reg clock = 1'b0;
    always #5 clock = ~clock;

    reg  reset_n = 1'b0;
    reg  host_flush = 1'b0;
    wire flush;
    wire fill_busy;

    assign flush = host_flush & ~fill_busy;

    int  cycle = 0;
    int  errors = 0;

    always @(posedge clock)
        cycle <= cycle + 1;

    task automatic fail(input string what);
        begin
            if (errors < 30)
                $display("FAIL cycle %0d: %s", cycle, what);
            errors = errors + 1;
        end
    endtask

    // image
    function automatic [31:0] mix(input [31:0] x);
        reg [31:0] h;
        begin
            h = x ^ (x >> 16);
            h = h * 32'h7feb352d;
            h = h ^ (h >> 15);
            h = h * 32'h846ca68b;
            mix = h ^ (h >> 16);
        end
    endfunction

    function automatic [5:0] line_length(input [16:0] line);
        reg [31:0] h;
        begin
            h = mix({15'd1, line});
            line_length = (h[3:0] == 4'd0) ? 6'd0 : 6'd3 + h[15:8] % 61;
        end
    endfunction

    // 0 good, 1 corrupt before the critical word, 2 corrupt after it
    function automatic [1:0] line_class(input [16:0] line);
        reg [31:0] h;
        begin
            h = mix({15'd2, line});
            line_class = (h[2:0] == 3'd0) ? 2'd1 : (h[2:0] == 3'd1) ? 2'd2 : 2'd0;
        end
    endfunction

    function automatic [31:0] line_word(input [16:0] line, input [2:0] word);
        line_word = mix({12'd3, line, word});
    endfunction

    function automatic [23:0] group_base(input [12:0] group);
        group_base = 24'h021000 + {group, 10'd0} + {23'd0, group[0]};
    endfunction

    function automatic [23:0] line_start(input [16:0] line);
        reg [23:0] start;
        begin
            start = group_base(line[16:4]);
            for (int k = 0; k < line[3:0]; k = k + 1)
                start = start + line_length({line[16:4], k[3:0]});
            line_start = start;
        end
    endfunction

    function automatic [7:0] line_byte(input [16:0] line, input [5:0] position);
        reg [31:0] h;
        begin
            h = mix({9'd4, line, position});
            case (position)
                6'd0: line_byte = line[7:0];
                6'd1: line_byte = line[15:8];
                6'd2: line_byte = {7'd0, line[16]};
                default: line_byte = h[7:0];
            endcase
        end
    endfunction

    function automatic [7:0] flash_byte(input [23:0] address);
        reg [127:0] record;
        reg [12:0]  group;
        reg [23:0]  start;
        reg [5:0]   length;
        begin
            flash_byte = 8'hFF;
            if (address >= 24'h001000 && address < 24'h021000) begin
                group = (address - 24'h001000) >> 4;
                record = {8'hA5, 120'd0};
                record[23:0] = group_base(group);
                for (int k = 0; k < 16; k = k + 1)
                    record[24 + 6 * k +: 6] = line_length({group, k[3:0]});
                flash_byte = record[8 * address[3:0] +: 8];
            end else if (address >= 24'h021000) begin
                group = (address - 24'h021000) >> 10;
                start = group_base(group);
                for (int k = 0; k < 16; k = k + 1) begin
                    length = line_length({group, k[3:0]});
                    if (address >= start && address < start + length)
                        flash_byte = line_byte({group, k[3:0]}, address - start);
                    start = start + length;
                end
            end
        end
    endfunction

    // units under test
    wire                     req_valid;
    wire [19:0]              req_address;
    wire                     req_pop;
    wire                     resp_push;
    wire [31:0]              resp_word;
    wire                     resp_error;
    reg                      resp_room = 1'b1;

    wire                     tag_enable;
    wire                     tag_write;
    wire [7:0]               tag_address;
    wire [31:0]              tag_write_data;
    wire [31:0]              tag_bit_mask;
    wire [31:0]              tag_data;
    wire                     index_enable;
    wire                     index_write;
    wire [7:0]               index_address;
    wire [63:0]              index0_write_data;
    wire [63:0]              index1_write_data;
    wire [63:0]              index0_data;
    wire [63:0]              index1_data;

    wire                     fill_tag_request;
    wire [7:0]               fill_tag_set;
    wire                     fill_tag_way;
    wire [8:0]               fill_tag_value;
    wire                     fill_tag_grant;

    wire                     allocate_ready;
    wire [2:0]               allocate_slot;
    wire                     allocate;
    wire [16:0]              allocate_line;
    wire [2:0]               allocate_critical;
    wire                     allocate_way;
    wire                     allocate_record;
    wire                     command_valid;
    wire [2:0]               command_slot;
    wire [5:0]               command_length;
    wire                     command_offset;
    wire                     record_write;
    wire                     record_inject;
    wire [2:0]               record_slot;
    wire [119:0]             record_data;
    wire [16:0]              record_line;
    wire                     record_written;
    wire                     record_injected;
    wire                     slot_valid;
    wire [2:0]               slot_index;
    wire [511:0]             slot_bytes;
    wire [6:0]               slot_count;
    wire [5:0]               slot_length;
    wire [2:0]               slot_critical;
    reg                      slot_finished = 1'b0;
    wire                     head_valid;
    wire [2:0]               head_slot;
    wire [16:0]              head_line;
    wire                     head_way;
    wire                     slot_release;
    wire                     slot_release_filled;
    wire [2:0]               slot_release_slot;
    wire [MISS_SLOTS-1:0]    slot_active;
    wire [17*MISS_SLOTS-1:0] slot_lines;
    wire [MISS_SLOTS-1:0]    slot_ways;
    wire                     slots_idle;

    wire                     ticket_full;
    wire                     ticket_empty;
    wire [TICKETS-1:0]       pin_valid;
    wire [8*TICKETS-1:0]     pin_sets;
    wire [TICKETS-1:0]       pin_ways;
    wire                     ticket_push;
    wire [1:0]               ticket_kind;
    wire [2:0]               ticket_slot;
    wire [7:0]               ticket_set;
    wire                     ticket_way;
    wire [2:0]               ticket_critical;
    wire                     ticket_pop;
    wire                     queue_head_valid;
    wire [1:0]               queue_head_kind;
    wire [2:0]               queue_head_slot;
    wire [7:0]               queue_head_set;
    wire                     queue_head_way;
    wire [2:0]               queue_head_critical;
    wire                     queue_next_valid;
    wire [1:0]               queue_next_kind;
    wire [7:0]               queue_next_set;
    wire                     queue_next_way;

    wire                     fcmd_push;
    wire [23:0]              fcmd_address;
    wire [12:0]              fcmd_count;
    reg                      fcmd_full = 1'b0;
    reg                      fdata_valid = 1'b0;
    reg  [15:0]              fdata_pair = 16'd0;

    wire                     bank_read;
    wire [8:0]               bank_read_address;
    wire [3:0]               fill_bank_write;
    wire [8:0]               fill_bank_address;
    wire [63:0]              fill_bank_data;
    wire [63:0]              bank_data [0:3];

    reg                      critical_valid = 1'b0;
    reg  [31:0]              critical_word = 32'd0;
    reg  [2:0]               critical_slot = 3'd0;
    wire                     critical_grant;
    reg  [1:0]               line_ready = 2'b00;
    reg  [1:0]               line_corrupt = 2'b00;
    reg  [2:0]               line_slot [0:1];
    reg  [255:0]             line_data [0:1];
    wire [1:0]               line_release;
    wire                     lookup_idle;
    wire                     resp_idle;
    wire                     initialized;

    cld_lookup #(.MISS_SLOTS(MISS_SLOTS), .TICKETS(TICKETS)) u_lookup (
        .clock(clock), .reset_n(reset_n), .flush(flush), .invalidate(1'b0), .initialized(initialized),
        .hold(1'b0), .status_mode(1'b0), .idle(lookup_idle),
        .req_valid(req_valid), .req_address(req_address), .req_pop(req_pop),
        .tag_enable(tag_enable), .tag_write(tag_write), .tag_address(tag_address), .tag_write_data(tag_write_data),
        .tag_bit_mask(tag_bit_mask), .tag_data(tag_data),
        .index_enable(index_enable), .index_write(index_write), .index_address(index_address),
        .index0_write_data(index0_write_data), .index1_write_data(index1_write_data),
        .index0_data(index0_data), .index1_data(index1_data),
        .fill_tag_request(fill_tag_request), .fill_tag_set(fill_tag_set), .fill_tag_way(fill_tag_way),
        .fill_tag_value(fill_tag_value), .fill_tag_grant(fill_tag_grant),
        .allocate_ready(allocate_ready), .allocate_slot(allocate_slot), .allocate(allocate),
        .allocate_line(allocate_line), .allocate_critical(allocate_critical), .allocate_way(allocate_way),
        .allocate_record(allocate_record),
        .command_valid(command_valid), .command_slot(command_slot), .command_length(command_length),
        .command_offset(command_offset),
        .record_write(record_write), .record_inject(record_inject), .record_slot(record_slot),
        .record_data(record_data), .record_line(record_line), .record_written(record_written),
        .record_injected(record_injected),
        .slot_active(slot_active), .slot_lines(slot_lines), .slot_ways(slot_ways),
        .ticket_full(ticket_full), .pin_valid(pin_valid), .pin_sets(pin_sets), .pin_ways(pin_ways),
        .ticket_push(ticket_push), .ticket_kind(ticket_kind), .ticket_slot(ticket_slot), .ticket_set(ticket_set),
        .ticket_way(ticket_way), .ticket_critical(ticket_critical),
        .fcmd_push(fcmd_push), .fcmd_address(fcmd_address), .fcmd_count(fcmd_count), .fcmd_full(fcmd_full)
    );

    cld_order_queue #(.TICKETS(TICKETS)) u_queue (
        .clock(clock), .reset_n(reset_n), .flush(flush),
        .push(ticket_push), .push_kind(ticket_kind), .push_slot(ticket_slot), .push_set(ticket_set),
        .push_way(ticket_way), .push_critical(ticket_critical), .full(ticket_full), .empty(ticket_empty),
        .pop(ticket_pop),
        .head_valid(queue_head_valid), .head_kind(queue_head_kind), .head_slot(queue_head_slot),
        .head_set(queue_head_set), .head_way(queue_head_way), .head_critical(queue_head_critical),
        .next_valid(queue_next_valid), .next_kind(queue_next_kind), .next_set(queue_next_set),
        .next_way(queue_next_way),
        .slot_release(slot_release), .slot_release_filled(slot_release_filled),
        .slot_release_slot(slot_release_slot),
        .pin_valid(pin_valid), .pin_sets(pin_sets), .pin_ways(pin_ways)
    );

    cld_resp u_resp (
        .clock(clock), .reset_n(reset_n), .flush(flush),
        .head_valid(queue_head_valid), .head_kind(queue_head_kind), .head_slot(queue_head_slot),
        .head_set(queue_head_set), .head_way(queue_head_way), .head_critical(queue_head_critical),
        .next_valid(queue_next_valid), .next_kind(queue_next_kind), .next_set(queue_next_set),
        .next_way(queue_next_way), .pop(ticket_pop),
        .bank_read(bank_read), .bank_read_address(bank_read_address),
        .bank0_data(bank_data[0]), .bank1_data(bank_data[1]), .bank2_data(bank_data[2]), .bank3_data(bank_data[3]),
        .line_ready(line_ready), .line_corrupt(line_corrupt), .line_slot0(line_slot[0]), .line_slot1(line_slot[1]),
        .line_data0(line_data[0]), .line_data1(line_data[1]),
        .critical_valid(critical_valid), .critical_word(critical_word), .critical_slot(critical_slot),
        .slot_index(slot_index), .critical_grant(critical_grant), .status_word(32'hC0000000),
        .resp_push(resp_push), .resp_word(resp_word), .resp_error(resp_error), .resp_room(resp_room),
        .idle(resp_idle)
    );

    cld_miss_slots #(.MISS_SLOTS(MISS_SLOTS)) u_slots (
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
        .slot_active(slot_active), .slot_lines(slot_lines), .slot_ways(slot_ways), .idle(slots_idle)
    );

    wire [1:0] buffer_taken;

    assign buffer_taken = {u_resp.take_buffer1, u_resp.take_buffer0};

    cld_fill u_fill (
        .clock(clock), .reset_n(reset_n), .hold(host_flush), .busy(fill_busy),
        .head_valid(head_valid), .head_slot(head_slot), .head_line(head_line), .head_way(head_way),
        .line_ready(line_ready), .line_corrupt(line_corrupt), .line_slot0(line_slot[0]), .line_slot1(line_slot[1]),
        .line_data0(line_data[0]), .line_data1(line_data[1]), .line_release(line_release),
        .bank_busy(bank_read), .bank_write(fill_bank_write), .bank_address(fill_bank_address),
        .bank_data(fill_bank_data),
        .tag_request(fill_tag_request), .tag_set(fill_tag_set), .tag_way(fill_tag_way), .tag_value(fill_tag_value),
        .tag_grant(fill_tag_grant),
        .slot_release(slot_release), .slot_release_filled(slot_release_filled), .slot_release_slot(slot_release_slot)
    );

    // SRAM stand-ins
    tb_sram #(.ADDRESS_WIDTH(8), .DATA_WIDTH(32)) u_tag (
        .clock(clock), .enable(tag_enable), .write(tag_write), .address(tag_address),
        .write_data(tag_write_data), .bit_mask(tag_bit_mask), .read_data(tag_data));

    tb_sram #(.ADDRESS_WIDTH(8), .DATA_WIDTH(64)) u_index0 (
        .clock(clock), .enable(index_enable), .write(index_write), .address(index_address),
        .write_data(index0_write_data), .bit_mask({64{1'b1}}), .read_data(index0_data));

    tb_sram #(.ADDRESS_WIDTH(8), .DATA_WIDTH(64)) u_index1 (
        .clock(clock), .enable(index_enable), .write(index_write), .address(index_address),
        .write_data(index1_write_data), .bit_mask({64{1'b1}}), .read_data(index1_data));

    genvar n;
    generate
        for (n = 0; n < 4; n = n + 1) begin : bank
            tb_sram #(.ADDRESS_WIDTH(9), .DATA_WIDTH(64)) u_bank (
                .clock(clock), .enable(bank_read | fill_bank_write[n]), .write(~bank_read),
                .address(bank_read ? bank_read_address : fill_bank_address),
                .write_data(fill_bank_data), .bit_mask({64{1'b1}}), .read_data(bank_data[n]));
        end
    endgenerate

    // one line never in both ways of a set
    always @(negedge clock) begin
        if (reset_n && initialized) begin
            for (int s = 0; s < 256; s = s + 1) begin
                if (u_tag.memory[s][18] && u_tag.memory[s][19] && u_tag.memory[s][8:0] == u_tag.memory[s][17:9])
                    fail($sformatf("set %0d holds one line in both ways", s));
            end
        end
    end

    // how often each hazard was met
    int wait_full = 0;
    int wait_line = 0;
    int wait_victim = 0;
    int wait_way = 0;
    int wait_slot = 0;
    int injected = 0;
    int lru_dropped = 0;
    int handovers = 0;
    int lru_writes = 0;
    int fill_tags = 0;

    always @(posedge clock) begin
        if (u_lookup.wait_c2 && ticket_full)
            wait_full = wait_full + 1;
        if (u_lookup.wait_c2 && u_lookup.line_in_slot)
            wait_line = wait_line + 1;
        if (u_lookup.wait_c2 && u_lookup.hit_on_victim)
            wait_victim = wait_victim + 1;
        if (u_lookup.wait_c2 && u_lookup.miss && !u_lookup.victim_found)
            wait_way = wait_way + 1;
        if (u_lookup.wait_c2 && u_lookup.miss && !allocate_ready)
            wait_slot = wait_slot + 1;
        if (record_injected)
            injected = injected + 1;
        if (u_lookup.c3_work == 2'd1 && u_lookup.c3_lru_write && fill_tag_request)
            lru_dropped = lru_dropped + 1;
        if (u_lookup.c3_work == 2'd1 && u_lookup.c3_lru_write)
            lru_writes = lru_writes + 1;
        if (fill_tag_grant)
            fill_tags = fill_tags + 1;
        if (slot_release && slot_release_filled && queue_head_valid && queue_head_kind == 2'd1 &&
            queue_head_slot == slot_release_slot)
            handovers = handovers + 1;
    end

    // length-0 fetch at C2: error ticket, no slot, no way
    // It may wait only for a ticket, or while an index-miss slot still holds its line.
    int zero_length = 0;
    int zero_length_pressed = 0;
    reg zero_length_free;

    always @(posedge clock) begin
        if (reset_n && !flush && u_lookup.c2_valid && u_lookup.index_hit && !u_lookup.hit &&
            line_length(u_lookup.c2_address[19:3]) == 6'd0) begin
            zero_length_free = !ticket_full;
            for (int v = 0; v < MISS_SLOTS; v = v + 1) begin
                if (slot_active[v] && slot_lines[17 * v +: 17] == u_lookup.c2_address[19:3])
                    zero_length_free = 1'b0;
            end
            if (zero_length_free) begin
                zero_length = zero_length + 1;
                if (!allocate_ready || !u_lookup.victim_found)
                    zero_length_pressed = zero_length_pressed + 1;
                if (!ticket_push || ticket_kind != 2'd2)
                    fail($sformatf("length-0 fetch of line %05x waits at C2 with a ticket free (slot free %0b, way usable %0b)",
                                   u_lookup.c2_address[19:3], allocate_ready, u_lookup.victim_found));
            end
            if (allocate)
                fail($sformatf("length-0 fetch of line %05x takes a slot", u_lookup.c2_address[19:3]));
        end
    end

    // a pinned way is never a victim: no new victim on a pin, no new pin on a victim
    always @(posedge clock) begin
        if (reset_n && !flush) begin
            for (int t = 0; t < TICKETS; t = t + 1) begin
                if (allocate && pin_valid[t] && pin_sets[8 * t +: 8] == allocate_line[7:0] && pin_ways[t] == allocate_way)
                    fail($sformatf("victim way %0d of set %02x is pinned", allocate_way, allocate_line[7:0]));
            end
            for (int v = 0; v < MISS_SLOTS; v = v + 1) begin
                if (ticket_push && ticket_kind == 2'd0 && slot_active[v] && slot_lines[17 * v +: 8] == ticket_set &&
                    slot_ways[v] == ticket_way)
                    fail($sformatf("hit pins way %0d of set %02x, a slot's victim", ticket_way, ticket_set));
            end
        end
    end

    // flash model: commands in order, pairs with gaps, no back-pressure
    int        flash_address[$];
    int        flash_count[$];
    int        flash_ready[$];
    int        flash_sent = 0;
    int        line_reads[int];
    int        commands = 0;

    always @(posedge clock) begin
        if (fcmd_push && reset_n) begin
            if (fcmd_full)
                fail("command pushed into a full crossing");
            if (fcmd_address[0] || fcmd_count[0] || fcmd_count == 0)
                fail("odd flash read");
            flash_address.push_back(fcmd_address);
            flash_count.push_back(fcmd_count);
            flash_ready.push_back(cycle + 15 + $urandom % 30);
            commands = commands + 1;
        end
        if (flush) begin
            flash_address.delete();
            flash_count.delete();
            flash_ready.delete();
            flash_sent = 0;
        end
    end

    always @(negedge clock) begin
        fdata_valid = 1'b0;
        fcmd_full = ($urandom % 8) == 0;
        if (!flush && flash_address.size() > 0 && flash_ready[0] <= cycle && ($urandom % 5) < 2) begin
            fdata_valid = 1'b1;
            fdata_pair = {flash_byte(flash_address[0] + flash_sent + 1), flash_byte(flash_address[0] + flash_sent)};
            flash_sent = flash_sent + 2;
            if (flash_sent == flash_count[0]) begin
                void'(flash_address.pop_front());
                void'(flash_count.pop_front());
                void'(flash_ready.pop_front());
                flash_sent = 0;
            end
        end
    end

    // count line reads, to see one read for two fetches of one missing line
    always @(posedge clock) begin
        if (fcmd_push && reset_n && fcmd_address >= 24'h021000)
            line_reads[fcmd_address] = line_reads.exists(fcmd_address) ? line_reads[fcmd_address] + 1 : 1;
    end

    // decoder model: whole line at once, holding before the critical word
    reg        buffer_busy [0:1];
    reg        waiting = 1'b0;
    reg [16:0] decode_line;
    reg [2:0]  decode_slot;
    reg [2:0]  decode_critical;
    reg        decode_buffer;
    reg [1:0]  decode_class;
    int        event_cycle[$];
    int        event_kind[$];
    int        event_buffer[$];
    reg [31:0] event_word[$];
    int        decoded = 0;
    int        corrupt_lines = 0;

    task automatic schedule(input int delay, input int kind, input int buffer, input [31:0] word);
        begin
            event_cycle.push_back(cycle + delay);
            event_kind.push_back(kind);
            event_buffer.push_back(buffer);
            event_word.push_back(word);
        end
    endtask

    function automatic [255:0] line_contents(input [16:0] line);
        for (int w = 0; w < 8; w = w + 1)
            line_contents[32 * w +: 32] = line_word(line, w[2:0]);
    endfunction

    initial begin
        buffer_busy[0] = 1'b0;
        buffer_busy[1] = 1'b0;
        buffer_copied[0] = 1'b0;
        buffer_copied[1] = 1'b0;
        line_slot[0] = 3'd0;
        line_slot[1] = 3'd0;
    end

    // a good line's buffer is released only after the response has taken its copy
    reg buffer_copied [0:1];

    // a line's buffer is freed in the cycle in which its slot is released
    reg [1:0] release_expected;
    int       releases_checked = 0;

    always @(posedge clock) begin
        release_expected = 2'b00;
        for (int b = 0; b < 2; b = b + 1) begin
            if (slot_release && buffer_busy[b] && line_ready[b] && line_slot[b] == slot_release_slot)
                release_expected[b] = 1'b1;
        end
        if (reset_n && slot_release && release_expected == 2'b00)
            fail($sformatf("slot %0d released with its line in no buffer", slot_release_slot));
        if (reset_n && line_release != release_expected)
            fail($sformatf("line_release %b with slot %0d released %0b, expected %b", line_release, slot_release_slot,
                           slot_release, release_expected));
        if (reset_n && slot_release)
            releases_checked = releases_checked + 1;

        for (int b = 0; b < 2; b = b + 1) begin
            if (buffer_taken[b])
                buffer_copied[b] = 1'b1;
            if (line_release[b]) begin
                if (!line_ready[b])
                    fail("release of a buffer with no line");
                if (!line_corrupt[b] && !buffer_copied[b])
                    fail("good line's buffer released before the response took it");
                buffer_copied[b] = 1'b0;
                buffer_busy[b] = 1'b0;
                line_ready[b] <= 1'b0;
                line_corrupt[b] <= 1'b0;
            end
        end
    end

    always @(negedge clock) begin
        slot_finished = 1'b0;
        critical_valid = 1'b0;

        if (flush) begin
            waiting = 1'b0;
            buffer_copied[0] = 1'b0;
            buffer_copied[1] = 1'b0;
            buffer_busy[0] = 1'b0;
            buffer_busy[1] = 1'b0;
            line_ready = 2'b00;
            line_corrupt = 2'b00;
            event_cycle.delete();
            event_kind.delete();
            event_buffer.delete();
            event_word.delete();
        end

        // scheduled outputs: 0 critical word, 1 line ready, 2 line corrupt
        for (int e = event_cycle.size() - 1; e >= 0; e = e - 1) begin
            if (event_cycle[e] == cycle) begin
                if (event_kind[e] == 0) begin
                    critical_valid = 1'b1;
                    critical_slot = line_slot[event_buffer[e]];
                    critical_word = event_word[e];
                end else begin
                    line_ready[event_buffer[e]] = 1'b1;
                    line_corrupt[event_buffer[e]] = (event_kind[e] == 2);
                end
                event_cycle.delete(e);
                event_kind.delete(e);
                event_buffer.delete(e);
                event_word.delete(e);
            end
        end

        if (!flush && waiting) begin
            if (critical_grant) begin
                slot_finished = 1'b1;
                waiting = 1'b0;
                schedule(4, 0, decode_buffer, line_word(decode_line, decode_critical));
                schedule(4 + $urandom % 2, (decode_class == 2'd2) ? 2 : 1, decode_buffer, 32'd0);
            end
        end else if (!flush && slot_valid && !slot_finished && (!buffer_busy[0] || !buffer_busy[1])) begin
            decode_buffer = buffer_busy[0] ? 1'b1 : 1'b0;
            decode_slot = slot_index;
            decode_critical = slot_critical;
            if (slot_length == 6'd0) begin
                slot_finished = 1'b1;
                buffer_busy[decode_buffer] = 1'b1;
                line_slot[decode_buffer] = decode_slot;
                schedule(4, 2, decode_buffer, 32'd0);
                corrupt_lines = corrupt_lines + 1;
            end else if (slot_count == {1'b0, slot_length}) begin
                decode_line = {slot_bytes[16], slot_bytes[15:8], slot_bytes[7:0]};
                if (line_length(decode_line) != slot_length)
                    fail($sformatf("slot %0d length %0d for line %05x", slot_index, slot_length, decode_line));
                for (int p = 0; p < slot_length; p = p + 1) begin
                    if (slot_bytes[8 * p +: 8] !== line_byte(decode_line, p[5:0]))
                        fail($sformatf("slot byte %0d of line %05x", p, decode_line));
                end
                decode_class = line_class(decode_line);
                buffer_busy[decode_buffer] = 1'b1;
                line_slot[decode_buffer] = decode_slot;
                line_data[decode_buffer] = line_contents(decode_line);
                decoded = decoded + 1;
                if (decode_class == 2'd1) begin
                    slot_finished = 1'b1;
                    schedule(4, 2, decode_buffer, 32'd0);
                    corrupt_lines = corrupt_lines + 1;
                end else begin
                    waiting = 1'b1;
                    if (decode_class == 2'd2)
                        corrupt_lines = corrupt_lines + 1;
                end
            end
        end
    end

    // host model
    reg  [19:0] host_queue[$];
    reg  [19:0] expected[$];
    int         word_count = 0;
    int         answered = 0;
    int         words = 0;
    int         error_seen = 0;
    reg  [19:0] host_head = 20'd0;
    reg         host_valid = 1'b0;

    assign req_valid   = host_valid;
    assign req_address = host_head;

    always @(posedge clock) begin
        #2;
        host_valid = host_queue.size() > 0;
        host_head = (host_queue.size() > 0) ? host_queue[0] : 20'd0;
    end

    always @(posedge clock) begin
        if (req_pop && reset_n) begin
            expected.push_back(host_queue[0]);
            void'(host_queue.pop_front());
        end
        if (flush) begin
            expected.delete();
            word_count = 0;
            error_seen = 0;
        end
    end

    // response checker
    reg [16:0] check_line;
    reg [2:0]  check_word;
    reg        check_bad;

    always @(posedge clock) begin
        if (resp_push && !flush && reset_n) begin
            if (!resp_room)
                fail("word pushed without room");
            if (expected.size() == 0) begin
                fail("word with no request");
            end else begin
                check_line = expected[0][19:3];
                check_word = expected[0][2:0] + word_count[2:0];
                check_bad = (line_length(check_line) == 6'd0) || (line_class(check_line) != 2'd0);
                if (!check_bad && resp_error)
                    fail($sformatf("error word on good line %05x", check_line));
                if (!resp_error && resp_word !== line_word(check_line, check_word))
                    fail($sformatf("line %05x word %0d: %08x", check_line, check_word, resp_word));
                if (check_bad && line_length(check_line) == 6'd0 && !resp_error)
                    fail("zero-length line without error");
                if (check_bad && line_class(check_line) == 2'd1 && !resp_error)
                    fail("corrupt line without error before its critical word");
                if (error_seen && !resp_error)
                    fail("good word after an error word");
                if (resp_error)
                    error_seen = 1;
                if (word_count == 7 && check_bad && !resp_error)
                    fail("eighth word of a corrupt line without error");
                words = words + 1;
                word_count = word_count + 1;
                if (word_count == 8) begin
                    word_count = 0;
                    error_seen = 0;
                    void'(expected.pop_front());
                    answered = answered + 1;
                end
            end
        end
    end

    reg room_random = 1'b1;

    always @(posedge clock) #1 resp_room = room_random ? (($urandom % 4) != 0) : 1'b1;

    // requests: a small pool of sets and tags, so sets, index entries and groups collide
    reg [16:0] resident [0:7];
    reg [8:0] tags [0:5];
    reg [7:0] sets [0:3];

    function automatic [19:0] random_address();
        if (($urandom % 3) == 0)
            random_address = {resident[$urandom % 8], 3'($urandom % 8)};
        else
            random_address = {tags[$urandom % 6], sets[$urandom % 4], 3'($urandom % 8)};
    endfunction

    task automatic wait_idle(input int limit);
        int start;
        begin
            start = cycle;
            while ((host_queue.size() > 0 || expected.size() > 0 || !lookup_idle || !slots_idle || fill_busy)
                   && cycle - start < limit)
                @(negedge clock);
            if (cycle - start >= limit)
                fail($sformatf("no progress: host %0d expected %0d lookup idle %0b slots idle %0b fill busy %0b queue empty %0b c3 %0d",
                               host_queue.size(), expected.size(), lookup_idle, slots_idle, fill_busy, ticket_empty,
                               u_lookup.c3_work));
        end
    endtask

    int pushed_at;
    reg [7:0] latency_set;
    reg [19:0] flush_line;
    int flush_reads;

    int latency;
    int first_word;
    int last_word;
    int stream_words;

    initial begin
        tags[0] = 9'h000;
        tags[1] = 9'h010;
        tags[2] = 9'h020;
        tags[3] = 9'h001;
        tags[4] = 9'h011;
        tags[5] = 9'h100;
        sets[0] = 8'h00;
        sets[1] = 8'h05;
        sets[2] = 8'h0F;
        sets[3] = 8'h3A;

        repeat (4) @(negedge clock);
        reset_n = 1'b1;
        while (!initialized)
            @(negedge clock);

        // miss latency: index hit, cache miss, pipeline idle
        host_queue.push_back({9'h0C3, 8'h20, 3'd0});
        wait_idle(5000);
        latency_set = 8'h21;
        while (line_length({9'h0C3, latency_set}) == 6'd0 || line_class({9'h0C3, latency_set}) != 2'd0)
            latency_set = latency_set + 8'd1;
        host_queue.push_back({9'h0C3, latency_set, 3'd5});
        while (!req_pop)
            @(negedge clock);
        pushed_at = cycle;
        while (!fcmd_push && cycle - pushed_at < 100)
            @(negedge clock);
        latency = cycle - pushed_at + 1;
        $display("miss latency: %0d core cycles from the request at C0 to its flash command", latency);
        if (latency > 6)
            fail("miss latency over 6 cycles");
        wait_idle(5000);

        // three fetches of one missing line: one flash read
        while (line_length({9'h0C4, latency_set}) == 6'd0 || line_class({9'h0C4, latency_set}) != 2'd0)
            latency_set = latency_set + 8'd1;
        host_queue.push_back({9'h0C4, latency_set, 3'd3});
        host_queue.push_back({9'h0C4, latency_set, 3'd6});
        host_queue.push_back({9'h0C4, latency_set, 3'd1});
        wait_idle(5000);
        if (line_reads[line_start({9'h0C4, latency_set}) & ~24'd1] != 1)
            fail($sformatf("one missing line fetched three times read %0d times",
                           line_reads[line_start({9'h0C4, latency_set}) & ~24'd1]));

        // eight resident lines, both ways of four sets, fetched between the misses below and streamed at the end
        latency_set = 8'h80;
        for (int r = 0; r < 8; r = r + 2) begin
            while (line_length({9'h1F0, latency_set}) == 6'd0 || line_class({9'h1F0, latency_set}) != 2'd0 ||
                   line_length({9'h1F1, latency_set}) == 6'd0 || line_class({9'h1F1, latency_set}) != 2'd0)
                latency_set = latency_set + 8'd1;
            resident[r] = {9'h1F0, latency_set};
            resident[r + 1] = {9'h1F1, latency_set};
            host_queue.push_back({resident[r], 3'd0});
            host_queue.push_back({resident[r + 1], 3'd0});
            latency_set = latency_set + 8'd1;
        end
        wait_idle(5000);

        // random traffic with gaps, room stalls and a full command crossing
        for (int r = 0; r < REQUESTS; r = r + 1) begin
            host_queue.push_back(random_address());
            if (($urandom % 3) == 0)
                repeat ($urandom % 12) @(negedge clock);
            if (r == REQUESTS / 2) begin
                // host flush as a fill starts: the fill must finish its banks and tag first
                while (!fill_busy || u_fill.state != 2'd1)
                    @(negedge clock);
                repeat ($urandom % 4) @(negedge clock);
                flush_line = {u_fill.line, 3'd0};
                flush_reads = line_reads[line_start(flush_line[19:3]) & ~24'd1];
                host_flush = 1'b1;
                host_queue.delete();
                repeat (20) @(negedge clock);
                host_flush = 1'b0;
                if (fill_busy)
                    fail("fill still busy after the flush");
                host_queue.push_back(flush_line);
                host_queue.push_back(flush_line | 20'd5);
                wait_idle(5000);
                if (line_reads[line_start(flush_line[19:3]) & ~24'd1] > flush_reads)
                    fail("the line filled during the flush was read again");
            end
            while (host_queue.size() > 6)
                @(negedge clock);
        end
        wait_idle(20000);

        room_random = 1'b0;
        wait_idle(5000);
        for (int r = 0; r < 8; r = r + 1)
            host_queue.push_back({resident[r], 3'd0});
        wait_idle(5000);
        stream_words = words;
        for (int r = 0; r < 200; r = r + 1)
            host_queue.push_back({resident[$urandom % 8], 3'($urandom % 8)});
        while (words == stream_words)
            @(negedge clock);
        first_word = cycle;
        while (words < stream_words + 1600 && cycle - first_word < 5000)
            @(negedge clock);
        last_word = cycle;
        $display("resident stream: %0d words in %0d core cycles", words - stream_words, last_word - first_word);
        if ((words - stream_words) * 100 < (last_word - first_word) * 98)
            fail("resident lines do not stream at one word a cycle");
        wait_idle(5000);

        $display("answered %0d, decoded %0d, corrupt %0d, flash commands %0d, cycles %0d",
                 answered, decoded, corrupt_lines, commands, cycle);
        $display("C2 waits: queue full %0d, line in a slot %0d, hit on a victim %0d, no usable way %0d, no slot %0d",
                 wait_full, wait_line, wait_victim, wait_way, wait_slot);
        $display("record lines into C3 %0d, LRU writes %0d, fill tag writes %0d, LRU writes dropped for a fill %0d, pin hand-overs %0d",
                 injected, lru_writes, fill_tags, lru_dropped, handovers);
        $display("length-0 fetches at C2 with a ticket free %0d, with no free slot or usable way %0d; buffer releases checked %0d",
                 zero_length, zero_length_pressed, releases_checked);
        if (zero_length_pressed == 0)
            fail("no length-0 fetch met C2 without a free slot or usable way");
        if (releases_checked == 0)
            fail("no slot release to check its buffer against");
        if (errors == 0)
            $display("PASS");
        else
            $display("FAIL (%0d errors)", errors);
        $finish;
    end

    initial begin
        #(REQUESTS * 1000 + 1000000);
        $display("FAIL: watchdog");
        $finish;
    end

endmodule
