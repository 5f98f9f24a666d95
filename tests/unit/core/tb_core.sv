// Core integration bench on the generated test image: an octal DDR flash model and a host that keeps the credit rule.
// Every good line of the image is fetched at a random critical word and checked, corrupt lines must end in host_rerr,
// then resident lines are streamed and counted, a host reset is taken in mid-traffic and the BIST status is read.
`timescale 1ns/1ps

module tb_core;

    localparam real CORE_PERIOD = 8.511;
    localparam real HOST_PERIOD = 10.0;
    localparam real DQS_DELAY = 2.7;
    localparam real BOARD_DELAY = 2.0;

    reg         core_clk = 1'b0;
    reg         host_clk = 1'b0;
    reg         core_rst_n = 1'b0;
    reg         host_rst_n = 1'b0;
    reg         bist_en = 1'b0;
    reg         host_req = 1'b0;
    reg  [19:0] host_addr = 20'd0;
    reg         flash_dqs = 1'b0;
    reg  [7:0]  flash_dq_in = 8'h00;

    wire        host_ready;
    wire        host_rclk;
    wire        host_rvalid;
    wire        host_rerr;
    wire [31:0] host_rdata;
    wire        flash_sck;
    wire        flash_cs_n;
    wire [7:0]  flash_dq_out;
    wire        flash_dq_oe;
    wire [7:0]  scan_out;

    cld_core dut (
        .host_clk     (host_clk),
        .host_rst_n   (host_rst_n),
        .host_req     (host_req),
        .host_addr    (host_addr),
        .host_ready   (host_ready),
        .host_rclk    (host_rclk),
        .host_rvalid  (host_rvalid),
        .host_rerr    (host_rerr),
        .host_rdata   (host_rdata),
        .core_clk     (core_clk),
        .core_rst_n   (core_rst_n),
        .test_mode    (1'b0),
        .scan_en      (1'b0),
        .bist_en      (bist_en),
        .flash_sck    (flash_sck),
        .flash_cs_n   (flash_cs_n),
        .flash_dqs    (flash_dqs),
        .flash_dq_in  (flash_dq_in),
        .flash_dq_out (flash_dq_out),
        .flash_dq_oe  (flash_dq_oe),
        .scan_out     (scan_out)
    );

    always #(CORE_PERIOD / 2.0) core_clk = ~core_clk;

    initial begin
        #2.1;
        forever #(HOST_PERIOD / 2.0) host_clk = ~host_clk;
    end

    integer errors = 0;
    integer host_cycle = 0;

    always @(posedge host_clk)
        host_cycle = host_cycle + 1;

    task automatic fail(input string what);
        begin
            if (errors < 30)
                $display("FAIL at %0t: %s", $time, what);
            errors = errors + 1;
        end
    endtask

    // test image: flash bytes, expected host bytes and the corrupt lines
    reg [7:0] flash_image [int];
    reg [7:0] host_image [int];
    bit       corrupt_line [int];
    int       good_lines[$];
    int       bad_lines[$];

    task automatic read_hex(input string path, inout reg [7:0] image [int]);
        int    file;
        int    address;
        int    value;
        int    position;
        string text;
        string token;
        begin
            file = $fopen(path, "r");
            if (file == 0) begin
                fail($sformatf("cannot read %s", path));
            end else begin
                address = 0;
                while ($fgets(text, file) != 0) begin
                    position = 0;
                    while (position < text.len()) begin
                        while (position < text.len() && (text.getc(position) == " " || text.getc(position) == "\n"))
                            position = position + 1;
                        token = "";
                        while (position < text.len() && text.getc(position) != " " && text.getc(position) != "\n") begin
                            token = {token, text.substr(position, position)};
                            position = position + 1;
                        end
                        if (token.len() == 0 || token.substr(0, 0) == "/")
                            break;
                        if (token.substr(0, 0) == "@") begin
                            address = token.substr(1, token.len() - 1).atohex();
                        end else begin
                            value = token.atohex();
                            image[address] = value[7:0];
                            address = address + 1;
                        end
                    end
                end
                $fclose(file);
            end
        end
    endtask

    task automatic read_manifest(input string path);
        int    file;
        int    word;
        int    line;
        int    group;
        int    start;
        int    length;
        string kind;
        string status;
        string text;
        begin
            file = $fopen(path, "r");
            if (file == 0) begin
                fail($sformatf("cannot read %s", path));
            end else begin
                while ($fgets(text, file) != 0) begin
                    if ($sscanf(text, "0x%h 0x%h 0x%h %s 0x%h %d %s", word, line, group, kind, start, length, status) == 7
                        && status == "corrupt")
                        corrupt_line[line] = 1'b1;
                end
                $fclose(file);
            end
        end
    endtask

    function automatic [31:0] host_word(input int word);
        host_word = {host_image[4 * word + 3], host_image[4 * word + 2], host_image[4 * word + 1], host_image[4 * word]};
    endfunction

    // flash model: samples the chip's bytes on flash_sck edges, then drives one byte per strobe edge
    wire [7:0] board_dq;
    wire       board_oe;
    assign #(BOARD_DELAY) board_dq = flash_dq_out;
    assign #(BOARD_DELAY) board_oe = flash_dq_oe;

    integer      sck_edges = 0;
    integer      generation = 0;
    reg  [31:0]  read_address;
    integer      flash_reads = 0;
    integer      flash_bytes = 0;

    always @(negedge flash_cs_n) begin
        sck_edges = 0;
        read_address = 32'd0;
        generation = generation + 1;
        flash_reads = flash_reads + 1;
    end

    always @(posedge flash_cs_n) begin
        generation = generation + 1;
        flash_dqs <= #3 1'b0;
    end

    always @(flash_sck) begin
        if (!flash_cs_n) begin
            sck_edges = sck_edges + 1;
            if (sck_edges == 1 && board_dq !== 8'hEE)
                fail("read command");
            if (sck_edges >= 3 && sck_edges <= 6)
                read_address = {read_address[23:0], board_dq};
            if (sck_edges == 6 && read_address[0])
                fail("odd flash read address");
            if (sck_edges >= 23)
                fork
                    launch_byte(read_address[23:0] + 24'(sck_edges - 23), generation);
                join_none
        end
    end

    task automatic launch_byte(input [23:0] address, input integer read);
        #(DQS_DELAY);
        if (read == generation) begin
            flash_dqs = ~flash_dqs;
            #1.0;
            flash_dq_in = flash_image.exists(address) ? flash_image[address] : 8'hFF;
            flash_bytes = flash_bytes + 1;
        end
    endtask

    // a good line's assembly buffer is released only after the response took its copy
    bit copied [0:1] = '{1'b0, 1'b0};

    always @(posedge core_clk) begin
        if (dut.u_resp.take_buffer0)
            copied[0] = 1'b1;
        if (dut.u_resp.take_buffer1)
            copied[1] = 1'b1;
        for (int b = 0; b < 2; b = b + 1) begin
            if (dut.line_release[b] && !dut.line_corrupt[b] && !copied[b])
                fail("good line's buffer released before the response took it");
            if (dut.line_release[b] || dut.flush)
                copied[b] = 1'b0;
        end
    end

    // host model: one request per cycle after host_ready was seen high, and a response checker
    int   requests[$];
    int   expected[$];
    int   word_count = 0;
    bit   error_seen = 0;
    int   answered = 0;
    int   words = 0;
    int   error_lines = 0;
    bit   ready_seen = 0;
    bit   status_check = 0;
    bit   host_live = 1;

    always @(posedge host_clk) begin
        ready_seen = host_ready;

        // response word
        if (host_rvalid) begin
            words = words + 1;
            if (expected.size() == 0) begin
                fail("word with no request");
            end else begin
                check_word(expected[0], word_count, host_rdata, host_rerr);
                word_count = word_count + 1;
                if (word_count == 8) begin
                    void'(expected.pop_front());
                    word_count = 0;
                    error_seen = 0;
                    answered = answered + 1;
                end
            end
        end

        // next request
        #1;
        host_req = 1'b0;
        if (host_live && ready_seen && requests.size() > 0) begin
            host_req = 1'b1;
            host_addr = requests.pop_front();
            expected.push_back(host_addr);
        end
    end

    task automatic check_word(input int address, input int index, input [31:0] data, input error);
        int line;
        int word;
        begin
            line = address >> 3;
            word = (line << 3) | ((address + index) & 7);
            if (status_check) begin
                if (data !== 32'hC0000000 || error)
                    fail($sformatf("status word %08x error %0b", data, error));
            end else if (corrupt_line.exists(line)) begin
                if (error)
                    error_seen = 1;
                else if (error_seen)
                    fail($sformatf("line %05x: word without host_rerr after one with it", line));
                if (index == 7 && !error)
                    fail($sformatf("corrupt line %05x: eighth word without host_rerr", line));
                if (index == 7)
                    error_lines = error_lines + 1;
            end else begin
                if (error)
                    fail($sformatf("good line %05x word %0d with host_rerr", line, word & 7));
                else if (data !== host_word(word))
                    fail($sformatf("line %05x word %0d: %08x, expected %08x", line, word & 7, data, host_word(word)));
            end
        end
    endtask

    task automatic wait_answers(input int limit_us);
        realtime start;
        begin
            start = $realtime;
            while ((requests.size() > 0 || expected.size() > 0) && $realtime - start < limit_us * 1000.0)
                @(posedge host_clk);
            if (requests.size() > 0 || expected.size() > 0)
                fail($sformatf("%0d requests and %0d answers still owed", requests.size(), expected.size()));
        end
    endtask

    task automatic wait_ready(input int limit_us);
        realtime start;
        begin
            start = $realtime;
            while (!host_ready && $realtime - start < limit_us * 1000.0)
                @(posedge host_clk);
            if (!host_ready)
                fail("host_ready stays low");
        end
    endtask

    task automatic shuffle(inout int list[$]);
        int j;
        int t;
        begin
            for (int i = list.size() - 1; i > 0; i = i - 1) begin
                j = $urandom % (i + 1);
                t = list[i];
                list[i] = list[j];
                list[j] = t;
            end
        end
    endtask

    int resident[$];
    int stream_start;
    int stream_words;
    int stream_cycles;
    int figure;

    initial begin
        read_hex("tests/cases/flash.hex", flash_image);
        read_hex("tests/cases/host.hex", host_image);
        read_manifest("tests/cases/manifest.txt");
        foreach (host_image[b]) begin
            if ((b & 31) == 0 && host_image.exists(b + 31))
                good_lines.push_back(b >> 5);
        end
        foreach (corrupt_line[l])
            bad_lines.push_back(l);
        $display("image: %0d flash bytes, %0d good lines, %0d corrupt lines",
                 flash_image.num(), good_lines.size(), bad_lines.size());
        if (good_lines.size() == 0 || bad_lines.size() == 0)
            fail("test image not read");

        // both resets, then the dictionary load
        repeat (40) @(posedge core_clk);
        core_rst_n = 1'b1;
        host_rst_n = 1'b1;
        wait_ready(100);
        $display("ready after %0d host cycles, %0d flash reads", host_cycle, flash_reads);

        // every line once, good and corrupt, in random order, at random critical words
        foreach (good_lines[i])
            requests.push_back((good_lines[i] << 3) | ($urandom % 8));
        foreach (bad_lines[i])
            requests.push_back((bad_lines[i] << 3) | ($urandom % 8));
        shuffle(requests);
        wait_answers(5000);
        $display("all lines: %0d answered, %0d corrupt lines marked, %0d flash reads", answered, error_lines, flash_reads);

        // resident stream: the 4 KB loop, then 1000 fetches back to back
        for (int l = 0; l < 128; l = l + 1)
            resident.push_back(l);
        foreach (resident[i])
            requests.push_back(resident[i] << 3);
        wait_answers(500);
        for (int r = 0; r < 1000; r = r + 1)
            requests.push_back((resident[$urandom % 128] << 3) | ($urandom % 8));
        stream_words = words;
        while (words == stream_words)
            @(posedge host_clk);
        stream_start = host_cycle;
        stream_words = words;
        while (words < stream_words + 7000)
            @(posedge host_clk);
        stream_cycles = host_cycle - stream_start;
        figure = ((words - stream_words) * 1000) / stream_cycles;
        $display("FIGURE hit_words_per_kcycle %0d", figure);
        if (figure < 950)
            fail("resident lines stream below 950 words per 1000 host cycles");
        wait_answers(500);

        // host reset in mid-traffic: owed answers are dropped, the cache is kept
        foreach (good_lines[i])
            requests.push_back((good_lines[i] << 3) | ($urandom % 8));
        shuffle(requests);
        repeat (300 + $urandom % 300) @(posedge host_clk);
        host_live = 0;
        host_rst_n = 1'b0;
        requests.delete();
        repeat (32) @(posedge host_clk);
        host_rst_n = 1'b1;
        expected.delete();
        word_count = 0;
        error_seen = 0;
        host_live = 1;
        wait_ready(100);
        foreach (good_lines[i])
            requests.push_back((good_lines[i] << 3) | ($urandom % 8));
        shuffle(requests);
        wait_answers(5000);
        $display("after a host reset: %0d answered", answered);

        // BIST: status line, then the arrays are invalidated and the dictionary reloads
        bist_en = 1'b1;
        repeat (20) @(posedge host_clk);
        wait_ready(200);
        status_check = 1;
        requests.push_back(20'h00012);
        requests.push_back(20'h12345);
        wait_answers(10);
        status_check = 0;
        bist_en = 1'b0;
        repeat (20) @(posedge host_clk);
        wait_ready(200);
        for (int r = 0; r < 64; r = r + 1)
            requests.push_back((good_lines[$urandom % good_lines.size()] << 3) | ($urandom % 8));
        wait_answers(500);
        $display("after BIST: %0d answered, %0d flash reads, %0d flash bytes", answered, flash_reads, flash_bytes);

        if (errors == 0)
            $display("PASS");
        else
            $display("FAIL (%0d errors)", errors);
        $finish;
    end

    initial begin
        #20ms;
        $display("FAIL: watchdog");
        $finish;
    end

endmodule
