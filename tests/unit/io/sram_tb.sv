// SRAM wrappers on the kit's macro models: read timing, masked writes and the BIST port
`timescale 1ns/1ps

module sram_tb;

    reg         clock = 1'b0;
    reg         enable = 1'b0;
    reg         write = 1'b0;
    reg  [8:0]  address = 9'd0;
    reg  [63:0] write_data = 64'd0;
    reg  [31:0] bit_mask = 32'd0;
    reg         bist_enable = 1'b0;
    reg         bist_write = 1'b0;
    reg         bist_read = 1'b0;
    reg  [8:0]  bist_address = 9'd0;
    reg  [63:0] bist_data = 64'd0;
    wire [63:0] wide_data;
    wire [31:0] tag_data;

    cld_sram_512x64 u_wide (
        .clock        (clock),
        .enable       (enable),
        .write        (write),
        .address      (address),
        .write_data   (write_data),
        .read_data    (wide_data),
        .bist_enable  (bist_enable),
        .bist_write   (bist_write),
        .bist_read    (bist_read),
        .bist_address (bist_address),
        .bist_data    (bist_data)
    );

    cld_sram_256x32 u_tag (
        .clock        (clock),
        .enable       (enable),
        .write        (write),
        .address      (address[7:0]),
        .write_data   (write_data[31:0]),
        .bit_mask     (bit_mask),
        .read_data    (tag_data),
        .bist_enable  (bist_enable),
        .bist_write   (bist_write),
        .bist_read    (bist_read),
        .bist_address (bist_address[7:0]),
        .bist_data    (bist_data[31:0])
    );

    always #4.2555 clock = ~clock;

    integer errors = 0;
    logic [63:0] wide_model [0:511];
    logic [31:0] tag_model [0:255];

    task automatic fail(input string message);
        $display("FAIL: %s at %0t", message, $time);
        errors = errors + 1;
    endtask

    // inputs change just after an edge, as from the core's registers
    task automatic access(input bit is_write, input logic [8:0] where, input logic [63:0] data, input logic [31:0] mask);
        @(posedge clock);
        #0.5;
        enable = 1'b1;
        write = is_write;
        address = where;
        write_data = data;
        bit_mask = mask;
        @(posedge clock);
        #0.5;
        enable = 1'b0;
        write = 1'b0;
        if (is_write) begin
            wide_model[where] = data;
            tag_model[where[7:0]] = (tag_model[where[7:0]] & ~mask) | (data[31:0] & mask);
        end
    endtask

    // a read presented in cycle N is in read_data during cycle N + 2, not earlier
    task automatic check_read(input logic [8:0] where);
        logic [63:0] old_wide;
        @(posedge clock);
        #0.5;
        old_wide = wide_data;
        enable = 1'b1;
        write = 1'b0;
        address = where;
        @(posedge clock);
        #0.5;
        enable = 1'b0;
        if (wide_data !== old_wide)
            fail("read data arrived a cycle early");
        @(posedge clock);
        #0.5;
        if (wide_data !== wide_model[where])
            fail($sformatf("512x64 word %0d is %h, expected %h", where, wide_data, wide_model[where]));
        if (tag_data !== tag_model[where[7:0]])
            fail($sformatf("256x32 word %0d is %h, expected %h", where[7:0], tag_data, tag_model[where[7:0]]));
        repeat (3) @(posedge clock);
        #0.5;
        if (wide_data !== wide_model[where])
            fail("read data did not hold");
    endtask

    task automatic bist_access(input bit is_write, input logic [8:0] where, input logic [63:0] data);
        @(posedge clock);
        #0.5;
        bist_enable = 1'b1;
        bist_write = is_write;
        bist_read = !is_write;
        bist_address = where;
        bist_data = data;
        @(posedge clock);
        #0.5;
        bist_write = 1'b0;
        bist_read = 1'b0;
        if (is_write) begin
            wide_model[where] = data;
            tag_model[where[7:0]] = data[31:0];
        end
    endtask

    initial begin
        logic [63:0] value;
        for (integer i = 0; i < 512; i = i + 1)
            wide_model[i] = 'x;
        for (integer i = 0; i < 256; i = i + 1)
            tag_model[i] = 32'd0;

        // full-width writes, then reads in another order
        for (integer i = 0; i < 256; i = i + 1)
            access(1'b1, 9'(i), {$urandom, $urandom}, 32'hFFFF_FFFF);
        for (integer i = 255; i >= 0; i = i - 7)
            check_read(9'(i));

        // masked tag writes leave the other bits alone
        for (integer i = 0; i < 40; i = i + 1) begin
            value = {$urandom, $urandom};
            access(1'b1, 9'($urandom_range(255)), value, $urandom);
        end
        for (integer i = 0; i < 256; i = i + 1)
            check_read(9'(i));

        // a write between a read and its data leaves read_data alone
        value = wide_model[5];
        @(posedge clock);
        #0.5;
        enable = 1'b1;
        address = 9'd5;
        @(posedge clock);
        #0.5;
        write = 1'b1;
        address = 9'd6;
        write_data = 64'h0123_4567_89AB_CDEF;
        bit_mask = 32'hFFFF_FFFF;
        @(posedge clock);
        #0.5;
        enable = 1'b0;
        write = 1'b0;
        wide_model[6] = 64'h0123_4567_89AB_CDEF;
        tag_model[6] = 32'h89AB_CDEF;
        repeat (2) @(posedge clock);
        #0.5;
        if (wide_data !== value)
            fail("a write changed read_data");

        // BIST port: writes and reads through the A_BIST pins, read data in the same register
        for (integer i = 0; i < 16; i = i + 1)
            bist_access(1'b1, 9'(300 + i), {$urandom, $urandom});
        for (integer i = 0; i < 16; i = i + 1) begin
            bist_access(1'b0, 9'(300 + i), 64'd0);
            @(posedge clock);
            #0.5;
            if (wide_data !== wide_model[300 + i])
                fail($sformatf("BIST read of %0d is %h, expected %h", 300 + i, wide_data, wide_model[300 + i]));
        end
        bist_enable = 1'b0;
        check_read(9'd301);

        if (errors == 0)
            $display("PASS: sram_tb");
        $finish;
    end

    initial begin
        #1ms;
        $display("FAIL: sram_tb watchdog");
        $finish;
    end

endmodule
