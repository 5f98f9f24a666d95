// Scan shift through every chain of a stitched netlist at 25 MHz

module scan_tb;

  localparam int CHAINS = 8;
  localparam real PERIOD_NS = 40.0;
  localparam int TAIL = 256;

  logic core_clk = 1'b0;
  logic host_clk = 1'b0;
  logic flash_dqs = 1'b0;
  logic core_rst_n = 1'b1;
  logic host_rst_n = 1'b1;
  logic test_mode = 1'b1;
  logic scan_en = 1'b1;
  logic bist_en = 1'b0;
  logic host_req = 1'b0;
  logic [19:0] host_addr = '0;

  wire        host_ready;
  wire        host_rclk;
  wire        host_rvalid;
  wire        host_rerr;
  wire [31:0] host_rdata;
  wire        flash_sck;
  wire        flash_cs_n;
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

  // The functional clocks keep running at their own rates, so a chain flop that still follows one of them
  // breaks its chain.
  always #5.0 host_clk = ~host_clk;
  always #10.0 flash_dqs = ~flash_dqs;

  int length [CHAINS];
  bit inverted [CHAINS];
  int shifts;
  bit pattern [CHAINS][$];
  logic observed [CHAINS][$];
  int failures;

  // pseudo-random bits, a different sequence on each chain
  function automatic void make_patterns();
    logic [31:0] state;
    for (int chain = 0; chain < CHAINS; chain++) begin
      state = 32'h9E37_79B9 ^ (32'h0101_0101 * (chain + 1));
      for (int bit_index = 0; bit_index < shifts; bit_index++) begin
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        pattern[chain].push_back(state[0]);
      end
    end
  endfunction

  // the smallest shift count at which the chain's output repeats its input to the end of the run
  function automatic int delay_seen(int chain);
    bit agrees;
    for (int delay = 0; delay <= shifts - TAIL; delay++) begin
      agrees = 1;
      for (int t = delay; t < shifts && agrees; t++)
        if (observed[chain][t] !== (pattern[chain][t - delay] ^ inverted[chain]))
          agrees = 0;
      if (agrees)
        return delay;
    end
    return -1;
  endfunction

  initial begin
    int longest;
    int seen;
    longest = 0;
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) || length[chain] < 1) begin
        $display("SCAN FAIL no length for chain %0d", chain);
        $finish;
      end
      inverted[chain] = $test$plusargs($sformatf("inverted%0d", chain));
      if (length[chain] > longest)
        longest = length[chain];
    end
    shifts = longest + TAIL;
    make_patterns();

    // Each bit is applied and each output strobed late in the low phase, before the rising edge, so a
    // falling-edge flop at a chain's head takes its bit in the same shift as a rising-edge one would.
    #(PERIOD_NS / 2.0);
    for (int t = 0; t < shifts; t++) begin
      #(PERIOD_NS / 4.0);
      for (int chain = 0; chain < CHAINS; chain++) begin
        observed[chain].push_back(host_rdata[chain]);
        host_addr[chain] = pattern[chain][t];
      end
      #(PERIOD_NS / 4.0);
      core_clk = 1'b1;
      #(PERIOD_NS / 2.0);
      core_clk = 1'b0;
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      seen = delay_seen(chain);
      if (seen == length[chain])
        $display("chain %0d: %0d flops, pattern out after %0d shifts, %0d bits compared", chain, length[chain], seen,
                 shifts - seen);
      else begin
        failures++;
        if (seen < 0)
          $display("SCAN FAIL chain %0d: %0d flops, the pattern never came out whole", chain, length[chain]);
        else
          $display("SCAN FAIL chain %0d: %0d flops, pattern out after %0d shifts", chain, length[chain], seen);
      end
    end
    if (failures == 0)
      $display("SCAN PASS %0d chains, %0d shifts at %0.0f ns", CHAINS, shifts, PERIOD_NS);
    $finish;
  end

endmodule
