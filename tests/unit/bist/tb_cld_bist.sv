// Unit bench of the memory BIST on the nine SRAM wrappers with the kit SRAM models
module tb_cld_bist;

    reg clock = 1'b0;
    reg reset_n = 1'b0;
    reg start = 1'b0;

    always #4.2555 clock = ~clock;

    // functional side, shared by all nine wrappers
    reg        enable = 1'b0;
    reg        write = 1'b0;
    reg [8:0]  address = 9'd0;
    reg [63:0] write_data = 64'd0;

    wire        busy;
    wire        done;
    wire [31:0] status_word;
    wire        march_enable;
    wire        march_read;
    wire        march_write;
    wire [8:0]  march_address;
    wire        march_value;
    wire        march_clear;
    wire [8:0]  collar_fail;

    cld_bist dut (
        .clock         (clock),
        .reset_n       (reset_n),
        .start         (start),
        .busy          (busy),
        .done          (done),
        .status_word   (status_word),
        .march_enable  (march_enable),
        .march_read    (march_read),
        .march_write   (march_write),
        .march_address (march_address),
        .march_value   (march_value),
        .march_clear   (march_clear),
        .collar_fail   (collar_fail)
    );

    // per memory nets: 0-3 data banks, 4 tag, 5 index0, 6 index1, 7 dict_even, 8 dict_odd
    wire [63:0] read_data [0:8];
    wire [63:0] collar_data [0:8];
    wire [63:0] bist_data [0:8];
    wire [8:0]  bist_address [0:8];
    wire [8:0]  sram_address [0:8];
    wire [8:0]  bist_enable;
    wire [8:0]  bist_write;
    wire [8:0]  bist_read;

    // Faults sit between the wrappers and their collars: a stuck read data bit,
    // or a stuck BIST address bit. Stuck cells are written into the kit model below.
    reg [63:0] data_low [0:8];
    reg [63:0] data_high [0:8];
    reg [8:0]  address_low [0:8];
    reg [8:0]  address_high [0:8];

    genvar n;
    generate
        for (n = 0; n < 9; n = n + 1) begin : fault
            assign collar_data[n] = (read_data[n] & ~data_low[n]) | data_high[n];
            assign sram_address[n] = (bist_address[n] & ~address_low[n]) | address_high[n];
        end

        for (n = 0; n < 4; n = n + 1) begin : bank
            cld_bist_collar #(.ADDRESS_WIDTH(9), .DATA_WIDTH(64)) u_collar (
                .clock (clock), .reset_n (reset_n),
                .march_enable (march_enable), .march_read (march_read), .march_write (march_write),
                .march_address (march_address), .march_value (march_value), .march_clear (march_clear),
                .read_data (collar_data[n]),
                .bist_enable (bist_enable[n]), .bist_write (bist_write[n]), .bist_read (bist_read[n]),
                .bist_address (bist_address[n]), .bist_data (bist_data[n]),
                .fail (collar_fail[n])
            );

            cld_sram_512x64 u_sram (
                .clock (clock), .enable (enable), .write (write), .address (address),
                .write_data (write_data), .read_data (read_data[n]),
                .bist_enable (bist_enable[n]), .bist_write (bist_write[n]), .bist_read (bist_read[n]),
                .bist_address (sram_address[n]), .bist_data (bist_data[n])
            );
        end

        for (n = 5; n < 9; n = n + 1) begin : array
            cld_bist_collar #(.ADDRESS_WIDTH(8), .DATA_WIDTH(64)) u_collar (
                .clock (clock), .reset_n (reset_n),
                .march_enable (march_enable), .march_read (march_read), .march_write (march_write),
                .march_address (march_address), .march_value (march_value), .march_clear (march_clear),
                .read_data (collar_data[n]),
                .bist_enable (bist_enable[n]), .bist_write (bist_write[n]), .bist_read (bist_read[n]),
                .bist_address (bist_address[n][7:0]), .bist_data (bist_data[n]),
                .fail (collar_fail[n])
            );

            cld_sram_256x64 u_sram (
                .clock (clock), .enable (enable), .write (write), .address (address[7:0]),
                .write_data (write_data), .read_data (read_data[n]),
                .bist_enable (bist_enable[n]), .bist_write (bist_write[n]), .bist_read (bist_read[n]),
                .bist_address (sram_address[n][7:0]), .bist_data (bist_data[n])
            );

            assign bist_address[n][8] = 1'b0;
        end
    endgenerate

    cld_bist_collar #(.ADDRESS_WIDTH(8), .DATA_WIDTH(32)) u_tag_collar (
        .clock (clock), .reset_n (reset_n),
        .march_enable (march_enable), .march_read (march_read), .march_write (march_write),
        .march_address (march_address), .march_value (march_value), .march_clear (march_clear),
        .read_data (collar_data[4][31:0]),
        .bist_enable (bist_enable[4]), .bist_write (bist_write[4]), .bist_read (bist_read[4]),
        .bist_address (bist_address[4][7:0]), .bist_data (bist_data[4][31:0]),
        .fail (collar_fail[4])
    );

    cld_sram_256x32 u_tag (
        .clock (clock), .enable (enable), .write (write), .address (address[7:0]),
        .write_data (write_data[31:0]), .bit_mask ({32{1'b1}}), .read_data (read_data[4][31:0]),
        .bist_enable (bist_enable[4]), .bist_write (bist_write[4]), .bist_read (bist_read[4]),
        .bist_address (sram_address[4][7:0]), .bist_data (bist_data[4][31:0])
    );

    assign bist_address[4][8] = 1'b0;
    assign read_data[4][63:32] = 32'd0;
    assign bist_data[4][63:32] = 32'd0;

    // faults, chosen by plusargs: +fault=none|data|cell|address|late +memory=N +bit=B +value=V +cell=A
    integer fault_memory = 0;
    integer fault_bit = 0;
    integer fault_value = 0;
    integer fault_cell = 0;
    reg [8*8-1:0] fault_kind = "none";
    reg cell_fault = 1'b0;

    // A stuck cell is rewritten after every clock edge, so the next read sees the stuck value.
    always @(negedge clock) begin
        if (cell_fault) begin
            case (fault_memory)
                0: bank[0].u_sram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[fault_cell][fault_bit] = fault_value[0];
                1: bank[1].u_sram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[fault_cell][fault_bit] = fault_value[0];
                2: bank[2].u_sram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[fault_cell][fault_bit] = fault_value[0];
                3: bank[3].u_sram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[fault_cell][fault_bit] = fault_value[0];
                4: u_tag.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[fault_cell][fault_bit] = fault_value[0];
                5: array[5].u_sram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[fault_cell][fault_bit] = fault_value[0];
                6: array[6].u_sram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[fault_cell][fault_bit] = fault_value[0];
                7: array[7].u_sram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[fault_cell][fault_bit] = fault_value[0];
                default: array[8].u_sram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[fault_cell][fault_bit] = fault_value[0];
            endcase
        end
    end

    integer m;

    initial begin
        for (m = 0; m < 9; m = m + 1) begin
            data_low[m] = 64'd0;
            data_high[m] = 64'd0;
            address_low[m] = 9'd0;
            address_high[m] = 9'd0;
        end
    end

    // A late fault corrupts only the data of the last read, one cycle long.
    reg late_fault = 1'b0;
    reg late_now = 1'b0;

    task automatic apply_fault;
        begin
            if (fault_kind == "late") begin
                late_fault = 1'b1;
            end else if (fault_kind == "cell") begin
                cell_fault = 1'b1;
            end else if (fault_kind == "data") begin
                if (fault_value[0])
                    data_high[fault_memory] = 64'd1 << fault_bit;
                else
                    data_low[fault_memory] = 64'd1 << fault_bit;
            end else if (fault_kind == "address") begin
                if (fault_value[0])
                    address_high[fault_memory] = 9'd1 << fault_bit;
                else
                    address_low[fault_memory] = 9'd1 << fault_bit;
            end
        end
    endtask

    // checks
    integer errors = 0;
    integer cycles;

    task automatic report_error(input [8*80-1:0] message);
        begin
            errors = errors + 1;
            $display("ERROR at %0t ns: %0s", $time, message);
        end
    endtask

    // Runs one March C- pass and returns the cycles from start to done.
    task automatic run_test(output integer taken);
        begin
            @(negedge clock);
            start = 1'b1;
            taken = 0;
            while (!done && taken < 6000) begin
                @(negedge clock);
                taken = taken + 1;
                if (enable)
                    report_error("functional access during BIST");
            end
        end
    endtask

    task automatic stop_test;
        integer wait_cycles;
        begin
            start = 1'b0;
            wait_cycles = 0;
            while (busy && wait_cycles < 20) begin
                @(negedge clock);
                wait_cycles = wait_cycles + 1;
            end
            if (busy || wait_cycles > 10)
                report_error("busy did not fall within 10 cycles of start falling");
            @(negedge clock);
            if (done)
                report_error("done stayed high after start fell");
        end
    endtask

    // After BIST every memory must work through its functional port again.
    task automatic check_functional;
        integer k;
        reg [63:0] pattern;
        begin
            for (k = 0; k < 4; k = k + 1) begin
                pattern = {16{4'hA ^ k[3:0]}} ^ {k[31:0], 32'h5A5A_C3C3};
                @(negedge clock);
                enable = 1'b1;
                write = 1'b1;
                address = 9'd17 + k[8:0] * 9'd100;
                write_data = pattern;
                @(negedge clock);
                write = 1'b0;
                @(negedge clock);
                enable = 1'b0;
                @(negedge clock);
                if (read_data[0] !== pattern || read_data[1] !== pattern || read_data[2] !== pattern || read_data[3] !== pattern)
                    report_error("data bank functional read after BIST");
                if (read_data[4][31:0] !== pattern[31:0])
                    report_error("tag functional read after BIST");
                if (read_data[5] !== pattern || read_data[6] !== pattern || read_data[7] !== pattern || read_data[8] !== pattern)
                    report_error("index or dictionary functional read after BIST");
            end
        end
    endtask

    // March C- operation stream at the controller's outputs
    integer operation = 0;
    integer element_index;
    integer step;
    reg     expect_write;
    reg     expect_value;
    integer expect_address;

    always @(posedge clock) begin
        if (march_clear)
            operation = 0;
        if (march_read | march_write) begin
            element_index = 0;
            step = operation;
            if (step >= 512) begin
                step = step - 512;
                element_index = 1;
                while (step >= 1024 && element_index < 5) begin
                    step = step - 1024;
                    element_index = element_index + 1;
                end
            end
            if (element_index == 0 || element_index == 5) begin
                expect_write = (element_index == 0);
                expect_value = 1'b0;
                expect_address = step;
            end else begin
                expect_write = step % 2 == 1;
                expect_value = ((element_index == 2 || element_index == 4) ? 1'b1 : 1'b0) ^ expect_write;
                expect_address = (element_index >= 3) ? 511 - step / 2 : step / 2;
            end
            if (operation >= 5120 || march_write !== expect_write || march_read === expect_write || march_value !== expect_value || march_address !== expect_address[8:0] || !march_enable) begin
                report_error("March operation out of order");
                $display("operation %0d: read %b write %b value %b address %0d", operation, march_read, march_write, march_value, march_address);
            end
            operation = operation + 1;
            if (late_fault && operation == 5120)
                late_now = 1'b1;
        end
        if (done && operation != 5120 && errors == 0)
            report_error("done before all 5120 operations");
    end

    // the last read's data sits in the read register from the third falling edge on
    integer late_edges = 0;

    always @(negedge clock) begin
        if (late_now) begin
            late_edges = late_edges + 1;
            if (late_edges == 3) begin
                if (fault_value[0])
                    data_high[fault_memory] = 64'd1 << fault_bit;
                else
                    data_low[fault_memory] = 64'd1 << fault_bit;
            end
            if (late_edges == 4) begin
                data_high[fault_memory] = 64'd0;
                data_low[fault_memory] = 64'd0;
            end
        end
    end

    reg [31:0] expected_status;

    initial begin
        if ($value$plusargs("fault=%s", fault_kind)) begin end
        if ($value$plusargs("memory=%d", fault_memory)) begin end
        if ($value$plusargs("bit=%d", fault_bit)) begin end
        if ($value$plusargs("value=%d", fault_value)) begin end
        if ($value$plusargs("cell=%d", fault_cell)) begin end
        $display("fault %0s memory %0d bit %0d value %0d cell %0d", fault_kind, fault_memory, fault_bit, fault_value, fault_cell);

        repeat (3) @(negedge clock);
        reset_n = 1'b1;
        repeat (2) @(negedge clock);
        if (busy || done || status_word[31])
            report_error("controller not idle after reset");

        // an aborted pass leaves no result
        start = 1'b1;
        repeat (1000) @(negedge clock);
        if (!busy)
            report_error("busy low while the test runs");
        stop_test();

        // full pass
        run_test(cycles);
        $display("status word %08h after %0d cycles", status_word, cycles);
        if (!done)
            report_error("BIST did not finish");
        if (cycles < 5120 || cycles > 5140)
            report_error("BIST length outside 5120 to 5140 cycles");
        stop_test();
        if (fault_kind == "none")
            check_functional();

        // second pass with the fault in place
        apply_fault();
        run_test(cycles);
        $display("status word %08h after %0d cycles", status_word, cycles);
        expected_status = 32'hC000_0000;
        if (fault_kind != "none")
            expected_status = 32'h8000_0000 | (32'd1 << fault_memory);
        if (status_word !== expected_status) begin
            report_error("status word differs from the expected one");
            $display("expected %08h", expected_status);
        end
        stop_test();

        if (errors == 0)
            $display("PASS");
        else
            $display("FAIL: %0d errors", errors);
        $finish;
    end

    // watchdog
    initial begin
        #200000;
        $display("FAIL: watchdog");
        $finish;
    end

endmodule
