// Unit bench of the decode path (cld_token_align, cld_copy_engine and cld_line_buf)
`timescale 1ns/1ps

module cld_decode_tb;

    localparam int RECORD = 128;
    localparam int CASE_LIMIT = 1024;
    localparam int LINE_LIMIT = 2048;
    localparam int SLOTS = 6;
    localparam int LATENCY_LIMIT = 6;
    localparam int READY_LATENCY = 4;
    localparam int LINE_GAP = 2;
    localparam int FREE_LATENCY = 2;
    localparam int WATCHDOG = 3000;

    logic clock = 1'b0;
    logic reset_n = 1'b0;

    always #4.25 clock = ~clock;

    // decode path boundary
    logic         flush = 1'b0;
    logic         slot_valid = 1'b0;
    logic [2:0]   slot_index = 3'd0;
    logic [511:0] slot_bytes = '0;
    logic [6:0]   slot_count = 7'd0;
    logic [5:0]   slot_length = 6'd0;
    logic [2:0]   slot_critical = 3'd0;
    logic         slot_finished;
    logic         critical_grant = 1'b0;
    logic         dict_read;
    logic [7:0]   dict_even_address;
    logic [7:0]   dict_odd_address;
    logic [63:0]  dict_even_data;
    logic [63:0]  dict_odd_data;
    logic [1:0]   line_release = 2'b00;
    logic         critical_valid;
    logic [31:0]  critical_word;
    logic [2:0]   critical_slot;
    logic [1:0]   line_ready;
    logic [1:0]   line_corrupt;
    logic [2:0]   line_slot0;
    logic [2:0]   line_slot1;
    logic [255:0] line_data0;
    logic [255:0] line_data1;
    logic [1:0]   line_critical_sent;

    // nets between the three modules
    logic [1:0]   buffer_busy;
    logic         token_valid;
    logic         token_write;
    logic [1:0]   token_kind;
    logic [4:0]   token_position;
    logic [3:0]   token_count;
    logic [4:0]   token_distance;
    logic [3:0]   token_offset;
    logic [63:0]  token_literal;
    logic         token_buffer;
    logic         token_last;
    logic         token_corrupt;
    logic         token_critical;
    logic         line_start;
    logic [2:0]   line_start_slot;
    logic [2:0]   line_start_word;
    logic         write_valid;
    logic         write_buffer;
    logic [31:0]  write_mask;
    logic [63:0]  write_lanes;
    logic         write_last;
    logic         write_corrupt;
    logic         write_critical;

    cld_token_align u_token_align (.*);
    cld_copy_engine u_copy_engine (.*);
    cld_line_buf u_line_buf (.*);

    // dictionary banks with the wrapper's registered read: address at T0, data at T2
    logic [63:0] dictionary_even [0:255];
    logic [63:0] dictionary_odd [0:255];
    logic [63:0] macro_even;
    logic [63:0] macro_odd;

    always @(posedge clock) begin
        if (dict_read) begin
            macro_even <= dictionary_even[dict_even_address];
            macro_odd <= dictionary_odd[dict_odd_address];
        end
        dict_even_data <= macro_even;
        dict_odd_data <= macro_odd;
    end

    // cases: 128-byte records (see tests/cases/decode_hand.hex)
    logic [7:0] cases [0:CASE_LIMIT*RECORD-1];
    logic [7:0] dictionary_bytes [0:4095];
    int case_count;

    function automatic int case_length(int number);
        return int'(cases[number*RECORD]);
    endfunction

    function automatic int case_critical(int number);
        return int'(cases[number*RECORD + 1]);
    endfunction

    function automatic bit case_corrupt(int number);
        return cases[number*RECORD + 2] == 8'd1;
    endfunction

    function automatic int case_made(int number);
        return int'(cases[number*RECORD + 3]);
    endfunction

    function automatic logic [7:0] case_byte(int number, int index);
        return cases[number*RECORD + 16 + index];
    endfunction

    function automatic logic [7:0] case_expected(int number, int index);
        return cases[number*RECORD + 80 + index];
    endfunction

    task automatic check_file(string file);
        int handle = $fopen(file, "r");
        if (handle == 0) begin
            $display("ERROR cannot read %s", file);
            errors++;
        end else begin
            $fclose(handle);
        end
    endtask

    task automatic load_cases(string file);
        check_file(file);
        foreach (cases[i])
            cases[i] = 8'hEE;
        $readmemh(file, cases);
        case_count = 0;
        while (case_count < CASE_LIMIT && cases[case_count*RECORD + 2] != 8'hEE)
            case_count++;
        if (case_count == 0) begin
            $display("ERROR no cases in %s", file);
            errors++;
        end
    endtask

    task automatic load_dictionary(string file);
        if (file == "") begin
            foreach (dictionary_bytes[d])
                dictionary_bytes[d] = 8'(d + (d >> 8));
        end else begin
            check_file(file);
            foreach (dictionary_bytes[d])
                dictionary_bytes[d] = 8'hEE;
            $readmemh(file, dictionary_bytes);
        end
        for (int row = 0; row < 256; row++) begin
            for (int b = 0; b < 8; b++) begin
                dictionary_even[row][8*b +: 8] = dictionary_bytes[16*row + b];
                dictionary_odd[row][8*b +: 8] = dictionary_bytes[16*row + 8 + b];
            end
        end
    endtask

    // pass settings
    int    pass_lines;
    int    line_case [0:LINE_LIMIT-1];
    bit    ordered;
    bit    trickle;
    int    room_percent;
    int    gap_percent;
    int    response_words;
    int    fill_cycles;
    int    flush_period;
    bit    overlap;
    bit    running = 1'b0;

    // bench state
    int    errors = 0;
    int    cycle = 0;
    int    view_line;
    int    view_line_before;
    int    view_arrived;
    int    head_line;
    int    head_words;
    int    parity;
    int    line_buffer [0:LINE_LIMIT-1];
    int    critical_t0 [0:LINE_LIMIT-1];
    int    last_t0 [0:LINE_LIMIT-1];
    int    first_t0 [0:LINE_LIMIT-1];
    int    release_cycle [0:LINE_LIMIT-1];
    bit    critical_seen [0:LINE_LIMIT-1];
    bit    ready_seen [0:LINE_LIMIT-1];
    int    ready_cycle [0:LINE_LIMIT-1];
    int    ready_state [0:1];
    int    lines_done;
    int    lines_dropped;
    int    corrupt_done;
    int    tokens;
    int    max_latency;
    int    overlap_starts;
    int    progress_cycle;
    int    next_flush;
    bit    critical_grant_before;

    function automatic int slot_of(int line);
        return line % SLOTS;
    endfunction

    function automatic bit expect_critical(int line);
        return case_made(line_case[line]) >= 4*case_critical(line_case[line]) + 4;
    endfunction

    function automatic logic [31:0] expected_word(int line, int word);
        int number = line_case[line];
        return {case_expected(number, 4*word + 3), case_expected(number, 4*word + 2),
                case_expected(number, 4*word + 1), case_expected(number, 4*word)};
    endfunction

    function automatic int slot_cap(int line);
        int length = case_length(line_case[line]);
        int cap = length + (length & 1);
        return cap > 64 ? 64 : cap;
    endfunction

    task automatic fail(string message);
        $display("ERROR cycle %0d: %s", cycle, message);
        errors++;
    endtask

    task automatic start_view();
        if (view_line < pass_lines) begin
            line_buffer[view_line] = parity;
            parity ^= 1;
            view_arrived = trickle ? 0 : slot_cap(view_line);
        end
    endtask

    task automatic drive_view();
        int number;
        int length;
        slot_valid <= view_line < pass_lines;
        if (view_line < pass_lines) begin
            number = line_case[view_line];
            length = case_length(number);
            slot_index <= 3'(slot_of(view_line));
            slot_length <= 6'(length);
            slot_critical <= 3'(case_critical(number));
            slot_count <= 7'(view_arrived);
            for (int i = 0; i < 64; i++) begin
                if (i < view_arrived && i < length)
                    slot_bytes[8*i +: 8] <= case_byte(number, i);
                else
                    slot_bytes[8*i +: 8] <= 8'($urandom);
            end
        end
    endtask

    // one line found in line_ready: slot, corrupt flag, every byte made
    task automatic check_ready(int line, int buffer);
        int number = line_case[line];
        logic [255:0] data = buffer ? line_data1 : line_data0;
        logic [2:0] slot = buffer ? line_slot1 : line_slot0;
        int made = case_made(number);
        if (slot != 3'(slot_of(line)))
            fail($sformatf("line %0d: buffer %0d names slot %0d, expected %0d", line, buffer, slot, slot_of(line)));
        if (line_corrupt[buffer] != case_corrupt(number))
            fail($sformatf("line %0d (case %0d): corrupt flag %0b, expected %0b", line, number, line_corrupt[buffer], case_corrupt(number)));
        for (int i = 0; i < made; i++) begin
            if (data[8*i +: 8] !== case_expected(number, i))
                fail($sformatf("line %0d (case %0d): byte %0d is %02x, expected %02x", line, number, i, data[8*i +: 8], case_expected(number, i)));
        end
        if (case_corrupt(number) && line_critical_sent[buffer] != expect_critical(line))
            fail($sformatf("line %0d (case %0d): critical word sent %0b at line_ready, expected %0b", line, number, line_critical_sent[buffer], expect_critical(line)));
    endtask

    task automatic drop_all();
        lines_dropped += view_line - head_line + (view_line < pass_lines ? 1 : 0);
        view_line = view_line < pass_lines ? view_line + 1 : view_line;
        head_line = view_line;
        head_words = -1;
        parity = 0;
        ready_state[0] = 0;
        ready_state[1] = 0;
        start_view();
    endtask

    task automatic step();
        int line;
        int word;
        int number;
        int start_bound;
        bit found;
        logic [1:0] release_now = 2'b00;

        cycle++;

        if (flush) begin
            drop_all();
            progress_cycle = cycle;
            view_line_before = view_line;
            line_release <= 2'b00;
            flush <= 1'b0;
            critical_grant <= 1'b0;
            drive_view();
            return;
        end

        // last entry of a line, seen at T1
        if (token_valid && token_last && view_line_before < pass_lines)
            last_t0[view_line_before] = cycle - 1;

        // first entry of a line, seen at T1
        if (line_start && view_line_before < pass_lines) begin
            first_t0[view_line_before] = cycle - 1;
            if (view_line_before >= 1 && release_cycle[view_line_before - 1] < 0)
                overlap_starts++;
        end

        // token completing the critical word, seen at T1
        if (token_valid && token_write) begin
            tokens++;
            line = view_line_before;
            if (line >= pass_lines || line < head_line) begin
                fail($sformatf("token at position %0d with no line in view", token_position));
            end else begin
                word = case_critical(line_case[line]);
                if (int'(token_position) <= 4*word + 3 && int'(token_position) + int'(token_count) > 4*word + 3) begin
                    if (critical_t0[line] >= 0)
                        fail($sformatf("line %0d: two tokens complete the critical word", line));
                    critical_t0[line] = cycle - 1;
                    if (!critical_grant_before)
                        fail($sformatf("line %0d: critical token issued without critical_grant", line));
                end
            end
        end
        view_line_before = view_line;

        // critical word
        if (critical_valid) begin
            found = 1'b0;
            for (line = head_line; line <= view_line && line < pass_lines; line++) begin
                if (!found && !critical_seen[line] && slot_of(line) == int'(critical_slot)) begin
                    found = 1'b1;
                    break;
                end
            end
            if (!found) begin
                fail($sformatf("critical_valid for slot %0d with no line waiting", critical_slot));
            end else begin
                number = line_case[line];
                if (ordered && line != head_line)
                    fail($sformatf("line %0d: critical word sent while line %0d is at the head", line, head_line));
                if (!expect_critical(line))
                    fail($sformatf("line %0d (case %0d): critical word sent, but the line fails before it", line, number));
                else if (critical_word !== expected_word(line, case_critical(number)))
                    fail($sformatf("line %0d (case %0d): critical word %08x, expected %08x", line, number, critical_word, expected_word(line, case_critical(number))));
                if (critical_t0[line] < 0) begin
                    fail($sformatf("line %0d: critical word before its token", line));
                end else begin
                    assert (cycle - critical_t0[line] <= LATENCY_LIMIT)
                    else
                        fail($sformatf("line %0d: critical word %0d cycles after its token", line, cycle - critical_t0[line]));
                    if (cycle - critical_t0[line] > max_latency)
                        max_latency = cycle - critical_t0[line];
                end
                critical_seen[line] = 1'b1;
            end
        end

        // critical word at most LATENCY_LIMIT cycles after its token
        for (line = head_line; line <= view_line && line < pass_lines; line++) begin
            if (critical_t0[line] >= 0 && !critical_seen[line] && cycle - critical_t0[line] == LATENCY_LIMIT + 1)
                fail($sformatf("line %0d: no critical word %0d cycles after its token", line, LATENCY_LIMIT));
        end

        // lines ready
        for (int buffer = 0; buffer < 2; buffer++) begin
            if (ready_state[buffer] == 2) begin
                ready_state[buffer] = 0;
            end else if (line_ready[buffer] && ready_state[buffer] == 0) begin
                found = 1'b0;
                for (line = head_line; line <= view_line && line < pass_lines; line++) begin
                    if (line_buffer[line] == buffer && !ready_seen[line]) begin
                        found = 1'b1;
                        break;
                    end
                end
                if (!found) begin
                    fail($sformatf("line_ready in buffer %0d with no line", buffer));
                end else begin
                    check_ready(line, buffer);
                    assert (last_t0[line] >= 0 && cycle - last_t0[line] <= READY_LATENCY)
                    else
                        fail($sformatf("line %0d: line_ready %0d cycles after its last token", line, cycle - last_t0[line]));
                    ready_seen[line] = 1'b1;
                    ready_cycle[line] = cycle;
                end
                ready_state[buffer] = 1;
            end else if (!line_ready[buffer] && ready_state[buffer] == 1) begin
                fail($sformatf("line_ready fell in buffer %0d before line_release", buffer));
                ready_state[buffer] = 0;
            end
        end

        // head response: critical word, the rest after line_ready, release after the fill
        if (head_line < pass_lines && head_line <= view_line) begin
            line = head_line;
            number = line_case[line];
            if (head_words < 0 && ready_seen[line] && (critical_seen[line] || !expect_critical(line)))
                head_words = critical_seen[line] && response_words > 0 ? response_words - 1 : response_words;
            if (head_words > 0 && ($urandom % 100) >= gap_percent)
                head_words--;
            if (head_words == 0 && cycle >= ready_cycle[line] + fill_cycles) begin
                release_now[line_buffer[line]] = 1'b1;
                release_cycle[line] = cycle;
                ready_state[line_buffer[line]] = 2;
                lines_done++;
                if (case_corrupt(number))
                    corrupt_done++;
                head_line++;
                head_words = -1;
                progress_cycle = cycle;
            end
        end
        line_release <= release_now;

        // view of the oldest slot
        if (slot_finished) begin
            if (!slot_valid)
                fail("slot_finished without a slot");
            if (view_line < pass_lines)
                view_line++;
            start_view();
        end else if (trickle && view_line < pass_lines && view_arrived < slot_cap(view_line) && ($urandom % 2) == 0) begin
            view_arrived += 2;
            if (view_arrived > slot_cap(view_line))
                view_arrived = slot_cap(view_line);
        end
        drive_view();

        // first token of the next line
        // With two buffers it starts once the line two before it is released, while the line before may still be held.
        if (overlap && view_line >= 1 && view_line < pass_lines && first_t0[view_line] < 0 &&
            last_t0[view_line - 1] >= 0 && (view_line < 2 || release_cycle[view_line - 2] >= 0)) begin
            start_bound = last_t0[view_line - 1] + LINE_GAP;
            if (view_line >= 2 && release_cycle[view_line - 2] + FREE_LATENCY > start_bound)
                start_bound = release_cycle[view_line - 2] + FREE_LATENCY;
            if (cycle - 1 == start_bound)
                fail($sformatf("line %0d: no first token by cycle %0d (line %0d ended at %0d and is %s%s)",
                               view_line, start_bound, view_line - 1, last_t0[view_line - 1],
                               release_cycle[view_line - 1] < 0 ? "still held" : "released",
                               view_line < 2 ? "" : $sformatf(", line %0d released at %0d", view_line - 2,
                                                              release_cycle[view_line - 2])));
        end

        critical_grant_before = critical_grant;
        if (ordered)
            critical_grant <= head_line == view_line && ($urandom % 100) < room_percent;
        else
            critical_grant <= 1'b1;

        if (flush_period > 0 && cycle >= next_flush) begin
            flush <= 1'b1;
            next_flush = cycle + flush_period / 4 + int'($urandom % flush_period);
        end

        if (cycle - progress_cycle > WATCHDOG) begin
            fail($sformatf("no line finished in %0d cycles (head %0d, view %0d)", WATCHDOG, head_line, view_line));
            head_line = pass_lines;
        end
    endtask

    always @(posedge clock) begin
        if (running)
            step();
    end

    // a pass: the lines of line_case[0 .. lines-1], from a flush
    task automatic run_pass(string name);
        int start_cycle;
        for (int line = 0; line < LINE_LIMIT; line++) begin
            critical_t0[line] = -1;
            last_t0[line] = -1;
            first_t0[line] = -1;
            release_cycle[line] = -1;
            critical_seen[line] = 1'b0;
            ready_seen[line] = 1'b0;
            ready_cycle[line] = 0;
        end
        @(posedge clock);
        flush <= 1'b1;
        @(posedge clock);
        flush <= 1'b0;
        view_line = 0;
        view_line_before = 0;
        head_line = 0;
        head_words = -1;
        parity = 0;
        ready_state[0] = 0;
        ready_state[1] = 0;
        lines_done = 0;
        lines_dropped = 0;
        corrupt_done = 0;
        tokens = 0;
        max_latency = 0;
        overlap_starts = 0;
        critical_grant_before = 1'b0;
        next_flush = cycle + flush_period;
        start_view();
        drive_view();
        start_cycle = cycle;
        progress_cycle = cycle;
        running = 1'b1;
        while (head_line < pass_lines)
            @(posedge clock);
        @(posedge clock);
        running = 1'b0;
        line_release <= 2'b00;
        slot_valid <= 1'b0;
        critical_grant <= 1'b0;
        repeat (8) @(posedge clock);
        if (line_ready !== 2'b00 || critical_valid !== 1'b0)
            fail($sformatf("%s: line_ready %b or critical_valid %b left after the pass", name, line_ready, critical_valid));
        if (overlap && pass_lines > 2 && overlap_starts == 0)
            fail($sformatf("%s: no line started while the line before was held", name));
        $display("pass %-18s lines %4d (corrupt %3d, dropped %3d)  tokens %5d  cycles %6d  tokens/cycle %.3f  critical latency max %0d  overlapped starts %0d",
                 name, lines_done, corrupt_done, lines_dropped, tokens, cycle - start_cycle,
                 real'(tokens) / real'(cycle - start_cycle), max_latency, overlap_starts);
    endtask

    task automatic set_lines(int copies);
        pass_lines = copies * case_count;
        if (pass_lines > LINE_LIMIT)
            pass_lines = LINE_LIMIT;
        for (int line = 0; line < pass_lines; line++)
            line_case[line] = line % case_count;
    endtask

    task automatic settings(bit in_order, bit slow_bytes, int room, int gaps, int words, int fill, int flushes);
        ordered = in_order;
        trickle = slow_bytes;
        room_percent = room;
        gap_percent = gaps;
        response_words = words;
        fill_cycles = fill;
        flush_period = flushes;
        overlap = !in_order && !slow_bytes && flushes == 0;
    endtask

    initial begin
        int seed;
        string cases_dir;
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        if (!$value$plusargs("cases=%s", cases_dir))
            cases_dir = "tests/cases";
        void'($urandom(seed));

        repeat (4) @(posedge clock);
        reset_n = 1'b1;
        repeat (2) @(posedge clock);

        load_cases({cases_dir, "/decode_hand.hex"});
        load_dictionary("");
        set_lines(2);
        settings(1, 0, 100, 0, 8, 4, 0);
        run_pass("hand");
        settings(1, 1, 50, 30, 8, 4, 0);
        run_pass("hand_slow");
        settings(0, 0, 100, 0, 8, 6, 0);
        run_pass("hand_overlap");

        load_cases({cases_dir, "/decode_model.hex"});
        load_dictionary({cases_dir, "/decode_dictionary.hex"});
        set_lines(1);
        settings(0, 0, 100, 0, 0, 0, 0);
        run_pass("model_raw");
        settings(0, 0, 100, 0, 8, 6, 0);
        run_pass("model_overlap");
        settings(1, 0, 100, 0, 8, 4, 0);
        run_pass("model_ordered");
        settings(1, 1, 60, 20, 8, 4, 0);
        run_pass("model_slow");
        settings(1, 0, 80, 10, 8, 4, 150);
        run_pass("model_flush");

        if (errors == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL (%0d errors)", errors);
        $finish;
    end

    initial begin
        #5ms;
        $display("ERROR bench time limit");
        $display("BENCH FAIL");
        $finish;
    end

endmodule
