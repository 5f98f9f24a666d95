// Chafer-CLD core: crossings, lookup, miss slots, decoder, fill, responses, the nine SRAMs and their BIST.
// Requests cross from the host domain, are looked up in the tag and index arrays, and either hit in the data banks or
// take a miss slot whose compressed line is read from flash, decoded and written into the banks. Responses leave in
// request order through the response crossing. The core also sequences the dictionary load, the invalidation of the
// arrays and the memory BIST.
module cld_core #(
    parameter MISS_SLOTS = 3
) (
    input  wire        host_clk,
    input  wire        host_rst_n,
    input  wire        host_req,
    input  wire [19:0] host_addr,
    output wire        host_ready,
    output wire        host_rclk,
    output wire        host_rvalid,
    output wire        host_rerr,
    output wire [31:0] host_rdata,
    input  wire        core_clk,
    input  wire        core_rst_n,
    input  wire        test_mode,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire        scan_en,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire        bist_en,
    output wire        flash_sck,
    output wire        flash_cs_n,
    input  wire        flash_dqs,
    input  wire [7:0]  flash_dq_in,
    output wire [7:0]  flash_dq_out,
    output wire        flash_dq_oe,
    output wire [7:0]  scan_out
);

    // clocks, resets and crossings
    wire         host_clock;
    wire         strobe_clock;
    wire         core_reset_n;
    wire         host_reset_n;
    wire         core_clear;
    wire         core_run;
    wire         host_clear;
    wire         host_run;
    wire         host_flush;
    wire         bist_mode;

    wire         req_valid;
    wire [19:0]  req_address;
    wire         req_pop;
    wire         resp_push;
    wire [31:0]  resp_word;
    wire         resp_error;
    wire         resp_room;

    wire         fcmd_push;
    wire [23:0]  fcmd_address;
    wire [12:0]  fcmd_count;
    wire         fcmd_full;
    wire         flash_idle;
    wire         capture_reset_n;
    wire         capture_clear_n;
    wire         fdata_valid;
    wire [15:0]  fdata_pair;

    reg          core_ready;

    cld_clk_rst u_clk_rst (
        .core_clk     (core_clk),
        .host_clk     (host_clk),
        .flash_dqs    (flash_dqs),
        .core_rst_n   (core_rst_n),
        .host_rst_n   (host_rst_n),
        .test_mode    (test_mode),
        .bist_en      (bist_en),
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
        .test_mode       (test_mode),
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

    assign scan_out = 8'd0;

    // flush of the host domain; a started fill finishes first
    wire         fill_busy;
    wire         flush;

    assign flush = host_flush & ~fill_busy;

    // memory BIST sequence
    wire         bist_busy;
    wire         bist_done;
    wire [31:0]  status_word;
    wire         march_enable;
    wire         march_read;
    wire         march_write;
    wire [8:0]   march_address;
    wire         march_value;
    wire         march_clear;
    wire [8:0]   collar_fail;

    wire         core_idle;
    reg  [5:0]   quiet_cycles;
    reg          bist_start;
    reg          reinitialize_pending;
    wire         reinitialize;

    // start the test once nothing has been owed for 32 cycles, so late requests inside the credit window are answered
    always @(posedge core_clk or negedge core_reset_n) begin
        if (!core_reset_n)
            quiet_cycles <= 6'd0;
        else if (!bist_mode || !core_idle)
            quiet_cycles <= 6'd0;
        else if (!quiet_cycles[5])
            quiet_cycles <= quiet_cycles + 6'd1;
    end

    always @(posedge core_clk or negedge core_reset_n) begin
        if (!core_reset_n) begin
            bist_start           <= 1'b0;
            reinitialize_pending <= 1'b0;
        end else begin
            bist_start <= bist_mode & (bist_start | quiet_cycles[5]);
            if (bist_start && !bist_mode)
                reinitialize_pending <= 1'b1;
            else if (reinitialize)
                reinitialize_pending <= 1'b0;
        end
    end

    assign reinitialize = reinitialize_pending & ~bist_busy;

    cld_bist u_bist (
        .clock         (core_clk),
        .reset_n       (core_reset_n),
        .start         (bist_start),
        .busy          (bist_busy),
        .done          (bist_done),
        .status_word   (status_word),
        .march_enable  (march_enable),
        .march_read    (march_read),
        .march_write   (march_write),
        .march_address (march_address),
        .march_value   (march_value),
        .march_clear   (march_clear),
        .collar_fail   (collar_fail)
    );

    // data banks: response reads win over fill writes
    wire         bank_read;
    wire [8:0]   bank_read_address;
    wire [3:0]   fill_bank_write;
    wire [8:0]   fill_bank_address;
    wire [63:0]  fill_bank_data;
    wire [8:0]   bank_address;
    wire [63:0]  bank0_data;
    wire [63:0]  bank1_data;
    wire [63:0]  bank2_data;
    wire [63:0]  bank3_data;
    wire [3:0]   bank_enable;

    assign bank_address = bank_read ? bank_read_address : fill_bank_address;
    assign bank_enable  = ({4{bank_read}} | fill_bank_write) & {4{~bist_busy}};

    wire         bank0_bist_enable;
    wire         bank0_bist_write;
    wire         bank0_bist_read;
    wire [8:0]   bank0_bist_address;
    wire [63:0]  bank0_bist_data;
    wire         bank1_bist_enable;
    wire         bank1_bist_write;
    wire         bank1_bist_read;
    wire [8:0]   bank1_bist_address;
    wire [63:0]  bank1_bist_data;
    wire         bank2_bist_enable;
    wire         bank2_bist_write;
    wire         bank2_bist_read;
    wire [8:0]   bank2_bist_address;
    wire [63:0]  bank2_bist_data;
    wire         bank3_bist_enable;
    wire         bank3_bist_write;
    wire         bank3_bist_read;
    wire [8:0]   bank3_bist_address;
    wire [63:0]  bank3_bist_data;

    cld_sram_512x64 u_data_bank0 (
        .clock        (core_clk),
        .enable       (bank_enable[0]),
        .write        (~bank_read),
        .address      (bank_address),
        .write_data   (fill_bank_data),
        .read_data    (bank0_data),
        .bist_enable  (bank0_bist_enable),
        .bist_write   (bank0_bist_write),
        .bist_read    (bank0_bist_read),
        .bist_address (bank0_bist_address),
        .bist_data    (bank0_bist_data)
    );

    cld_sram_512x64 u_data_bank1 (
        .clock        (core_clk),
        .enable       (bank_enable[1]),
        .write        (~bank_read),
        .address      (bank_address),
        .write_data   (fill_bank_data),
        .read_data    (bank1_data),
        .bist_enable  (bank1_bist_enable),
        .bist_write   (bank1_bist_write),
        .bist_read    (bank1_bist_read),
        .bist_address (bank1_bist_address),
        .bist_data    (bank1_bist_data)
    );

    cld_sram_512x64 u_data_bank2 (
        .clock        (core_clk),
        .enable       (bank_enable[2]),
        .write        (~bank_read),
        .address      (bank_address),
        .write_data   (fill_bank_data),
        .read_data    (bank2_data),
        .bist_enable  (bank2_bist_enable),
        .bist_write   (bank2_bist_write),
        .bist_read    (bank2_bist_read),
        .bist_address (bank2_bist_address),
        .bist_data    (bank2_bist_data)
    );

    cld_sram_512x64 u_data_bank3 (
        .clock        (core_clk),
        .enable       (bank_enable[3]),
        .write        (~bank_read),
        .address      (bank_address),
        .write_data   (fill_bank_data),
        .read_data    (bank3_data),
        .bist_enable  (bank3_bist_enable),
        .bist_write   (bank3_bist_write),
        .bist_read    (bank3_bist_read),
        .bist_address (bank3_bist_address),
        .bist_data    (bank3_bist_data)
    );

    cld_bist_collar #(
        .ADDRESS_WIDTH (9),
        .DATA_WIDTH    (64)
    ) u_data_bank0_collar (
        .clock         (core_clk),
        .reset_n       (core_reset_n),
        .march_enable  (march_enable),
        .march_read    (march_read),
        .march_write   (march_write),
        .march_address (march_address),
        .march_value   (march_value),
        .march_clear   (march_clear),
        .read_data     (bank0_data),
        .bist_enable   (bank0_bist_enable),
        .bist_write    (bank0_bist_write),
        .bist_read     (bank0_bist_read),
        .bist_address  (bank0_bist_address),
        .bist_data     (bank0_bist_data),
        .fail          (collar_fail[0])
    );

    cld_bist_collar #(
        .ADDRESS_WIDTH (9),
        .DATA_WIDTH    (64)
    ) u_data_bank1_collar (
        .clock         (core_clk),
        .reset_n       (core_reset_n),
        .march_enable  (march_enable),
        .march_read    (march_read),
        .march_write   (march_write),
        .march_address (march_address),
        .march_value   (march_value),
        .march_clear   (march_clear),
        .read_data     (bank1_data),
        .bist_enable   (bank1_bist_enable),
        .bist_write    (bank1_bist_write),
        .bist_read     (bank1_bist_read),
        .bist_address  (bank1_bist_address),
        .bist_data     (bank1_bist_data),
        .fail          (collar_fail[1])
    );

    cld_bist_collar #(
        .ADDRESS_WIDTH (9),
        .DATA_WIDTH    (64)
    ) u_data_bank2_collar (
        .clock         (core_clk),
        .reset_n       (core_reset_n),
        .march_enable  (march_enable),
        .march_read    (march_read),
        .march_write   (march_write),
        .march_address (march_address),
        .march_value   (march_value),
        .march_clear   (march_clear),
        .read_data     (bank2_data),
        .bist_enable   (bank2_bist_enable),
        .bist_write    (bank2_bist_write),
        .bist_read     (bank2_bist_read),
        .bist_address  (bank2_bist_address),
        .bist_data     (bank2_bist_data),
        .fail          (collar_fail[2])
    );

    cld_bist_collar #(
        .ADDRESS_WIDTH (9),
        .DATA_WIDTH    (64)
    ) u_data_bank3_collar (
        .clock         (core_clk),
        .reset_n       (core_reset_n),
        .march_enable  (march_enable),
        .march_read    (march_read),
        .march_write   (march_write),
        .march_address (march_address),
        .march_value   (march_value),
        .march_clear   (march_clear),
        .read_data     (bank3_data),
        .bist_enable   (bank3_bist_enable),
        .bist_write    (bank3_bist_write),
        .bist_read     (bank3_bist_read),
        .bist_address  (bank3_bist_address),
        .bist_data     (bank3_bist_data),
        .fail          (collar_fail[3])
    );

    // tag array and index arrays, driven by the lookup
    wire         tag_enable;
    wire         tag_write;
    wire [7:0]   tag_address;
    wire [31:0]  tag_write_data;
    wire [31:0]  tag_bit_mask;
    wire [31:0]  tag_data;
    wire         index_enable;
    wire         index_write;
    wire [7:0]   index_address;
    wire [63:0]  index0_write_data;
    wire [63:0]  index1_write_data;
    wire [63:0]  index0_data;
    wire [63:0]  index1_data;

    wire         tag_bist_enable;
    wire         tag_bist_write;
    wire         tag_bist_read;
    wire [7:0]   tag_bist_address;
    wire [31:0]  tag_bist_data;
    wire         index0_bist_enable;
    wire         index0_bist_write;
    wire         index0_bist_read;
    wire [7:0]   index0_bist_address;
    wire [63:0]  index0_bist_data;
    wire         index1_bist_enable;
    wire         index1_bist_write;
    wire         index1_bist_read;
    wire [7:0]   index1_bist_address;
    wire [63:0]  index1_bist_data;

    cld_sram_256x32 u_tag (
        .clock        (core_clk),
        .enable       (tag_enable & ~bist_busy),
        .write        (tag_write),
        .address      (tag_address),
        .write_data   (tag_write_data),
        .bit_mask     (tag_bit_mask),
        .read_data    (tag_data),
        .bist_enable  (tag_bist_enable),
        .bist_write   (tag_bist_write),
        .bist_read    (tag_bist_read),
        .bist_address (tag_bist_address),
        .bist_data    (tag_bist_data)
    );

    cld_sram_256x64 u_index0 (
        .clock        (core_clk),
        .enable       (index_enable & ~bist_busy),
        .write        (index_write),
        .address      (index_address),
        .write_data   (index0_write_data),
        .read_data    (index0_data),
        .bist_enable  (index0_bist_enable),
        .bist_write   (index0_bist_write),
        .bist_read    (index0_bist_read),
        .bist_address (index0_bist_address),
        .bist_data    (index0_bist_data)
    );

    cld_sram_256x64 u_index1 (
        .clock        (core_clk),
        .enable       (index_enable & ~bist_busy),
        .write        (index_write),
        .address      (index_address),
        .write_data   (index1_write_data),
        .read_data    (index1_data),
        .bist_enable  (index1_bist_enable),
        .bist_write   (index1_bist_write),
        .bist_read    (index1_bist_read),
        .bist_address (index1_bist_address),
        .bist_data    (index1_bist_data)
    );

    cld_bist_collar #(
        .ADDRESS_WIDTH (8),
        .DATA_WIDTH    (32)
    ) u_tag_collar (
        .clock         (core_clk),
        .reset_n       (core_reset_n),
        .march_enable  (march_enable),
        .march_read    (march_read),
        .march_write   (march_write),
        .march_address (march_address),
        .march_value   (march_value),
        .march_clear   (march_clear),
        .read_data     (tag_data),
        .bist_enable   (tag_bist_enable),
        .bist_write    (tag_bist_write),
        .bist_read     (tag_bist_read),
        .bist_address  (tag_bist_address),
        .bist_data     (tag_bist_data),
        .fail          (collar_fail[4])
    );

    cld_bist_collar #(
        .ADDRESS_WIDTH (8),
        .DATA_WIDTH    (64)
    ) u_index0_collar (
        .clock         (core_clk),
        .reset_n       (core_reset_n),
        .march_enable  (march_enable),
        .march_read    (march_read),
        .march_write   (march_write),
        .march_address (march_address),
        .march_value   (march_value),
        .march_clear   (march_clear),
        .read_data     (index0_data),
        .bist_enable   (index0_bist_enable),
        .bist_write    (index0_bist_write),
        .bist_read     (index0_bist_read),
        .bist_address  (index0_bist_address),
        .bist_data     (index0_bist_data),
        .fail          (collar_fail[5])
    );

    cld_bist_collar #(
        .ADDRESS_WIDTH (8),
        .DATA_WIDTH    (64)
    ) u_index1_collar (
        .clock         (core_clk),
        .reset_n       (core_reset_n),
        .march_enable  (march_enable),
        .march_read    (march_read),
        .march_write   (march_write),
        .march_address (march_address),
        .march_value   (march_value),
        .march_clear   (march_clear),
        .read_data     (index1_data),
        .bist_enable   (index1_bist_enable),
        .bist_write    (index1_bist_write),
        .bist_read     (index1_bist_read),
        .bist_address  (index1_bist_address),
        .bist_data     (index1_bist_data),
        .fail          (collar_fail[6])
    );

    // dictionary banks: loader writes, decoder reads
    wire         dict_loaded;
    wire         dict_loading;
    wire         dict_command_push;
    wire [23:0]  dict_command_address;
    wire [12:0]  dict_command_count;
    wire         dict_write;
    wire         dict_odd;
    wire [7:0]   dict_load_address;
    wire [63:0]  dict_load_data;
    wire         dict_read;
    wire [7:0]   dict_even_address;
    wire [7:0]   dict_odd_address;
    wire [63:0]  dict_even_data;
    wire [63:0]  dict_odd_data;
    wire         dict_even_write;
    wire         dict_odd_write;

    assign dict_even_write = dict_write & ~dict_odd;
    assign dict_odd_write  = dict_write & dict_odd;

    cld_dict_load u_dict_load (
        .clock           (core_clk),
        .reset_n         (core_reset_n),
        .flush           (host_flush),
        .reload          (reinitialize),
        .enable          (~host_flush & ~bist_mode & ~bist_busy),
        .loaded          (dict_loaded),
        .loading         (dict_loading),
        .command_push    (dict_command_push),
        .command_address (dict_command_address),
        .command_count   (dict_command_count),
        .command_full    (fcmd_full),
        .fdata_valid     (fdata_valid),
        .fdata_pair      (fdata_pair),
        .dict_write      (dict_write),
        .dict_odd        (dict_odd),
        .dict_address    (dict_load_address),
        .dict_data       (dict_load_data)
    );

    wire         dict_even_bist_enable;
    wire         dict_even_bist_write;
    wire         dict_even_bist_read;
    wire [7:0]   dict_even_bist_address;
    wire [63:0]  dict_even_bist_data;
    wire         dict_odd_bist_enable;
    wire         dict_odd_bist_write;
    wire         dict_odd_bist_read;
    wire [7:0]   dict_odd_bist_address;
    wire [63:0]  dict_odd_bist_data;

    cld_sram_256x64 u_dict_even (
        .clock        (core_clk),
        .enable       ((dict_even_write | dict_read) & ~bist_busy),
        .write        (dict_even_write),
        .address      (dict_even_write ? dict_load_address : dict_even_address),
        .write_data   (dict_load_data),
        .read_data    (dict_even_data),
        .bist_enable  (dict_even_bist_enable),
        .bist_write   (dict_even_bist_write),
        .bist_read    (dict_even_bist_read),
        .bist_address (dict_even_bist_address),
        .bist_data    (dict_even_bist_data)
    );

    cld_sram_256x64 u_dict_odd (
        .clock        (core_clk),
        .enable       ((dict_odd_write | dict_read) & ~bist_busy),
        .write        (dict_odd_write),
        .address      (dict_odd_write ? dict_load_address : dict_odd_address),
        .write_data   (dict_load_data),
        .read_data    (dict_odd_data),
        .bist_enable  (dict_odd_bist_enable),
        .bist_write   (dict_odd_bist_write),
        .bist_read    (dict_odd_bist_read),
        .bist_address (dict_odd_bist_address),
        .bist_data    (dict_odd_bist_data)
    );

    cld_bist_collar #(
        .ADDRESS_WIDTH (8),
        .DATA_WIDTH    (64)
    ) u_dict_even_collar (
        .clock         (core_clk),
        .reset_n       (core_reset_n),
        .march_enable  (march_enable),
        .march_read    (march_read),
        .march_write   (march_write),
        .march_address (march_address),
        .march_value   (march_value),
        .march_clear   (march_clear),
        .read_data     (dict_even_data),
        .bist_enable   (dict_even_bist_enable),
        .bist_write    (dict_even_bist_write),
        .bist_read     (dict_even_bist_read),
        .bist_address  (dict_even_bist_address),
        .bist_data     (dict_even_bist_data),
        .fail          (collar_fail[7])
    );

    cld_bist_collar #(
        .ADDRESS_WIDTH (8),
        .DATA_WIDTH    (64)
    ) u_dict_odd_collar (
        .clock         (core_clk),
        .reset_n       (core_reset_n),
        .march_enable  (march_enable),
        .march_read    (march_read),
        .march_write   (march_write),
        .march_address (march_address),
        .march_value   (march_value),
        .march_clear   (march_clear),
        .read_data     (dict_odd_data),
        .bist_enable   (dict_odd_bist_enable),
        .bist_write    (dict_odd_bist_write),
        .bist_read     (dict_odd_bist_read),
        .bist_address  (dict_odd_bist_address),
        .bist_data     (dict_odd_bist_data),
        .fail          (collar_fail[8])
    );

    // flash commands: the dictionary load or the lookup's C5
    wire         lookup_command_push;
    wire [23:0]  lookup_command_address;
    wire [12:0]  lookup_command_count;

    assign fcmd_push    = dict_command_push | lookup_command_push;
    assign fcmd_address = dict_command_push ? dict_command_address : lookup_command_address;
    assign fcmd_count   = dict_command_push ? dict_command_count : lookup_command_count;

    // miss slots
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
    wire                     slot_finished;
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

    cld_miss_slots #(
        .MISS_SLOTS (MISS_SLOTS)
    ) u_miss_slots (
        .clock             (core_clk),
        .reset_n           (core_reset_n),
        .flush             (flush),
        .allocate_ready    (allocate_ready),
        .allocate_slot     (allocate_slot),
        .allocate          (allocate),
        .allocate_line     (allocate_line),
        .allocate_critical (allocate_critical),
        .allocate_way      (allocate_way),
        .allocate_record   (allocate_record),
        .command_valid     (command_valid),
        .command_slot      (command_slot),
        .command_length    (command_length),
        .command_offset    (command_offset),
        .fdata_valid       (fdata_valid & ~dict_loading),
        .fdata_pair        (fdata_pair),
        .record_write      (record_write),
        .record_inject     (record_inject),
        .record_slot       (record_slot),
        .record_data       (record_data),
        .record_line       (record_line),
        .record_written    (record_written),
        .record_injected   (record_injected),
        .slot_valid        (slot_valid),
        .slot_index        (slot_index),
        .slot_bytes        (slot_bytes),
        .slot_count        (slot_count),
        .slot_length       (slot_length),
        .slot_critical     (slot_critical),
        .slot_finished     (slot_finished),
        .head_valid        (head_valid),
        .head_slot         (head_slot),
        .head_line         (head_line),
        .head_way          (head_way),
        .slot_release      (slot_release),
        .slot_active       (slot_active),
        .slot_lines        (slot_lines),
        .slot_ways         (slot_ways),
        .idle              (slots_idle)
    );

    // decode path
    wire         critical_grant;
    wire [1:0]   buffer_busy;
    wire         token_valid;
    wire         token_write;
    wire [1:0]   token_kind;
    wire [4:0]   token_position;
    wire [3:0]   token_count;
    wire [4:0]   token_distance;
    wire [3:0]   token_offset;
    wire [63:0]  token_literal;
    wire         token_buffer;
    wire         token_last;
    wire         token_corrupt;
    wire         token_critical;
    wire         line_start;
    wire [2:0]   line_start_slot;
    wire [2:0]   line_start_word;
    wire         write_valid;
    wire         write_buffer;
    wire [31:0]  write_mask;
    wire [63:0]  write_lanes;
    wire         write_last;
    wire         write_corrupt;
    wire         write_critical;
    wire [1:0]   line_release;
    wire [1:0]   line_ready;
    wire [1:0]   line_corrupt;
    wire [2:0]   line_slot0;
    wire [2:0]   line_slot1;
    wire [255:0] line_data0;
    wire [255:0] line_data1;
    // a miss's words after the critical one come from the banks or as error words, never from the assembly buffer
    /* verilator lint_off UNUSEDSIGNAL */
    wire [1:0]   line_critical_sent;
    /* verilator lint_on UNUSEDSIGNAL */
    wire         critical_valid;
    wire [31:0]  critical_word;
    wire [2:0]   critical_slot;

    cld_token_align u_token_align (
        .clock             (core_clk),
        .reset_n           (core_reset_n),
        .flush             (flush),
        .slot_valid        (slot_valid),
        .slot_index        (slot_index),
        .slot_bytes        (slot_bytes),
        .slot_count        (slot_count),
        .slot_length       (slot_length),
        .slot_critical     (slot_critical),
        .slot_finished     (slot_finished),
        .critical_grant    (critical_grant),
        .buffer_busy       (buffer_busy),
        .dict_read         (dict_read),
        .dict_even_address (dict_even_address),
        .dict_odd_address  (dict_odd_address),
        .token_valid       (token_valid),
        .token_write       (token_write),
        .token_kind        (token_kind),
        .token_position    (token_position),
        .token_count       (token_count),
        .token_distance    (token_distance),
        .token_offset      (token_offset),
        .token_literal     (token_literal),
        .token_buffer      (token_buffer),
        .token_last        (token_last),
        .token_corrupt     (token_corrupt),
        .token_critical    (token_critical),
        .line_start        (line_start),
        .line_start_slot   (line_start_slot),
        .line_start_word   (line_start_word)
    );

    cld_copy_engine u_copy_engine (
        .clock          (core_clk),
        .reset_n        (core_reset_n),
        .flush          (flush),
        .token_valid    (token_valid),
        .token_write    (token_write),
        .token_kind     (token_kind),
        .token_position (token_position),
        .token_count    (token_count),
        .token_distance (token_distance),
        .token_offset   (token_offset),
        .token_literal  (token_literal),
        .token_buffer   (token_buffer),
        .token_last     (token_last),
        .token_corrupt  (token_corrupt),
        .token_critical (token_critical),
        .dict_even_data (dict_even_data),
        .dict_odd_data  (dict_odd_data),
        .line_data0     (line_data0),
        .line_data1     (line_data1),
        .write_valid    (write_valid),
        .write_buffer   (write_buffer),
        .write_mask     (write_mask),
        .write_lanes    (write_lanes),
        .write_last     (write_last),
        .write_corrupt  (write_corrupt),
        .write_critical (write_critical)
    );

    cld_line_buf u_line_buf (
        .clock              (core_clk),
        .reset_n            (core_reset_n),
        .flush              (flush),
        .line_start         (line_start),
        .token_buffer       (token_buffer),
        .line_start_slot    (line_start_slot),
        .line_start_word    (line_start_word),
        .write_valid        (write_valid),
        .write_buffer       (write_buffer),
        .write_mask         (write_mask),
        .write_lanes        (write_lanes),
        .write_last         (write_last),
        .write_corrupt      (write_corrupt),
        .write_critical     (write_critical),
        .line_release       (line_release),
        .buffer_busy        (buffer_busy),
        .line_ready         (line_ready),
        .line_corrupt       (line_corrupt),
        .line_slot0         (line_slot0),
        .line_slot1         (line_slot1),
        .line_data0         (line_data0),
        .line_data1         (line_data1),
        .line_critical_sent (line_critical_sent),
        .critical_valid     (critical_valid),
        .critical_word      (critical_word),
        .critical_slot      (critical_slot)
    );

    // line fill and slot release
    wire         fill_tag_request;
    wire [7:0]   fill_tag_set;
    wire         fill_tag_way;
    wire [8:0]   fill_tag_value;
    wire         fill_tag_grant;

    cld_fill u_fill (
        .clock               (core_clk),
        .reset_n             (core_reset_n),
        .hold                (host_flush),
        .busy                (fill_busy),
        .head_valid          (head_valid),
        .head_slot           (head_slot),
        .head_line           (head_line),
        .head_way            (head_way),
        .line_ready          (line_ready),
        .line_corrupt        (line_corrupt),
        .line_slot0          (line_slot0),
        .line_slot1          (line_slot1),
        .line_data0          (line_data0),
        .line_data1          (line_data1),
        .line_release        (line_release),
        .bank_busy           (bank_read),
        .bank_write          (fill_bank_write),
        .bank_address        (fill_bank_address),
        .bank_data           (fill_bank_data),
        .tag_request         (fill_tag_request),
        .tag_set             (fill_tag_set),
        .tag_way             (fill_tag_way),
        .tag_value           (fill_tag_value),
        .tag_grant           (fill_tag_grant),
        .slot_release        (slot_release),
        .slot_release_filled (slot_release_filled),
        .slot_release_slot   (slot_release_slot)
    );

    // lookup
    localparam TICKETS = 8;

    wire                 lookup_initialized;
    wire                 lookup_idle;
    wire                 lookup_hold;
    reg                  status_answers;
    wire                 ticket_full;
    wire                 ticket_empty;
    wire [TICKETS-1:0]   pin_valid;
    wire [8*TICKETS-1:0] pin_sets;
    wire [TICKETS-1:0]   pin_ways;
    wire                 ticket_push;
    wire [1:0]           ticket_kind;
    wire [2:0]           ticket_slot;
    wire [7:0]           ticket_set;
    wire                 ticket_way;
    wire [2:0]           ticket_critical;

    // BIST status answers last from the end of the test until the arrays are invalidated again
    always @(posedge core_clk or negedge core_reset_n) begin
        if (!core_reset_n)
            status_answers <= 1'b0;
        else if (reinitialize)
            status_answers <= 1'b0;
        else if (bist_start && bist_done)
            status_answers <= 1'b1;
    end

    assign lookup_hold = (bist_start & ~bist_done) | bist_busy | reinitialize_pending;

    cld_lookup #(
        .MISS_SLOTS (MISS_SLOTS),
        .TICKETS    (TICKETS)
    ) u_lookup (
        .clock             (core_clk),
        .reset_n           (core_reset_n),
        .flush             (flush),
        .invalidate        (reinitialize),
        .initialized       (lookup_initialized),
        .hold              (lookup_hold),
        .status_mode       (status_answers),
        .idle              (lookup_idle),
        .req_valid         (req_valid),
        .req_address       (req_address),
        .req_pop           (req_pop),
        .tag_enable        (tag_enable),
        .tag_write         (tag_write),
        .tag_address       (tag_address),
        .tag_write_data    (tag_write_data),
        .tag_bit_mask      (tag_bit_mask),
        .tag_data          (tag_data),
        .index_enable      (index_enable),
        .index_write       (index_write),
        .index_address     (index_address),
        .index0_write_data (index0_write_data),
        .index1_write_data (index1_write_data),
        .index0_data       (index0_data),
        .index1_data       (index1_data),
        .fill_tag_request  (fill_tag_request),
        .fill_tag_set      (fill_tag_set),
        .fill_tag_way      (fill_tag_way),
        .fill_tag_value    (fill_tag_value),
        .fill_tag_grant    (fill_tag_grant),
        .allocate_ready    (allocate_ready),
        .allocate_slot     (allocate_slot),
        .allocate          (allocate),
        .allocate_line     (allocate_line),
        .allocate_critical (allocate_critical),
        .allocate_way      (allocate_way),
        .allocate_record   (allocate_record),
        .command_valid     (command_valid),
        .command_slot      (command_slot),
        .command_length    (command_length),
        .command_offset    (command_offset),
        .record_write      (record_write),
        .record_inject     (record_inject),
        .record_slot       (record_slot),
        .record_data       (record_data),
        .record_line       (record_line),
        .record_written    (record_written),
        .record_injected   (record_injected),
        .slot_active       (slot_active),
        .slot_lines        (slot_lines),
        .slot_ways         (slot_ways),
        .ticket_full       (ticket_full),
        .pin_valid         (pin_valid),
        .pin_sets          (pin_sets),
        .pin_ways          (pin_ways),
        .ticket_push       (ticket_push),
        .ticket_kind       (ticket_kind),
        .ticket_slot       (ticket_slot),
        .ticket_set        (ticket_set),
        .ticket_way        (ticket_way),
        .ticket_critical   (ticket_critical),
        .fcmd_push         (lookup_command_push),
        .fcmd_address      (lookup_command_address),
        .fcmd_count        (lookup_command_count),
        .fcmd_full         (fcmd_full)
    );

    // order queue and responses
    wire         ticket_pop;
    wire         queue_head_valid;
    wire [1:0]   queue_head_kind;
    wire [2:0]   queue_head_slot;
    wire [7:0]   queue_head_set;
    wire         queue_head_way;
    wire [2:0]   queue_head_critical;
    wire         queue_next_valid;
    wire [1:0]   queue_next_kind;
    wire [7:0]   queue_next_set;
    wire         queue_next_way;
    wire         resp_idle;

    cld_order_queue #(
        .TICKETS (TICKETS)
    ) u_order_queue (
        .clock               (core_clk),
        .reset_n             (core_reset_n),
        .flush               (flush),
        .push                (ticket_push),
        .push_kind           (ticket_kind),
        .push_slot           (ticket_slot),
        .push_set            (ticket_set),
        .push_way            (ticket_way),
        .push_critical       (ticket_critical),
        .full                (ticket_full),
        .empty               (ticket_empty),
        .pop                 (ticket_pop),
        .head_valid          (queue_head_valid),
        .head_kind           (queue_head_kind),
        .head_slot           (queue_head_slot),
        .head_set            (queue_head_set),
        .head_way            (queue_head_way),
        .head_critical       (queue_head_critical),
        .next_valid          (queue_next_valid),
        .next_kind           (queue_next_kind),
        .next_set            (queue_next_set),
        .next_way            (queue_next_way),
        .slot_release        (slot_release),
        .slot_release_filled (slot_release_filled),
        .slot_release_slot   (slot_release_slot),
        .pin_valid           (pin_valid),
        .pin_sets            (pin_sets),
        .pin_ways            (pin_ways)
    );

    cld_resp u_resp (
        .clock             (core_clk),
        .reset_n           (core_reset_n),
        .flush             (flush),
        .head_valid        (queue_head_valid),
        .head_kind         (queue_head_kind),
        .head_slot         (queue_head_slot),
        .head_set          (queue_head_set),
        .head_way          (queue_head_way),
        .head_critical     (queue_head_critical),
        .next_valid        (queue_next_valid),
        .next_kind         (queue_next_kind),
        .next_set          (queue_next_set),
        .next_way          (queue_next_way),
        .pop               (ticket_pop),
        .bank_read         (bank_read),
        .bank_read_address (bank_read_address),
        .bank0_data        (bank0_data),
        .bank1_data        (bank1_data),
        .bank2_data        (bank2_data),
        .bank3_data        (bank3_data),
        .line_ready        (line_ready),
        .line_corrupt      (line_corrupt),
        .line_slot0        (line_slot0),
        .line_slot1        (line_slot1),
        .line_data0        (line_data0),
        .line_data1        (line_data1),
        .critical_valid    (critical_valid),
        .critical_word     (critical_word),
        .critical_slot     (critical_slot),
        .slot_index        (slot_index),
        .critical_grant    (critical_grant),
        .status_word       (status_word),
        .resp_push         (resp_push),
        .resp_word         (resp_word),
        .resp_error        (resp_error),
        .resp_room         (resp_room),
        .idle              (resp_idle)
    );

    assign core_idle = lookup_idle & ticket_empty & resp_idle & slots_idle & ~fill_busy;

    // core ready for requests
    always @(posedge core_clk or negedge core_reset_n) begin
        if (!core_reset_n)
            core_ready <= 1'b0;
        else
            core_ready <= dict_loaded & lookup_initialized & ~host_flush & ~fill_busy & ~bist_busy &
                          ~reinitialize_pending & (~bist_mode | bist_done);
    end

endmodule
