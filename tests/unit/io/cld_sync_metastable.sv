// Two-flop synchronizer for the unit benches. With +metastable, a bit that changed less than
// WINDOW_NS before an edge enters the first stage at that edge or one edge later, at random,
// as a real first stage may.
module cld_sync #(
    parameter             WIDTH       = 1,
    parameter [WIDTH-1:0] RESET_VALUE = {WIDTH{1'b0}}
) (
    input  wire             clock,
    input  wire             reset_n,
    input  wire [WIDTH-1:0] d,
    output wire [WIDTH-1:0] q
);

    localparam real WINDOW_NS = 2.0;

    reg      [WIDTH-1:0] stage1;
    reg      [WIDTH-1:0] stage2;
    reg      [WIDTH-1:0] d_before = '0;
    realtime             changed_at [WIDTH];
    bit                  metastable = 1'b0;

    initial begin
        metastable = $test$plusargs("metastable");
        for (int i = 0; i < WIDTH; i = i + 1)
            changed_at[i] = -1000.0;
    end

    always @(d) begin
        for (int i = 0; i < WIDTH; i = i + 1)
            if (d[i] !== d_before[i])
                changed_at[i] = $realtime;
        d_before = d;
    end

    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            stage1 <= RESET_VALUE;
            stage2 <= RESET_VALUE;
        end else begin
            for (int i = 0; i < WIDTH; i = i + 1)
                if (!(metastable && $realtime - changed_at[i] < WINDOW_NS && $urandom_range(1) == 1))
                    stage1[i] <= d[i];
            stage2 <= stage1;
        end
    end

    assign q = stage2;

endmodule
