// Dictionary load from flash into the two dictionary banks.
// After a core reset, and on reload after BIST, the loader queues one 4096-byte read at flash address 0 and writes each
// doubleword into the even or odd bank as its fourth pair arrives. A host flush during the load drops it, and the load
// starts again from the beginning once enable returns.
module cld_dict_load (
    input  wire        clock,
    input  wire        reset_n,
    input  wire        flush,
    input  wire        reload,
    input  wire        enable,
    output reg         loaded,
    output wire        loading,
    output wire        command_push,
    output wire [23:0] command_address,
    output wire [12:0] command_count,
    input  wire        command_full,
    input  wire        fdata_valid,
    input  wire [15:0] fdata_pair,
    output reg         dict_write,
    output reg         dict_odd,
    output reg  [7:0]  dict_address,
    output reg  [63:0] dict_data
);

    localparam [1:0] IDLE    = 2'd0;
    localparam [1:0] REQUEST = 2'd1;
    localparam [1:0] RECEIVE = 2'd2;

    reg  [1:0]  state;
    reg  [10:0] pair_count;
    wire        last_pair;
    wire        doubleword_done;

    assign loading         = (state == RECEIVE);
    assign command_push    = (state == REQUEST) & enable & ~command_full;
    assign command_address = 24'h000000;
    assign command_count   = 13'd4096;

    assign last_pair       = (pair_count == 11'd2047);
    assign doubleword_done = (pair_count[1:0] == 2'd3);

    // load state
    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            state  <= IDLE;
            loaded <= 1'b0;
        end else if (flush) begin
            state <= IDLE;
        end else if (reload) begin
            state  <= IDLE;
            loaded <= 1'b0;
        end else begin
            case (state)
                IDLE: begin
                    if (!loaded)
                        state <= REQUEST;
                end
                REQUEST: begin
                    if (command_push)
                        state <= RECEIVE;
                end
                RECEIVE: begin
                    if (fdata_valid && last_pair) begin
                        state  <= IDLE;
                        loaded <= 1'b1;
                    end
                end
                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

    always @(posedge clock or negedge reset_n) begin
        if (!reset_n)
            pair_count <= 11'd0;
        else if (state != RECEIVE)
            pair_count <= 11'd0;
        else if (fdata_valid)
            pair_count <= pair_count + 11'd1;
    end

    // doubleword assembly, first pair in the low bits
    always @(posedge clock) begin
        if (loading && fdata_valid)
            dict_data <= {fdata_pair, dict_data[63:16]};
    end

    // bank write one cycle after the fourth pair
    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            dict_write   <= 1'b0;
            dict_odd     <= 1'b0;
            dict_address <= 8'd0;
        end else begin
            dict_write <= loading & fdata_valid & doubleword_done & ~flush;
            if (loading && fdata_valid && doubleword_done) begin
                dict_odd     <= pair_count[2];
                dict_address <= pair_count[10:3];
            end
        end
    end

endmodule
