// Critical-word latency of single misses on an idle chip

module cld_latency_tb;

  import cld_tb_pkg::*;

  // clocks and pins
  real core_period_ns = 8.51;
  real host_period_ns = 10.0;
  real core_phase_ns = 1.3;
  real host_phase_ns = 2.7;

  logic core_clk;
  logic host_clk;
  logic core_rst_n;
  logic host_rst_n;
  logic test_mode;
  logic scan_en;
  logic bist_en;

  wire        host_req;
  wire [19:0] host_addr;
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

  cld_host_model u_host (
    .host_clk   (host_clk),
    .host_rclk  (host_rclk),
    .host_req   (host_req),
    .host_addr  (host_addr),
    .host_ready (host_ready),
    .host_rvalid(host_rvalid),
    .host_rerr  (host_rerr),
    .host_rdata (host_rdata)
  );

  // run settings
  string flash_file = "tests/cases/flash.hex";
  string host_file = "tests/cases/host.hex";
  real timeout_ns = 5000.0;
  int flip_case = -1;
  int phases = 4;

  localparam real RESET_NS = 400.0;
  localparam real READY_LIMIT_NS = 100000.0;
  localparam int QUIET_CYCLES = 40;
  localparam int LINES_START = 32'h02_1000;

  initial begin
    if ($value$plusargs("period_ns=%f", core_period_ns))
      ;
    if ($value$plusargs("flash_hex=%s", flash_file))
      ;
    if ($value$plusargs("host_hex=%s", host_file))
      ;
    if ($value$plusargs("timeout_ns=%f", timeout_ns))
      ;
    if ($value$plusargs("flip_case=%d", flip_case))
      ;
    if ($value$plusargs("phases=%d", phases))
      ;
    if (phases < 1)
      phases = 1;
  end

  // A one-off stretch of a low phase moves the core clock against the host clock, so that each
  // repeat of a case captures its request at another point of the core cycle.
  real core_stretch_ns;
  realtime core_rise_time;

  initial begin
    core_clk = 0;
    #(core_phase_ns);
    forever begin
      #(core_period_ns / 2.0);
      core_clk = 1;
      core_rise_time = $realtime;
      #(core_period_ns / 2.0);
      core_clk = 0;
      if (core_stretch_ns > 0.0) begin
        #(core_stretch_ns);
        core_stretch_ns = 0.0;
      end
    end
  end

  initial begin
    host_clk = 0;
    #(host_phase_ns);
    forever
      #(host_period_ns / 2.0) host_clk = ~host_clk;
  end

  // Pins as the next rising edge of host_clk captures them. The host drives 1 ns after a rise and the
  // chip's registers change at the rise, so the middle of the cycle sees what the next edge takes.
  logic        sampled_req;
  logic        sampled_ready;
  logic        sampled_valid;
  logic [19:0] sampled_address;
  logic [31:0] sampled_data;

  always @(negedge host_clk) begin
    sampled_req = host_req;
    sampled_ready = host_ready;
    sampled_valid = host_rvalid;
    sampled_address = host_addr;
    sampled_data = host_rdata;
  end

  // case under way
  bit measuring;
  bit captured;
  bit word_seen;
  logic [19:0] case_address;
  logic [31:0] first_word;
  realtime capture_time;
  realtime word_time;
  realtime first_read_time;
  realtime cs_fell_time;
  realtime line_read_start;
  realtime line_read_end;
  int reads_seen;

  // capture edge and critical-word edge
  always @(posedge host_clk) begin
    if (measuring && !captured && sampled_req === 1'b1) begin
      if (sampled_ready !== 1'b1)
        bench_error($sformatf("request 0x%05h captured with host_ready low", sampled_address));
      if (sampled_address !== case_address)
        bench_error($sformatf("captured address 0x%05h, expected 0x%05h", sampled_address, case_address));
      captured = 1;
      capture_time = $realtime;
    end else if (measuring && captured && !word_seen && sampled_valid === 1'b1) begin
      word_seen = 1;
      word_time = $realtime;
      first_word = sampled_data;
    end
  end

  // flash reads of the case
  always @(negedge flash_cs_n)
    if (measuring && captured) begin
      cs_fell_time = $realtime;
      if (reads_seen == 0)
        first_read_time = $realtime;
      reads_seen++;
    end

  always @(u_flash.read_ended)
    if (measuring && captured && reads_seen > 0 && u_flash.last_address >= LINES_START) begin
      line_read_start = cs_fell_time;
      line_read_end = $realtime;
    end

  // results over every case and phase
  real latencies[$];
  bit index_hits[$];

  task automatic host_cycles(int count);
    repeat (count) @(posedge host_clk);
  endtask

  task automatic stop_run();
    run_over = 1;
    if (errors == 0) begin
      $display("PASS");
      $finish;
    end else begin
      $display("FAIL: %0d errors", errors);
      $fatal(1, "latency bench failed");
    end
  endtask

  task automatic wait_ready();
    realtime start;
    start = $realtime;
    while (u_host.ready_seen[3:0] !== 4'hF) begin
      @(posedge host_clk);
      if ($realtime - start > READY_LIMIT_NS) begin
        bench_error($sformatf("host_ready still low %0.0f ns after a reset", READY_LIMIT_NS));
        stop_run();
      end
    end
  endtask

  // Every response owed is whole and the flash is deselected, then the chip gets some cycles to finish its fill.
  task automatic settle(realtime start);
    while (!u_host.idle() || flash_cs_n !== 1'b1) begin
      @(posedge host_clk);
      if ($realtime - start > timeout_ns) begin
        bench_error($sformatf("time-out: fetch not answered within %0.0f ns", timeout_ns));
        stop_run();
      end
    end
    host_cycles(QUIET_CYCLES);
  endtask

  // A core reset invalidates the line and index caches, so every measurement starts from the same empty state.
  task automatic restart_core();
    u_host.reset_asserted();
    u_flash.reset_time = $realtime;
    core_rst_n = 0;
    #(RESET_NS);
    core_rst_n = 1;
    wait_ready();
    host_cycles(QUIET_CYCLES);
  endtask

  task automatic power_up();
    core_rst_n = 0;
    host_rst_n = 0;
    bist_en = 0;
    test_mode = 0;
    scan_en = 0;
    #(RESET_NS);
    core_rst_n = 1;
    host_rst_n = 1;
    u_flash.armed = 1;
    u_host.armed = 1;
    u_host.check_unknown = 1;
    wait_ready();
  endtask

  // another good line of the same group, to load the index entry
  function automatic int sibling_line(int line);
    for (int step = 1; step < 16; step++) begin
      int other;
      other = (line & ~15) | ((line + step) & 15);
      if (line_good(other))
        return other;
    end
    return -1;
  endfunction

  // one fetch from an empty cache
  task automatic measure_once(input int number, input int line, input int word, input bit index_hit,
                              input real after_rise_ns, output bit measured);
    logic [255:0] line_bytes;
    logic [31:0] expected;
    int made;
    realtime planned;
    real stretch;

    measured = 0;
    restart_core();
    if (index_hit) begin
      u_host.fetch(20'(sibling_line(line) * 8));
      settle($realtime);
    end

    captured = 0;
    word_seen = 0;
    reads_seen = 0;
    line_read_start = 0;
    line_read_end = 0;
    u_flash.flip_address = number == flip_case ? line_start(line) + line_length(line) - 1 : -1;
    // The host model drives a request queued at a fall of host_clk after the next rise, so it is captured
    // one and a half cycles after the fall. The core clock is stretched now to put that capture
    // after_rise_ns after a core_clk rise.
    @(negedge host_clk);
    planned = $realtime + 5.5 * host_period_ns;
    stretch = planned - after_rise_ns - core_rise_time;
    core_stretch_ns = stretch - core_period_ns * $floor(stretch / core_period_ns);
    host_cycles(4);
    @(negedge host_clk);
    case_address = 20'(line * 8 + word);
    measuring = 1;
    u_host.fetch(case_address);
    settle($realtime);
    measuring = 0;
    u_flash.flip_address = -1;

    // checks
    void'(expected_line(line, line_bytes, made));
    expected = line_bytes[32 * word +: 32];
    if (!captured || !word_seen) begin
      bench_error($sformatf("case %0d: no capture or no critical word seen", number));
      return;
    end
    if (capture_time != planned)
      bench_error($sformatf("case %0d: request captured at %0.3f ns, planned for %0.3f ns", number, capture_time,
                            planned));
    if (first_word !== expected)
      bench_error($sformatf("case %0d: critical word %0d of line 0x%05h is %08h, expected %08h", number, word, line,
                            first_word, expected));
    if (reads_seen != (index_hit ? 1 : 2) || line_read_end == 0) begin
      bench_error($sformatf("case %0d: %0d flash reads, expected %0d", number, reads_seen, index_hit ? 1 : 2));
      return;
    end
    measured = 1;
  endtask

  // one case at every phase, as one row of means
  task automatic measure(int number, int line, int word, bit index_hit);
    bit measured;
    int count;
    int cycles;
    int fewest;
    int most;
    real latency_ns;
    real latency_total;
    real to_read_total;
    real line_read_total;
    real after_read_total;

    fewest = 1 << 30;
    most = 0;
    for (int phase = 0; phase < phases; phase++) begin
      measure_once(number, line, word, index_hit, (phase + 0.5) * core_period_ns / phases, measured);
      if (!measured)
        continue;
      latency_ns = word_time - capture_time;
      cycles = int'(latency_ns / host_period_ns);
      if (cycles < fewest)
        fewest = cycles;
      if (cycles > most)
        most = cycles;
      latency_total += latency_ns;
      to_read_total += first_read_time - capture_time;
      line_read_total += line_read_end - line_read_start;
      after_read_total += word_time - line_read_end;
      latencies.push_back(latency_ns);
      index_hits.push_back(index_hit);
      count++;
    end
    if (count == 0)
      return;
    $display("ROW %4d  %7.2f  0x%05h  %4d  %s  %6d  %10d  %10.1f  %11.1f  %11s  %10.1f  %12.1f  %13.1f", number,
             core_period_ns, line, word, index_hit ? "  hit" : " miss", line_length(line), read_count(line),
             latency_total / count, latency_total / count / host_period_ns, $sformatf("%0d-%0d", fewest, most),
             to_read_total / count, line_read_total / count, after_read_total / count);
  endtask

  // summary of one grade
  function automatic void summarize();
    real total;
    real worst;
    real hit_total;
    real miss_total;
    int hits;
    foreach (latencies[i]) begin
      total += latencies[i];
      if (latencies[i] > worst)
        worst = latencies[i];
      if (index_hits[i]) begin
        hit_total += latencies[i];
        hits++;
      end else begin
        miss_total += latencies[i];
      end
    end
    if (latencies.size() == 0 || hits == 0 || hits == latencies.size())
      return;
    $display("SUMMARY core_clk %0.2f ns: %0d fetches, mean %0.1f ns (%0.1f host cycles), worst %0.1f ns (%0d host cycles); mean %0.1f ns on an index hit, %0.1f ns on an index miss",
             core_period_ns, latencies.size(), total / latencies.size(), total / latencies.size() / host_period_ns,
             worst, int'(worst / host_period_ns), hit_total / hits, miss_total / (latencies.size() - hits));
  endfunction

  // Lines of these compressed lengths at even flash starts, each at critical word 0 and 7, after an index miss
  // and after an index hit.
  int lengths[] = '{5, 16, 32, 48, 63};

  initial begin
    int number;
    int line;
    #0.01;
    load_image(flash_file, host_file);
    $display("NOTE core_clk %0.2f ns, host_clk %0.1f ns, %0d core phases a case, flash latency %0.1f ns, strobe skew %0.1f ns",
             core_period_ns, host_period_ns, phases, u_flash.latency_ns, u_flash.skew_ns);
    power_up();

    $display("ROW case  core_ns  line     word  index  length  read_bytes  latency_ns  host_cycles  cycle_range  to_read_ns  line_read_ns  after_read_ns");
    number = 0;
    foreach (lengths[i]) begin
      line = line_of_length(lengths[i], 0);
      if (line < 0 || !line_good(line) || sibling_line(line) < 0) begin
        bench_error($sformatf("image has no good line of length %0d at an even start with a good sibling", lengths[i]));
        continue;
      end
      for (int index_hit = 0; index_hit < 2; index_hit++)
        for (int word = 0; word < 8; word += 7) begin
          measure(number, line, word, index_hit[0]);
          number++;
          if (errors != 0)
            stop_run();
        end
    end

    summarize();
    stop_run();
  end

endmodule
