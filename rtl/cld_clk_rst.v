// Clocks, resets and the flush handshake between the host and core domains.
// Each domain sends its synchronized reset to the other, which echoes it back, and a domain clears its
// side of the crossings only once its own reset has come back as seen. The other side holds its own pointers
// clear while it sees that reset, so both sides restart from zero and no stale word is read.
// The host domain's logic also takes core_rst_n through a synchronizer of its own, so that its ports stop at once.
// In scan every flop takes core_clk and the reset synchronizers pass the raw resets.
module cld_clk_rst (
    input  wire core_clk,
    input  wire host_clk,
    input  wire flash_dqs,
    input  wire core_rst_n,
    input  wire host_rst_n,
    input  wire test_mode,
    input  wire bist_en,

    output wire host_clock,
    output wire strobe_clock,
    output wire core_reset_n,
    output wire host_reset_n,
    output wire core_clear,
    output wire core_run,
    output wire host_clear,
    output wire host_run,
    output wire host_flush,
    output wire bist_mode
);

    wire host_pin_reset_n;
    wire core_pin_reset_n;
    wire host_active_seen;
    wire host_active_echo;
    wire core_active_seen;
    wire core_active_echo;

    // test clock muxes
    cld_clock_mux u_host_clock_mux (
        .clock0    (host_clk),
        .clock1    (core_clk),
        .select    (test_mode),
        .clock_out (host_clock)
    );

    cld_clock_mux u_strobe_clock_mux (
        .clock0    (flash_dqs),
        .clock1    (core_clk),
        .select    (test_mode),
        .clock_out (strobe_clock)
    );

    // reset synchronizers
    cld_reset_sync u_core_reset_sync (
        .clock       (core_clk),
        .reset_n_in  (core_rst_n),
        .test_mode   (test_mode),
        .reset_n_out (core_reset_n)
    );

    cld_reset_sync u_host_reset_sync (
        .clock       (host_clock),
        .reset_n_in  (host_rst_n),
        .test_mode   (test_mode),
        .reset_n_out (host_pin_reset_n)
    );

    cld_reset_sync u_core_reset_host_sync (
        .clock       (host_clock),
        .reset_n_in  (core_rst_n),
        .test_mode   (test_mode),
        .reset_n_out (core_pin_reset_n)
    );

    // Host-domain logic takes either reset. The handshake below takes host_rst_n's alone, because the host
    // side must not clear its pointers on a core reset before the core side has cleared its own.
    assign host_reset_n = host_pin_reset_n & core_pin_reset_n;

    // Handshake synchronizers have no reset: each must keep working while its own domain is in reset,
    // so that the flush finishes inside the minimum reset length.
    cld_sync u_host_active_sync (
        .clock   (core_clk),
        .reset_n (1'b1),
        .d       (host_pin_reset_n),
        .q       (host_active_seen)
    );

    cld_sync u_host_active_echo (
        .clock   (host_clock),
        .reset_n (1'b1),
        .d       (host_active_seen),
        .q       (host_active_echo)
    );

    cld_sync u_core_active_sync (
        .clock   (host_clock),
        .reset_n (1'b1),
        .d       (core_reset_n),
        .q       (core_active_seen)
    );

    cld_sync u_core_active_echo (
        .clock   (core_clk),
        .reset_n (1'b1),
        .d       (core_active_seen),
        .q       (core_active_echo)
    );

    // crossing control
    assign host_clear = (~host_pin_reset_n & ~host_active_echo) | ~core_active_seen;
    assign host_run = host_pin_reset_n & host_active_echo & core_active_seen;
    assign core_clear = (~core_reset_n & ~core_active_echo) | ~host_active_seen;
    assign core_run = core_reset_n & core_active_echo & host_active_seen;
    assign host_flush = ~host_active_seen;

    // BIST request
    cld_sync u_bist_sync (
        .clock   (core_clk),
        .reset_n (core_reset_n),
        .d       (bist_en),
        .q       (bist_mode)
    );

endmodule
