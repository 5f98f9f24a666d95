// Memory BIST controller: one March C- pass over all nine SRAMs at once, one operation a cycle.
// The elements are up(w0), up(r0,w1), up(r1,w0), down(r0,w1), down(r1,w0), up(r0) over 512 addresses.
// Operations go out as registered march_* signals to the collars, which drive the macros and compare.
// After the last operation the controller waits for the collars' compare pipelines, then latches their fail flags.
module cld_bist (
    input  wire        clock,
    input  wire        reset_n,

    input  wire        start,
    output reg         busy,
    output reg         done,
    output wire [31:0] status_word,

    // to every collar
    output reg         march_enable,
    output reg         march_read,
    output reg         march_write,
    output reg  [8:0]  march_address,
    output reg         march_value,
    output reg         march_clear,

    input  wire [8:0]  collar_fail
);

    localparam [1:0] STATE_IDLE = 2'd0;
    localparam [1:0] STATE_RUN = 2'd1;
    localparam [1:0] STATE_DRAIN = 2'd2;
    localparam [1:0] STATE_DONE = 2'd3;

    // The last read reaches the fail flags five cycles after it leaves here (collar register, macro,
    // read register, compare); three more cycles leave room for a register on the long fail wires.
    localparam [3:0] DRAIN_CYCLES = 4'd8;

    reg [1:0] state;
    reg [2:0] element;
    reg       second;
    reg [8:0] address;
    reg [3:0] drain_count;
    reg       complete;
    reg [8:0] fail_flags;
    reg       pass;

    // operation of the current step
    wire two_operations = (element != 3'd0) & (element != 3'd5);
    wire descending = (element == 3'd3) | (element == 3'd4);
    wire first_value = (element == 3'd2) | (element == 3'd4);
    wire operation_write = (element == 3'd0) | second;
    wire operation_value = first_value ^ second;

    wire element_end = descending ? (address == 9'd0) : (address == 9'd511);
    wire step_end = ~two_operations | second;
    wire last_step = (element == 3'd5) & element_end & step_end;
    wire [2:0] next_element = element + 3'd1;
    wire next_descending = (next_element == 3'd3) | (next_element == 3'd4);

    wire abort = ~start & (state == STATE_RUN);
    wire drain_end = (state == STATE_DRAIN) & (drain_count == 4'd1);
    wire finish = drain_end & complete & start;

    // sequence
    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            state <= STATE_IDLE;
            element <= 3'd0;
            second <= 1'b0;
            address <= 9'd0;
            drain_count <= 4'd0;
            complete <= 1'b0;
        end else begin
            case (state)
                STATE_IDLE: begin
                    element <= 3'd0;
                    second <= 1'b0;
                    address <= 9'd0;
                    complete <= 1'b0;
                    if (start)
                        state <= STATE_RUN;
                end

                STATE_RUN: begin
                    if (abort | last_step) begin
                        state <= STATE_DRAIN;
                        drain_count <= DRAIN_CYCLES;
                    end
                    if (last_step & ~abort)
                        complete <= 1'b1;

                    if (!step_end) begin
                        second <= 1'b1;
                    end else begin
                        second <= 1'b0;
                        if (element_end) begin
                            element <= next_element;
                            address <= next_descending ? 9'd511 : 9'd0;
                        end else if (descending) begin
                            address <= address - 9'd1;
                        end else begin
                            address <= address + 9'd1;
                        end
                    end
                end

                STATE_DRAIN: begin
                    drain_count <= drain_count - 4'd1;
                    if (drain_end)
                        state <= finish ? STATE_DONE : STATE_IDLE;
                end

                default: begin
                    if (!start)
                        state <= STATE_IDLE;
                end
            endcase
        end
    end

    // operations to the collars
    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            march_enable <= 1'b0;
            march_read <= 1'b0;
            march_write <= 1'b0;
            march_address <= 9'd0;
            march_value <= 1'b0;
            march_clear <= 1'b0;
        end else begin
            march_enable <= (state == STATE_RUN) & ~abort;
            march_read <= (state == STATE_RUN) & ~abort & ~operation_write;
            march_write <= (state == STATE_RUN) & ~abort & operation_write;
            march_address <= address;
            march_value <= operation_value;
            march_clear <= (state == STATE_IDLE) & start;
        end
    end

    // result
    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            busy <= 1'b0;
            done <= 1'b0;
            pass <= 1'b0;
            fail_flags <= 9'd0;
        end else begin
            busy <= ((state == STATE_IDLE) & start) | (state == STATE_RUN) | ((state == STATE_DRAIN) & ~drain_end);
            done <= finish | ((state == STATE_DONE) & start);
            if (finish) begin
                fail_flags <= collar_fail;
                pass <= ~|collar_fail;
            end
        end
    end

    assign status_word = {done, pass, 21'd0, fail_flags};

endmodule
