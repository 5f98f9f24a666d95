// Asynchronous FIFO under unrelated clocks: order, no loss, no overflow, one-bit pointer steps
`timescale 1ns/1ps

module fifo_tb;

    localparam WIDTH = 20;
    localparam ADDRESS_BITS = 3;
    localparam DEPTH = 1 << ADDRESS_BITS;
    localparam WORDS = 3000;

    real write_period = 10.0;
    real read_period = 8.511;

    reg                     write_clock = 1'b0;
    reg                     read_clock = 1'b0;
    reg                     write_clear = 1'b1;
    reg                     read_clear = 1'b1;
    reg                     write_push = 1'b0;
    reg  [WIDTH-1:0]        write_data = '0;
    wire [ADDRESS_BITS:0]   write_used;
    reg                     read_pop = 1'b0;
    wire                    read_valid;
    wire [WIDTH-1:0]        read_data;

    cld_async_fifo #(
        .WIDTH        (WIDTH),
        .ADDRESS_BITS (ADDRESS_BITS)
    ) dut (
        .write_clock (write_clock),
        .write_clear (write_clear),
        .write_push  (write_push),
        .write_data  (write_data),
        .write_used  (write_used),
        .read_clock  (read_clock),
        .read_clear  (read_clear),
        .read_pop    (read_pop),
        .read_valid  (read_valid),
        .read_data   (read_data)
    );

    // clocks with a slow drift between them
    always #(write_period / 2.0) write_clock = ~write_clock;

    initial begin
        #3.7;
        forever #(read_period / 2.0) read_clock = ~read_clock;
    end

    logic [WIDTH-1:0] expected [$];
    integer errors = 0;
    integer written = 0;
    integer received = 0;
    integer push_chance = 60;
    integer pop_chance = 60;
    integer full_seen = 0;
    logic [ADDRESS_BITS:0] last_write_gray;
    logic [ADDRESS_BITS:0] last_read_gray;

    task automatic fail(input string message);
        $display("FAIL: %s at %0t", message, $time);
        errors = errors + 1;
    endtask

    // write side
    always @(posedge write_clock) begin
        if (!write_clear && write_push) begin
            if (write_used < DEPTH) begin
                expected.push_back(write_data);
                written = written + 1;
            end else begin
                full_seen = full_seen + 1;
            end
        end
        if (write_used > DEPTH)
            fail("write_used above the depth");
    end

    always @(negedge write_clock) begin
        write_push <= !write_clear && written < WORDS && ($urandom_range(99) < push_chance);
        write_data <= $urandom;
    end

    // read side
    always @(posedge read_clock) begin
        if (!read_clear && read_pop && read_valid) begin
            if (expected.size() == 0) begin
                fail("word read from an empty FIFO");
            end else begin
                if (read_data !== expected[0])
                    fail($sformatf("word %0d is %h, expected %h", received, read_data, expected[0]));
                void'(expected.pop_front());
                received = received + 1;
            end
        end
    end

    always @(negedge read_clock) begin
        read_pop <= ($urandom_range(99) < pop_chance);
    end

    // Gray pointers move one bit per step
    always @(posedge write_clock) begin
        if (!write_clear && $countones(dut.write_gray ^ last_write_gray) > 1)
            fail("write pointer moved more than one bit");
        last_write_gray <= dut.write_gray;
    end

    always @(posedge read_clock) begin
        if (!read_clear && $countones(dut.read_gray ^ last_read_gray) > 1)
            fail("read pointer moved more than one bit");
        last_read_gray <= dut.read_gray;
    end

    // phases: reader faster, reader slower, both bursty
    initial begin
        repeat (5) @(posedge write_clock);
        write_clear = 1'b0;
        read_clear = 1'b0;

        wait (written >= WORDS / 3);
        read_period = 23.3;
        pop_chance = 40;
        push_chance = 90;

        wait (written >= 2 * WORDS / 3);
        write_period = 6.7;
        read_period = 9.1;
        pop_chance = 50;
        push_chance = 50;

        wait (written >= WORDS);
        pop_chance = 100;
        repeat (40) @(posedge read_clock);

        if (received != WORDS)
            fail($sformatf("%0d of %0d words received", received, WORDS));
        if (full_seen == 0)
            fail("the FIFO never filled");
        if (read_valid)
            fail("read_valid high after the last word");
        if (errors == 0)
            $display("PASS: fifo_tb %0d words, full %0d times", received, full_seen);
        $finish;
    end

    initial begin
        #2ms;
        $display("FAIL: fifo_tb watchdog");
        $finish;
    end

endmodule
