// BIST status words as the host sees them, bound into the chip's bench

module bist_status_monitor (
  input logic        bist_en,
  input logic        host_rclk,
  input logic        host_ready,
  input logic        host_rvalid,
  input logic [31:0] host_rdata
);

  localparam logic [31:0] PASS_WORD = 32'hC000_0000;

  // Pins are sampled as the host model does, at the falling edge of host_rclk. Status words start once host_ready
  // rises after the March test, which holds it low for thousands of cycles;
  // host_ready may drop for a few cycles before that by the credit rule, while owed words still leave.
  localparam int MARCH_CYCLES = 1000;

  int low_cycles;
  bit status_phase;
  int words;
  int good_words;
  logic [31:0] first_word;
  logic [31:0] first_bad;

  always @(negedge host_rclk) begin
    if (bist_en !== 1'b1) begin
      low_cycles <= 0;
      status_phase <= 0;
    end else if (host_ready !== 1'b1) begin
      low_cycles <= low_cycles + 1;
    end else if (low_cycles >= MARCH_CYCLES) begin
      status_phase <= 1;
    end else begin
      low_cycles <= 0;
    end
    if (bist_en === 1'b1 && status_phase && host_rvalid === 1'b1) begin
      if (words == 0)
        first_word = host_rdata;
      words++;
      if (host_rdata === PASS_WORD)
        good_words++;
      else if (good_words == words - 1)
        first_bad = host_rdata;
    end
  end

  function automatic string failing_srams(logic [31:0] word);
    string names[9] = '{"bank0", "bank1", "bank2", "bank3", "tag", "index0", "index1", "dict_even", "dict_odd"};
    string list = "";
    for (int i = 0; i < 9; i++)
      if (word[i] !== 1'b0)
        list = {list, " ", names[i]};
    return list == "" ? " none" : list;
  endfunction

  final begin
    if (words == 0)
      $display("BIST STATUS FAIL no status word seen");
    else if (good_words != words)
      $display("BIST STATUS FAIL %0d of %0d status words differ from %08h, first %08h: done %b, pass %b, failing:%s",
               words - good_words, words, PASS_WORD, first_bad, first_bad[31], first_bad[30],
               failing_srams(first_bad));
    else
      $display("BIST STATUS PASS %0d status words %08h: done, pass, failing SRAMs: none of 9", words, first_word);
  end

endmodule

bind cld_tb bist_status_monitor u_bist_status (
  .bist_en    (bist_en),
  .host_rclk  (host_rclk),
  .host_ready (host_ready),
  .host_rvalid(host_rvalid),
  .host_rdata (host_rdata)
);
