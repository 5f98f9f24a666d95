// Host port and its crossings: credit rule, request and response order, one-sided and joint resets
// +test=traffic: host loops of 1 and 4 cycles against a core that pops and answers at random rates
// +test=resets: core, host and both resets at random points of the traffic, each for the minimum length;
// some core resets fall while host_ready or host_rvalid is high, which must fall before the next host_clk edge
// +test=races: one-sided resets timed against the other clock's edges (run with +metastable)
`timescale 1ns/1ps

module host_tb;

    localparam real CORE_PERIOD = 8.511;
    localparam real HOST_PERIOD = 10.0;
    localparam integer RESET_CYCLES = 32;

    reg         core_clk = 1'b0;
    reg         host_clk = 1'b0;
    reg         core_rst_n = 1'b0;
    reg         host_rst_n = 1'b0;

    wire        host_clock;
    wire        strobe_clock;
    wire        core_reset_n;
    wire        host_reset_n;
    wire        core_clear;
    wire        core_run;
    wire        host_clear;
    wire        host_run;
    wire        host_flush;
    wire        bist_mode;

    reg         host_req = 1'b0;
    reg  [19:0] host_addr = 20'd0;
    wire        host_ready;
    wire        host_rclk;
    wire        host_rvalid;
    wire        host_rerr;
    wire [31:0] host_rdata;
    reg         core_ready = 1'b0;
    wire        req_valid;
    wire [19:0] req_address;
    reg         req_pop = 1'b0;
    reg         resp_push = 1'b0;
    reg  [31:0] resp_word = 32'd0;
    reg         resp_error = 1'b0;
    wire        resp_room;

    cld_clk_rst u_clk_rst (
        .core_clk     (core_clk),
        .host_clk     (host_clk),
        .flash_dqs    (1'b0),
        .core_rst_n   (core_rst_n),
        .host_rst_n   (host_rst_n),
        .test_mode    (1'b0),
        .bist_en      (1'b0),
        .host_clock   (host_clock),
        .strobe_clock (strobe_clock),
        .core_reset_n (core_reset_n),
        .host_reset_n (host_reset_n),
        .core_clear   (core_clear),
        .core_run     (core_run),
        .host_clear   (host_clear),
        .host_run     (host_run),
        .host_flush   (host_flush),
        .bist_mode    (bist_mode)
    );

    cld_host_if u_host_if (
        .host_clock   (host_clock),
        .host_reset_n (host_reset_n),
        .host_clear   (host_clear),
        .host_run     (host_run),
        .core_clk     (core_clk),
        .core_reset_n (core_reset_n),
        .core_clear   (core_clear),
        .core_run     (core_run),
        .host_req     (host_req),
        .host_addr    (host_addr),
        .host_ready   (host_ready),
        .host_rclk    (host_rclk),
        .host_rvalid  (host_rvalid),
        .host_rerr    (host_rerr),
        .host_rdata   (host_rdata),
        .core_ready   (core_ready),
        .req_valid    (req_valid),
        .req_address  (req_address),
        .req_pop      (req_pop),
        .resp_push    (resp_push),
        .resp_word    (resp_word),
        .resp_error   (resp_error),
        .resp_room    (resp_room)
    );

    always #(CORE_PERIOD / 2.0) core_clk = ~core_clk;

    initial begin
        #2.1;
        forever #(HOST_PERIOD / 2.0) host_clk = ~host_clk;
    end

    string test_name;
    integer errors = 0;
    integer loop_delay = 4;
    integer send_chance = 80;
    integer pop_chance = 60;
    integer push_chance = 70;
    integer busy_chance = 0;
    bit traffic = 1'b1;
    bit live = 1'b0;
    integer requests_sent = 0;
    integer requests_popped = 0;
    integer words_checked = 0;
    integer resets = 0;
    integer ready_cycles = 0;

    // request outcomes as the host expects them, in order
    logic [19:0] sent [$];
    logic [19:0] owed [$];
    logic [32:0] words [$];
    integer      answer_word = 0;
    bit          words_closing = 1'b0;

    task automatic fail(input string message);
        $display("FAIL: %s at %0t", message, $time);
        errors = errors + 1;
    endtask

    function automatic logic [32:0] answer(input logic [19:0] address, input integer word);
        logic [31:0] data;
        data = {address[11:0], 20'd0} ^ (32'(address) * 32'd2246822519) ^ 32'(word);
        return {address[4:0] == 5'd7 && word >= 5, data};
    endfunction

    // Host: chip outputs are read half a cycle after host_rclk rises, which is what the host's next
    // rising edge sees, and inputs change 1 ns after host_clk rises, so the simulator's order of
    // events inside one instant decides nothing. A request captured at edge k may rest on
    // host_ready as the host saw it at edge k - loop_delay, which is bit loop_delay - 1 here.
    logic [7:0] ready_history = 8'd0;

    always @(negedge host_rclk) begin
        ready_history <= {ready_history[6:0], host_ready};
    end

    always @(posedge host_clk) begin
        bit send;
        send = live && traffic && host_rst_n && ready_history[loop_delay - 1] && ($urandom_range(99) < send_chance);
        host_req <= #1 send;
        host_addr <= #1 20'($urandom);
    end

    // The chip captures at the next edge and pushes one edge later. Around a reset it may drop a
    // request that the host sent on an old host_ready; at any other time a drop is an error.
    logic [19:0] captured_address;
    bit          captured = 1'b0;
    realtime     last_reset_time = -1000.0;

    always @(posedge host_clk) begin
        if (captured && live) begin
            if (host_run)
                sent.push_back(captured_address);
            else if ($realtime - last_reset_time > 12 * HOST_PERIOD)
                fail($sformatf("request %h dropped", captured_address));
        end
        captured <= host_req && host_rst_n && live;
        captured_address <= host_addr;
        if (host_req && host_rst_n && live)
            requests_sent = requests_sent + 1;
    end

    always @(negedge core_rst_n) last_reset_time = $realtime;
    always @(negedge host_rst_n) last_reset_time = $realtime;

    // host: response words in order
    always @(negedge host_rclk) begin
        if (live && host_rvalid && host_rst_n) begin
            if (words.size() == 0) begin
                fail($sformatf("stale response word %h", host_rdata));
            end else begin
                if ({host_rerr, host_rdata} !== words[0])
                    fail($sformatf("response word %b %h, expected %h", host_rerr, host_rdata, words[0]));
                void'(words.pop_front());
                words_checked = words_checked + 1;
            end
        end
        if (host_ready)
            ready_cycles = ready_cycles + 1;
        if (words_closing) begin
            words.delete();
            words_closing = 1'b0;
        end
    end

    // Either reset stops the host port at once: host_ready and host_rvalid fall within 50 ps of the
    // reset pin, before any host_clk edge, and stay low while it is asserted.
    integer ready_cuts = 0;
    integer word_cuts = 0;

    always @(posedge host_clk) begin
        if (live && (host_ready !== 1'b0 || host_rvalid !== 1'b0) && (!host_rst_n || !core_rst_n))
            fail($sformatf("host_ready %b host_rvalid %b during a reset", host_ready, host_rvalid));
    end

    always @(negedge core_rst_n) begin
        if (live) begin
            ready_cuts = ready_cuts + host_ready;
            word_cuts = word_cuts + host_rvalid;
            #0.05;
            if (host_ready !== 1'b0 || host_rvalid !== 1'b0)
                fail($sformatf("host_ready %b host_rvalid %b 50 ps after core_rst_n fell", host_ready, host_rvalid));
        end
    end

    // core: pop requests, answer with eight words each
    always @(negedge core_clk) begin
        req_pop <= req_valid && owed.size() < 4 && ($urandom_range(99) < pop_chance);
        resp_push <= resp_room && owed.size() != 0 && ($urandom_range(99) < push_chance);
        if (owed.size() != 0)
            {resp_error, resp_word} <= answer(owed[0], answer_word);
    end

    // Requests already in the crossing still reach the core until it sees a host reset, and words
    // already in it still leave until the host side sees a core reset. Both must be the right ones.
    bit host_resetting = 1'b0;

    always @(posedge core_clk) begin
        if (req_pop && req_valid && core_reset_n && !host_flush) begin
            if (sent.size() == 0) begin
                fail($sformatf("stale request %h reached the core", req_address));
            end else begin
                if (req_address !== sent[0])
                    fail($sformatf("request %h reached the core, expected %h", req_address, sent[0]));
                void'(sent.pop_front());
            end
            if (!host_resetting)
                owed.push_back(req_address);
            requests_popped = requests_popped + 1;
        end
        if (resp_push && resp_room && core_reset_n && !host_flush && !host_resetting) begin
            words.push_back({resp_error, resp_word});
            answer_word = answer_word + 1;
            if (answer_word == 8) begin
                answer_word = 0;
                void'(owed.pop_front());
            end
        end
        core_ready <= core_reset_n && !host_flush && ($urandom_range(99) >= busy_chance);
    end

    // a reset of either domain drops every request and response under way
    always @(negedge host_reset_n) begin
        if (live) begin
            host_resetting = 1'b1;
            words.delete();
        end
    end

    always @(posedge host_flush) begin
        host_resetting = 1'b0;
        sent.delete();
        owed.delete();
        words.delete();
        answer_word = 0;
    end

    always @(negedge core_reset_n) begin
        if (live) begin
            sent.delete();
            owed.delete();
            answer_word = 0;
        end
    end

    // requests pushed before the host side saw a core reset are cleared with the crossing
    always @(negedge host_run) begin
        if (live && host_rst_n) begin
            sent.delete();
            words_closing = 1'b1;
        end
    end

    task automatic pulse_reset(input bit core, input bit host);
        if (core)
            core_rst_n = 1'b0;
        if (host)
            host_rst_n = 1'b0;
        repeat (RESET_CYCLES) @(posedge host_clk);
        #($urandom_range(0, 9000) * 0.001);
        if (core)
            core_rst_n = 1'b1;
        if (host)
            host_rst_n = 1'b1;
        resets = resets + 1;
    endtask

    // Waits for host_rvalid (or host_ready) high at the pins, then lets the reset fall at a random
    // point before the next host_clk edge.
    task automatic wait_for_output(input bit ready);
        for (integer cycles = 0; cycles < 400; cycles = cycles + 1) begin
            @(negedge host_rclk);
            if (ready ? host_ready : host_rvalid)
                break;
        end
        #($urandom_range(0, 4800) * 0.001);
    endtask

    // Resets that meet the other clock: the reset falls 0.3 ns before an edge of its own domain's
    // clock that the other clock follows within 1.5 ns, so that a synchronizer may see the reset one
    // cycle later than a pointer that changed at that edge.
    localparam real CORE_FIRST_EDGE = CORE_PERIOD / 2.0;
    localparam real HOST_FIRST_EDGE = 2.1 + HOST_PERIOD / 2.0;

    function automatic realtime next_edge(input realtime first, input realtime period, input realtime after);
        integer count;
        count = int'($ceil((after - first) / period));
        if (count < 0)
            count = 0;
        return first + count * period;
    endfunction

    task automatic wait_for_race(input bit host_side);
        realtime own;
        realtime other;
        own = next_edge(host_side ? HOST_FIRST_EDGE : CORE_FIRST_EDGE, host_side ? HOST_PERIOD : CORE_PERIOD, $realtime + 1.0);
        forever begin
            other = next_edge(host_side ? CORE_FIRST_EDGE : HOST_FIRST_EDGE, host_side ? CORE_PERIOD : HOST_PERIOD, own + 0.001);
            if (other - own < 1.5)
                break;
            own = own + (host_side ? HOST_PERIOD : CORE_PERIOD);
        end
        #(own - 0.3 - $realtime);
    endtask

    initial begin
        if (!$value$plusargs("test=%s", test_name))
            test_name = "traffic";

        repeat (4) @(posedge host_clk);
        live = 1'b1;
        repeat (RESET_CYCLES - 4) @(posedge host_clk);
        core_rst_n = 1'b1;
        host_rst_n = 1'b1;

        if (test_name == "resets") begin
            for (integer i = 0; i < 30; i = i + 1) begin
                #($urandom_range(20000, 2000000) * 0.001);
                if (i % 3 != 1 && i % 2 == 0)
                    wait_for_output(i % 4 == 0);
                case (i % 3)
                    0: pulse_reset(1'b1, 1'b0);
                    1: pulse_reset(1'b0, 1'b1);
                    default: pulse_reset(1'b1, 1'b1);
                endcase
                loop_delay = $urandom_range(1, 4);
                pop_chance = $urandom_range(10, 100);
            end
        end else if (test_name == "races") begin
            // Light traffic, and words pushed slower than they leave, keep both crossings mostly
            // empty between moving pointers, where a stale pointer shows.
            send_chance = 20;
            pop_chance = 100;
            push_chance = 40;
            for (integer i = 0; i < 200; i = i + 1) begin
                #($urandom_range(300000, 1500000) * 0.001);
                wait_for_race(i % 2);
                pulse_reset(i % 2 == 0, i % 2 == 1);
            end
        end else begin
            // host loop of 4, a slow core that fills the crossing, then a busy core and a fast one
            pop_chance = 15;
            #20000;
            loop_delay = 1;
            pop_chance = 30;
            push_chance = 30;
            #20000;
            loop_delay = 4;
            busy_chance = 20;
            pop_chance = 100;
            push_chance = 100;
            #20000;
        end

        traffic = 1'b0;
        pop_chance = 100;
        push_chance = 100;
        busy_chance = 0;
        for (integer cycles = 0; cycles < 5000 && (sent.size() != 0 || owed.size() != 0 || words.size() != 0); cycles = cycles + 1)
            @(posedge host_clk);
        if (sent.size() != 0 || owed.size() != 0 || words.size() != 0)
            fail($sformatf("%0d requests not popped, %0d not answered, %0d words not delivered", sent.size(), owed.size(), words.size()));
        if (requests_sent < (test_name == "races" ? 50 : 200))
            fail($sformatf("only %0d requests sent", requests_sent));
        if (test_name == "resets" && (ready_cuts == 0 || word_cuts == 0))
            fail($sformatf("core resets met host_ready high %0d times and host_rvalid high %0d times", ready_cuts, word_cuts));
        if (errors == 0)
            $display("PASS: host_tb %s, %0d requests, %0d words, %0d resets (core resets on host_ready %0d, on host_rvalid %0d), host_ready high %0d cycles",
                     test_name, requests_sent, words_checked, resets, ready_cuts, word_cuts, ready_cycles);
        $finish;
    end

    initial begin
        #2ms;
        $display("FAIL: host_tb watchdog");
        $finish;
    end

endmodule
