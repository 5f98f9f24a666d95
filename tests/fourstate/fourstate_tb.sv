// Control outputs after both resets at their minimum length, from an unknown start

module fourstate_tb;

  import cld_tb_pkg::*;

  localparam real CORE_PERIOD_NS = 8.51;
  localparam real HOST_PERIOD_NS = 10.0;
  localparam int RESET_CYCLES = 32;
  localparam int SETTLE_CYCLES = 4;
  localparam real AFTER_READY_NS = 2000.0;
  localparam real LIMIT_NS = 100000.0;

  logic core_clk = 1'b0;
  logic host_clk = 1'b0;
  logic core_rst_n = 1'bx;
  logic host_rst_n = 1'bx;
  logic test_mode = 1'bx;
  logic scan_en = 1'bx;
  logic bist_en = 1'bx;
  logic host_req = 1'bx;
  logic [19:0] host_addr = 'x;

  wire        host_ready;
  wire        host_rclk;
  wire        host_rvalid;
  wire        host_rerr;
  wire [31:0] host_rdata;
  wire        flash_sck;
  wire        flash_cs_n;
  wire        flash_dqs;
  wire [7:0]  flash_dq;

  cld_chip dut (
    .host_clk   (host_clk),
    .host_rst_n (host_rst_n),
    .host_req   (host_req),
    .host_addr  (host_addr),
    .host_ready (host_ready),
    .host_rclk  (host_rclk),
    .host_rvalid(host_rvalid),
    .host_rerr  (host_rerr),
    .host_rdata (host_rdata),
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .bist_en    (bist_en),
    .flash_sck  (flash_sck),
    .flash_cs_n (flash_cs_n),
    .flash_dqs  (flash_dqs),
    .flash_dq   (flash_dq)
  );

  cld_flash_model u_flash (
    .flash_sck (flash_sck),
    .flash_cs_n(flash_cs_n),
    .flash_dq  (flash_dq),
    .flash_dqs (flash_dqs)
  );

  // The clocks start apart, so the two reset releases fall at unrelated phases.
  initial begin
    #1.7;
    forever #(CORE_PERIOD_NS / 2.0) core_clk = ~core_clk;
  end

  initial begin
    #4.3;
    forever #(HOST_PERIOD_NS / 2.0) host_clk = ~host_clk;
  end

  // the pins under test; the flash data pads' output enable is the pads' own pin
  wire [7:0] dq_enable = {dut.u_pad_flash_dq_7.c2p_en, dut.u_pad_flash_dq_6.c2p_en, dut.u_pad_flash_dq_5.c2p_en,
                          dut.u_pad_flash_dq_4.c2p_en, dut.u_pad_flash_dq_3.c2p_en, dut.u_pad_flash_dq_2.c2p_en,
                          dut.u_pad_flash_dq_1.c2p_en, dut.u_pad_flash_dq_0.c2p_en};
  wire [14:0] controls = {dq_enable, host_ready, host_rvalid, host_rerr, flash_cs_n, flash_sck, host_rclk, 1'b0};
  string names[15] = '{"-", "host_rclk", "flash_sck", "flash_cs_n", "host_rerr", "host_rvalid", "host_ready",
                       "flash_dq[0] enable", "flash_dq[1] enable", "flash_dq[2] enable", "flash_dq[3] enable",
                       "flash_dq[4] enable", "flash_dq[5] enable", "flash_dq[6] enable", "flash_dq[7] enable"};

  bit checking;
  int unknown_samples [15];
  realtime first_unknown [15];
  realtime known_from [15] = '{default: -1.0};
  realtime asserted_at;
  realtime released_at;
  realtime ready_at = -1.0;

  // Every change of a pin is judged, and each clock edge too, so a pin that stays unknown is counted.
  always @(controls or posedge core_clk or posedge host_clk) begin
    for (int i = 1; i < 15; i++) begin
      if ($isunknown(controls[i])) begin
        known_from[i] = -1.0;
        if (checking) begin
          if (unknown_samples[i] == 0)
            first_unknown[i] = $realtime;
          unknown_samples[i]++;
        end
      end else if (known_from[i] < 0.0) begin
        known_from[i] = $realtime;
      end
    end
  end

  always @(posedge host_ready)
    if (checking && ready_at < 0.0)
      ready_at = $realtime;

  initial begin
    string flash_file;
    int unknown_pins;
    flash_file = "tests/cases/flash.hex";
    if ($value$plusargs("flash_hex=%s", flash_file))
      ;
    load_image(flash_file, "");

    // both resets low together for 32 rising edges of each clock, every other input at rest
    #3.0;
    core_rst_n = 1'b0;
    host_rst_n = 1'b0;
    asserted_at = $realtime;
    test_mode = 1'b0;
    scan_en = 1'b0;
    bist_en = 1'b0;
    host_req = 1'b0;
    host_addr = '0;
    u_flash.armed = 1;
    fork
      repeat (RESET_CYCLES) @(posedge core_clk);
      repeat (RESET_CYCLES) @(posedge host_clk);
    join
    #1.1;
    core_rst_n = 1'b1;
    host_rst_n = 1'b1;
    released_at = $realtime;

    repeat (SETTLE_CYCLES) @(posedge host_clk);
    checking = 1;

    // through the dictionary load, until host_ready has been high for a while
    while (ready_at < 0.0 && $realtime < released_at + LIMIT_NS)
      #100.0;
    if (ready_at >= 0.0)
      #(AFTER_READY_NS);

    unknown_pins = 0;
    for (int i = 1; i < 15; i++) begin
      if (unknown_samples[i] > 0) begin
        unknown_pins++;
        $display("FOURSTATE ERROR %s unknown in %0d samples, first at %0.3f ns, %0.1f ns after the resets ended",
                 names[i], unknown_samples[i], first_unknown[i], first_unknown[i] - released_at);
      end else begin
        $display("NOTE %s known from %0.1f ns after the resets fell", names[i], known_from[i] - asserted_at);
      end
    end
    $display("NOTE flash: %0d dictionary reads, %0d reads in all", u_flash.dictionary_reads, u_flash.reads);
    if (ready_at < 0.0)
      $display("FOURSTATE FAIL host_ready did not rise within %0.0f ns of the reset release", LIMIT_NS);
    else if (u_flash.dictionary_reads != 1)
      $display("FOURSTATE FAIL %0d dictionary reads before host_ready rose, not 1", u_flash.dictionary_reads);
    else if (unknown_pins > 0 || errors > 0)
      $display("FOURSTATE FAIL %0d control outputs unknown after the reset, %0d flash model errors", unknown_pins,
               errors);
    else
      $display("FOURSTATE PASS control outputs known from %0d host cycles after the reset release to %0.1f us, %s",
               SETTLE_CYCLES, $realtime / 1000.0, $sformatf("host_ready up at %0.1f us", ready_at / 1000.0));
    $finish;
  end

endmodule
