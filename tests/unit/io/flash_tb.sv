// Flash sequencer and strobe capture against an octal DDR flash model, with aborts by either reset
// +test=skew0: data changes just after each strobe edge; +test=skew45: 4.5 ns after it
// +test=resets: core, host and both resets at random points of reads, each for the minimum length; some
// core resets fall during a read or in the gap before the next, and every read must end or never start
`timescale 1ns/1ps

module flash_tb;

    localparam real CORE_PERIOD = 8.511;
    localparam real HOST_PERIOD = 10.0;
    localparam real DQS_DELAY = 2.7;
    localparam real PIN_SETUP = 4.0;
    localparam real PIN_WINDOW = HOST_PERIOD - PIN_SETUP;
    localparam integer RESET_CYCLES = 32;

    reg         core_clk = 1'b0;
    reg         host_clk = 1'b0;
    reg         core_rst_n = 1'b0;
    reg         host_rst_n = 1'b0;
    reg         flash_dqs = 1'b0;
    reg  [7:0]  flash_dq_in = 8'h00;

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

    reg         fcmd_push = 1'b0;
    reg  [23:0] fcmd_address = 24'd0;
    reg  [12:0] fcmd_count = 13'd0;
    wire        fcmd_full;
    wire        flash_idle;
    wire        flash_sck;
    wire        flash_cs_n;
    wire [7:0]  flash_dq_out;
    wire        flash_dq_oe;
    wire        capture_reset_n;
    wire        capture_clear_n;
    wire        fdata_valid;
    wire [15:0] fdata_pair;

    cld_clk_rst u_clk_rst (
        .core_clk     (core_clk),
        .host_clk     (host_clk),
        .flash_dqs    (flash_dqs),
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

    cld_flash_seq u_flash_seq (
        .host_clock      (host_clock),
        .host_reset_n    (host_reset_n),
        .host_clear      (host_clear),
        .host_run        (host_run),
        .core_clk        (core_clk),
        .core_reset_n    (core_reset_n),
        .core_clear      (core_clear),
        .core_run        (core_run),
        .fcmd_push       (fcmd_push),
        .fcmd_address    (fcmd_address),
        .fcmd_count      (fcmd_count),
        .fcmd_full       (fcmd_full),
        .flash_idle      (flash_idle),
        .flash_sck       (flash_sck),
        .flash_cs_n      (flash_cs_n),
        .flash_dq_out    (flash_dq_out),
        .flash_dq_oe     (flash_dq_oe),
        .capture_reset_n (capture_reset_n),
        .capture_clear_n (capture_clear_n)
    );

    cld_flash_capture u_flash_capture (
        .strobe_clock    (strobe_clock),
        .test_mode       (1'b0),
        .capture_reset_n (capture_reset_n),
        .capture_clear_n (capture_clear_n),
        .flash_dq_in     (flash_dq_in),
        .core_clk        (core_clk),
        .core_reset_n    (core_reset_n),
        .core_run        (core_run),
        .flash_idle      (flash_idle),
        .fdata_valid     (fdata_valid),
        .fdata_pair      (fdata_pair)
    );

    always #(CORE_PERIOD / 2.0) core_clk = ~core_clk;

    initial begin
        #1.3;
        forever #(HOST_PERIOD / 2.0) host_clk = ~host_clk;
    end

    // bookkeeping
    string test_name;
    real data_skew = 0.001;
    integer errors = 0;
    integer reads_done = 0;
    integer pairs_checked = 0;
    integer aborts = 0;
    bit check_pairs = 1'b1;
    bit live = 1'b0;
    bit pushing = 1'b1;

    typedef struct {
        logic [23:0] address;
        integer      count;
    } read_t;

    read_t      flash_queue [$];
    logic [15:0] expected_pairs [$];

    task automatic fail(input string message);
        $display("FAIL: %s at %0t", message, $time);
        errors = errors + 1;
    endtask

    function automatic logic [7:0] flash_byte(input logic [23:0] address);
        logic [31:0] mixed;
        mixed = {8'd0, address} * 32'd2654435761;
        return mixed[23:16] ^ address[7:0];
    endfunction

    // flash model: the flash samples the chip's pins at each flash_sck edge
    wire [7:0] board_dq;
    wire       board_oe;
    assign board_dq = flash_dq_out;
    assign board_oe = flash_dq_oe;

    integer     sck_edges = 0;
    logic [23:0] read_address;
    integer     read_generation = 0;
    bit         read_expected = 1'b0;
    read_t      current_read;
    realtime    cs_rise_time = -1000.0;

    always @(negedge flash_cs_n) if (live) begin
        sck_edges = 0;
        read_address = 24'd0;
        read_generation = read_generation + 1;
        if ($realtime - cs_rise_time < 40.0 - 0.01)
            fail($sformatf("flash_cs_n high for only %0.1f ns between reads", $realtime - cs_rise_time));
        if (flash_sck !== 1'b0)
            fail("flash_sck high when flash_cs_n falls");
        if (!core_rst_n || !host_rst_n)
            fail("read started during a reset");
        if (flash_queue.size() == 0) begin
            fail("read started with no command queued");
            read_expected = 1'b0;
        end else begin
            current_read = flash_queue.pop_front();
            read_expected = 1'b1;
        end
    end

    // An abort may lower flash_sck in the same instant as flash_cs_n rises.
    always @(posedge flash_cs_n) if (live) begin
        cs_rise_time = $realtime;
        read_generation = read_generation + 1;
        #0.001;
        if (flash_sck !== 1'b0)
            fail("flash_sck high after flash_cs_n rises");
        if (read_expected) begin
            if (sck_edges != 24 + current_read.count)
                fail($sformatf("read of %0d bytes took %0d flash_sck edges", current_read.count, sck_edges));
            else
                reads_done = reads_done + 1;
        end
        read_expected = 1'b0;
        if (flash_dqs)
            flash_dqs <= #3 1'b0;
    end

    // Output window at the pins: flash_dq and flash_cs_n change after a flash_sck edge, never with it, and stay
    // stable PIN_SETUP before the next; within a read, flash_dq changes within PIN_WINDOW of its edge. flash_cs_n
    // rises well after the last edge, since no edge follows. A reset changes the pins at once and is exempt.
    wire [7:0]  pin_dq = flash_dq_oe ? flash_dq_out : 8'hzz;
    realtime    sck_time = -1000.0;
    realtime    pin_time = -1000.0;
    realtime    select_time = -1000.0;
    reg         pin_select = 1'b1;
    integer     pin_changes = 0;

    always @(flash_sck) begin
        if (live && host_reset_n && $realtime == pin_time)
            fail("flash_dq or flash_cs_n changed with a flash_sck edge");
        else if (live && host_reset_n && !flash_cs_n && $realtime - pin_time < PIN_SETUP)
            fail($sformatf("flash_dq or flash_cs_n changed %0.2f ns before a flash_sck edge", $realtime - pin_time));
        sck_time = $realtime;
    end

    always @(pin_dq or flash_cs_n) begin
        if (live && host_reset_n) begin
            if ($realtime == sck_time)
                fail("flash_dq or flash_cs_n changed with a flash_sck edge");
            else if (!pin_select && !flash_cs_n && sck_time > select_time && $realtime - sck_time > PIN_WINDOW)
                fail($sformatf("flash_dq or flash_cs_n changed %0.2f ns after a flash_sck edge", $realtime - sck_time));
            pin_changes = pin_changes + 1;
        end
        if (pin_select && !flash_cs_n)
            select_time = $realtime;
        pin_select = flash_cs_n;
        pin_time = $realtime;
    end

    always @(flash_sck) begin
        if (!live) begin
        end else if (flash_cs_n) begin
            if ($realtime != cs_rise_time)
                fail("flash_sck toggles while flash_cs_n is high");
        end else begin
            sck_edges = sck_edges + 1;
            flash_edge(sck_edges);
        end
    end

    task automatic flash_edge(input integer edge_number);
        logic [7:0] expected;
        integer     generation;
        if (edge_number <= 6) begin
            case (edge_number)
                1: expected = 8'hEE;
                2: expected = 8'h11;
                3: expected = 8'h00;
                4: expected = current_read.address[23:16];
                5: expected = current_read.address[15:8];
                default: expected = current_read.address[7:0];
            endcase
            if (board_oe !== 1'b1 || board_dq !== expected)
                fail($sformatf("flash_sck edge %0d: dq %h oe %b, expected %h", edge_number, board_dq, board_oe, expected));
            if (edge_number >= 4)
                read_address = {read_address[15:0], board_dq};
            if (edge_number == 6 && read_address[0])
                fail("odd start address");
        end else begin
            if (edge_number >= 8 && board_oe !== 1'b0)
                fail($sformatf("chip drives flash_dq at flash_sck edge %0d", edge_number));
            if (edge_number >= 23) begin
                generation = read_generation;
                fork
                    launch_byte(read_address + 24'(edge_number - 23), generation);
                join_none
            end
        end
    endtask

    // byte n leaves on strobe edge n, and settles within the data skew
    task automatic launch_byte(input logic [23:0] address, input integer generation);
        #(DQS_DELAY);
        if (generation != read_generation)
            return;
        flash_dqs = ~flash_dqs;
        if (data_skew > 0.01) begin
            #0.001;
            flash_dq_in = 8'($urandom);
            #(data_skew - 0.001);
        end else begin
            #(data_skew);
        end
        if (generation == read_generation)
            flash_dq_in = flash_byte(address);
    endtask

    // core side: push reads, check pairs
    integer read_number = 0;
    logic [23:0] next_address;
    integer next_count;

    task automatic choose_read;
        next_address = 24'($urandom) & 24'hFFFFFE;
        case ($urandom_range(7))
            0: next_count = 2;
            1: next_count = 16;
            2: next_count = 64;
            default: next_count = 2 * $urandom_range(1, 32);
        endcase
        if (read_number == 3)
            next_count = 4096;
    endtask

    initial choose_read();

    always @(negedge core_clk) begin
        fcmd_push <= pushing && !fcmd_full && core_reset_n && !host_flush && ($urandom_range(3) == 0);
        fcmd_address <= next_address | 24'($urandom_range(1));
        fcmd_count <= 13'(next_count);
    end

    always @(posedge core_clk) begin
        if (fcmd_push && !fcmd_full && core_reset_n) begin
            read_t entry;
            entry.address = fcmd_address & 24'hFFFFFE;
            entry.count = fcmd_count;
            flash_queue.push_back(entry);
            for (integer i = 0; i < entry.count; i = i + 2)
                expected_pairs.push_back({flash_byte(entry.address + 24'(i + 1)), flash_byte(entry.address + 24'(i))});
            read_number = read_number + 1;
            choose_read();
        end
        if (fdata_valid && check_pairs && live) begin
            if (expected_pairs.size() == 0) begin
                fail($sformatf("stale pair %h with no read outstanding", fdata_pair));
            end else begin
                if (fdata_pair !== expected_pairs[0])
                    fail($sformatf("pair %h, expected %h", fdata_pair, expected_pairs[0]));
                void'(expected_pairs.pop_front());
                pairs_checked = pairs_checked + 1;
            end
        end
    end

    // a reset drops the reads in flight and queued
    task automatic drop_reads;
        expected_pairs.delete();
        flash_queue.delete();
        read_expected = 1'b0;
    endtask

    always @(posedge host_flush) drop_reads();
    always @(negedge host_rst_n) drop_reads();
    always @(negedge core_reset_n) drop_reads();

    // Either reset ends a read within 50 ps of its pin, before any host_clk edge.
    integer read_cuts = 0;

    always @(negedge core_rst_n) begin
        if (live) begin
            read_cuts = read_cuts + !flash_cs_n;
            #0.05;
            if (flash_cs_n !== 1'b1 || flash_sck !== 1'b0)
                fail($sformatf("flash_cs_n %b flash_sck %b 50 ps after core_rst_n fell", flash_cs_n, flash_sck));
        end
    end

    always @(negedge host_rst_n) begin
        if (live) begin
            #0.05;
            if (flash_cs_n !== 1'b1 || flash_sck !== 1'b0)
                fail($sformatf("flash_cs_n %b flash_sck %b 50 ps after host_rst_n fell", flash_cs_n, flash_sck));
        end
    end

    // Waits for a read under way, or for the end of one, and lets the reset fall at a random point
    // after it: inside the current beat, or in the gap of about four host cycles before the next read.
    task automatic wait_for_read(input bit during);
        fork
            if (during)
                wait (!flash_cs_n);
            else
                @(posedge flash_cs_n);
            #(20000.0);
        join_any
        disable fork;
        #($urandom_range(0, during ? 9900 : 40000) * 0.001);
    endtask

    task automatic wait_idle;
        integer cycles;
        cycles = 0;
        while ((expected_pairs.size() != 0 || flash_queue.size() != 0 || !flash_cs_n) && cycles < 200000) begin
            @(posedge core_clk);
            cycles = cycles + 1;
        end
        if (cycles >= 200000)
            fail("reads did not finish");
    endtask

    task automatic pulse_reset(input bit core, input bit host);
        if (core)
            core_rst_n = 1'b0;
        if (host) begin
            host_rst_n = 1'b0;
            check_pairs = 1'b0;
        end
        repeat (RESET_CYCLES) @(posedge host_clk);
        if (core)
            core_rst_n = 1'b1;
        if (host)
            host_rst_n = 1'b1;
        aborts = aborts + 1;
    endtask

    always @(posedge host_flush) check_pairs = 1'b1;

    initial begin
        if (!$value$plusargs("test=%s", test_name))
            test_name = "skew0";
        if (test_name == "skew45")
            data_skew = 4.5;

        // both resets at power-up, from whatever state the flops hold
        repeat (4) @(posedge host_clk);
        live = 1'b1;
        repeat (RESET_CYCLES - 4) @(posedge host_clk);
        core_rst_n = 1'b1;
        host_rst_n = 1'b1;

        if (test_name == "resets") begin
            for (integer i = 0; i < 30; i = i + 1) begin
                pushing = 1'b1;
                #($urandom_range(50000, 3000000) * 0.001);
                if (i % 3 == 0)
                    wait_for_read(i % 2 == 0);
                case (i % 3)
                    0: pulse_reset(1'b1, 1'b0);
                    1: pulse_reset(1'b0, 1'b1);
                    default: pulse_reset(1'b1, 1'b1);
                endcase
            end
            pushing = 1'b1;
            #4000;
        end else begin
            wait (read_number >= 40);
        end

        pushing = 1'b0;
        wait_idle();
        repeat (20) @(posedge core_clk);
        if (reads_done < 10)
            fail($sformatf("only %0d reads completed", reads_done));
        if (test_name == "resets" && !flash_idle)
            fail("flash_idle low after the last read");
        if (test_name == "resets" && read_cuts == 0)
            fail("no core reset fell during a read");
        if (pin_changes < 5 * reads_done)
            fail($sformatf("only %0d pin changes timed in %0d reads", pin_changes, reads_done));
        if (errors == 0)
            $display("PASS: flash_tb %s, %0d reads, %0d pairs, %0d resets (%0d core resets during a read)",
                     test_name, reads_done, pairs_checked, aborts, read_cuts);
        $finish;
    end

    initial begin
        #3ms;
        $display("FAIL: flash_tb watchdog");
        $finish;
    end

endmodule
