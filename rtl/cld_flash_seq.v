// xSPI octal DDR read sequencer on the host clock.
// Commands cross from the core in a 4-entry FIFO. Each read moves one byte per host cycle: flash_sck toggles
// every cycle from its register, so it runs at half the host clock, half a cycle after the byte it samples
// leaves, and the data phase gets one extra flash_sck cycle so that the last byte has a strobe edge. Between
// reads flash_cs_n stays high for at least two flash_sck cycles, and the per-read clear of the strobe capture
// is pulsed there. Either reset ends a read at once.
module cld_flash_seq (
    input  wire        host_clock,
    input  wire        host_reset_n,
    input  wire        host_clear,
    input  wire        host_run,
    input  wire        core_clk,
    input  wire        core_reset_n,
    input  wire        core_clear,
    input  wire        core_run,

    input  wire        fcmd_push,
    input  wire [23:0] fcmd_address,
    input  wire [12:0] fcmd_count,
    output reg         fcmd_full,
    output wire        flash_idle,

    output wire        flash_sck,
    output reg         flash_cs_n,
    output reg  [7:0]  flash_dq_out,
    output reg         flash_dq_oe,
    output reg         capture_reset_n,
    output reg         capture_clear_n
);

    localparam COMMAND_DEPTH = 4;

    // A read takes count + 24 flash_sck edges: 2 for the command, 4 for the address, 16 dummy
    // and 2 for the extra cycle.
    localparam [12:0] HEADER_EDGES = 13'd24;

    localparam [1:0] IDLE = 2'd0;
    localparam [1:0] ARM = 2'd1;
    localparam [1:0] ACTIVE = 2'd2;
    localparam [1:0] GAP = 2'd3;

    wire        command_push;
    wire [2:0]  command_used;
    wire [2:0]  command_committed;
    wire        command_valid;
    wire [36:0] command_entry;
    wire        command_start;

    reg  [1:0]  state;
    reg  [12:0] remaining;
    reg  [2:0]  header_step;
    reg         gap_count;
    reg  [23:0] address;
    reg         sck;
    reg         sequencer_idle;

    // command crossing
    assign command_push = fcmd_push & ~fcmd_full & core_run;

    cld_async_fifo #(
        .WIDTH        (37),
        .ADDRESS_BITS (2)
    ) u_command_fifo (
        .write_clock (core_clk),
        .write_clear (core_clear),
        .write_push  (command_push),
        .write_data  ({fcmd_count, fcmd_address[23:1], 1'b0}),
        .write_used  (command_used),
        .read_clock  (host_clock),
        .read_clear  (host_clear),
        .read_pop    (command_start),
        .read_valid  (command_valid),
        .read_data   (command_entry)
    );

    assign command_committed = command_used + command_push;

    always @(posedge core_clk or negedge core_reset_n) begin
        if (!core_reset_n)
            fcmd_full <= 1'b1;
        else
            fcmd_full <= ~core_run | (command_committed >= COMMAND_DEPTH);
    end

    // read state
    assign command_start = (state == IDLE) & command_valid & host_run;

    always @(posedge host_clock or negedge host_reset_n) begin
        if (!host_reset_n) begin
            state <= GAP;
            gap_count <= 1'b0;
        end else begin
            case (state)
                IDLE: begin
                    if (command_start)
                        state <= ARM;
                end
                ARM: begin
                    state <= ACTIVE;
                end
                ACTIVE: begin
                    if (remaining == 13'd0) begin
                        state <= GAP;
                        gap_count <= 1'b0;
                    end
                end
                default: begin
                    gap_count <= 1'b1;
                    if (gap_count)
                        state <= IDLE;
                end
            endcase
        end
    end

    always @(posedge host_clock) begin
        if (command_start) begin
            address <= command_entry[23:0];
            remaining <= command_entry[36:24] + HEADER_EDGES;
        end else if (state == ACTIVE && remaining != 13'd0) begin
            remaining <= remaining - 1'b1;
        end
    end

    // chip select
    always @(posedge host_clock or negedge host_reset_n) begin
        if (!host_reset_n)
            flash_cs_n <= 1'b1;
        else if (state == ARM)
            flash_cs_n <= 1'b0;
        else if (state == ACTIVE && remaining == 13'd0)
            flash_cs_n <= 1'b1;
    end

    // flash_sck toggles on the falling edge, half a cycle after the rising edge that launches flash_cs_n and
    // flash_dq; toggled on that edge it reached the pads up to 3 ns after the pins had changed. Both leave through
    // pads of about 4.4 ns (slow) or 2 ns (fast) into 10 pF, and host_clk's input pad passes a falling edge about
    // 1.1 ns (slow) or 0.7 ns (fast) later than a rising one. So at the slow pins a byte changes about 3.7 ns after
    // a flash_sck edge and 6.3 ns before the next: 6.3 - 4.0 - 0.6 = 1.7 ns of setup and 3.7 ns of hold. 5% OCV,
    // the pads' rise and fall spread and the enable's release arc (about 2 ns faster than a drive) leave about
    // 0.7 ns of setup and 1.0 ns of hold (0.6 and 2.8 ns at the fast corner).
    always @(negedge host_clock or negedge host_reset_n) begin
        if (!host_reset_n)
            sck <= 1'b0;
        else if (state == ACTIVE && remaining != 13'd0)
            sck <= ~sck;
    end

    cld_clock_buffer u_sck_buffer (
        .clock_in  (sck),
        .clock_out (flash_sck)
    );

    // Command and address bytes, one per beat. The last address byte is held one beat past its
    // flash_sck edge, for hold at the flash, before the bus turns around in the dummy cycles.
    always @(posedge host_clock or negedge host_reset_n) begin
        if (!host_reset_n) begin
            flash_dq_out <= 8'h00;
            flash_dq_oe <= 1'b0;
            header_step <= 3'd0;
        end else if (state == ARM) begin
            flash_dq_out <= 8'hEE;
            flash_dq_oe <= 1'b1;
            header_step <= 3'd1;
        end else if (state == ACTIVE && header_step != 3'd0) begin
            case (header_step)
                3'd1: flash_dq_out <= 8'h11;
                3'd2: flash_dq_out <= 8'h00;
                3'd3: flash_dq_out <= address[23:16];
                3'd4: flash_dq_out <= address[15:8];
                default: flash_dq_out <= address[7:0];
            endcase
            flash_dq_oe <= (header_step != 3'd7);
            header_step <= header_step + 1'b1;
        end
    end

    // Strobe capture controls. The per-read clear falls at the end of every gap, a reset included,
    // is held while idle and is released in ARM, one beat before flash_cs_n falls. The capture's pointer
    // reset follows the crossing clear and is released only while idle, so no strobe edge meets either release.
    always @(posedge host_clock or negedge host_reset_n) begin
        if (!host_reset_n)
            capture_clear_n <= 1'b1;
        else if (command_start)
            capture_clear_n <= 1'b1;
        else if (state == GAP && gap_count)
            capture_clear_n <= 1'b0;
    end

    // No asynchronous reset here: the handshake decides when the capture's pointer clears.
    always @(posedge host_clock) begin
        if (host_clear)
            capture_reset_n <= 1'b0;
        else if (state == IDLE)
            capture_reset_n <= 1'b1;
    end

    // idle report
    always @(posedge host_clock or negedge host_reset_n) begin
        if (!host_reset_n)
            sequencer_idle <= 1'b1;
        else
            sequencer_idle <= (state == IDLE) & ~command_valid;
    end

    cld_sync u_idle_sync (
        .clock   (core_clk),
        .reset_n (core_reset_n),
        .d       (sequencer_idle),
        .q       (flash_idle)
    );

endmodule
