// Host port: request capture, the two host crossings and the output registers.
// Requests are captured at the pads and pushed into an 8-entry crossing to the core one cycle later.
// host_ready leaves room for four requests after it falls at the pin.
// Response words cross in a 16-entry FIFO and leave one per host cycle from registers beside the pads.
module cld_host_if (
    input  wire        host_clock,
    input  wire        host_reset_n,
    input  wire        host_clear,
    input  wire        host_run,
    input  wire        core_clk,
    input  wire        core_reset_n,
    input  wire        core_clear,
    input  wire        core_run,

    input  wire        host_req,
    input  wire [19:0] host_addr,
    output reg         host_ready,
    output wire        host_rclk,
    output reg         host_rvalid,
    output reg         host_rerr,
    output reg  [31:0] host_rdata,

    input  wire        core_ready,
    output wire        req_valid,
    output wire [19:0] req_address,
    input  wire        req_pop,
    input  wire        resp_push,
    input  wire [31:0] resp_word,
    input  wire        resp_error,
    output reg         resp_room
);

    localparam CREDIT_LIMIT = 2;
    localparam RESPONSE_DEPTH = 16;

    reg         request_captured;
    reg  [19:0] address_captured;
    wire [3:0]  request_used;
    wire        request_valid;
    wire        core_ready_seen;
    wire [4:0]  response_used;
    wire        response_valid;
    wire [32:0] response_entry;
    wire        response_pop;
    wire        response_push;
    wire [4:0]  response_committed;

    // request capture at the pads
    always @(posedge host_clock or negedge host_reset_n) begin
        if (!host_reset_n)
            request_captured <= 1'b0;
        else
            request_captured <= host_req;
    end

    always @(posedge host_clock) begin
        address_captured <= host_addr;
    end

    // request crossing
    cld_async_fifo #(
        .WIDTH        (20),
        .ADDRESS_BITS (3)
    ) u_request_fifo (
        .write_clock (host_clock),
        .write_clear (host_clear),
        .write_push  (request_captured & host_run),
        .write_data  (address_captured),
        .write_used  (request_used),
        .read_clock  (core_clk),
        .read_clear  (core_clear),
        .read_pop    (req_pop & core_run),
        .read_valid  (request_valid),
        .read_data   (req_address)
    );

    assign req_valid = request_valid & core_run;

    // credit
    cld_sync u_core_ready_sync (
        .clock   (host_clock),
        .reset_n (host_reset_n),
        .d       (core_ready),
        .q       (core_ready_seen)
    );

    // Not yet counted here are the capture at this edge, the one at the next edge while host_ready is
    // still high at the pin, and four after it falls, so CREDIT_LIMIT + 6 must not exceed the 8 entries.
    always @(posedge host_clock or negedge host_reset_n) begin
        if (!host_reset_n)
            host_ready <= 1'b0;
        else
            host_ready <= host_run & core_ready_seen & ({1'b0, request_used} + request_captured <= CREDIT_LIMIT);
    end

    // response crossing
    assign response_push = resp_push & resp_room & core_run;

    cld_async_fifo #(
        .WIDTH        (33),
        .ADDRESS_BITS (4)
    ) u_response_fifo (
        .write_clock (core_clk),
        .write_clear (core_clear),
        .write_push  (response_push),
        .write_data  ({resp_error, resp_word}),
        .write_used  (response_used),
        .read_clock  (host_clock),
        .read_clear  (host_clear),
        .read_pop    (response_pop),
        .read_valid  (response_valid),
        .read_data   (response_entry)
    );

    assign response_committed = response_used + response_push;

    always @(posedge core_clk or negedge core_reset_n) begin
        if (!core_reset_n)
            resp_room <= 1'b0;
        else
            resp_room <= core_run & (response_committed < RESPONSE_DEPTH);
    end

    // output registers
    assign response_pop = response_valid & host_run;

    always @(posedge host_clock or negedge host_reset_n) begin
        if (!host_reset_n) begin
            host_rvalid <= 1'b0;
            host_rerr <= 1'b0;
            host_rdata <= 32'd0;
        end else begin
            host_rvalid <= response_pop;
            if (response_pop) begin
                host_rerr <= response_entry[32];
                host_rdata <= response_entry[31:0];
            end
        end
    end

    // forwarded clock
    cld_clock_buffer u_rclk_buffer (
        .clock_in  (host_clock),
        .clock_out (host_rclk)
    );

endmodule
