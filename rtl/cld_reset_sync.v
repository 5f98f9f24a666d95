// Reset synchronizer, bypassed in scan
module cld_reset_sync (
    input  wire clock,
    input  wire reset_n_in,
    input  wire test_mode,
    output wire reset_n_out
);

    reg stage1;
    reg stage2;

    // asynchronous assertion, release on the second edge
    always @(posedge clock or negedge reset_n_in) begin
        if (!reset_n_in) begin
            stage1 <= 1'b0;
            stage2 <= 1'b0;
        end else begin
            stage1 <= 1'b1;
            stage2 <= stage1;
        end
    end

    // A kit mux, so that synthesis cannot merge the raw reset into the logic it resets
    cld_reset_mux u_bypass (
        .reset0    (stage2),
        .reset1    (reset_n_in),
        .select    (test_mode),
        .reset_out (reset_n_out)
    );

endmodule
