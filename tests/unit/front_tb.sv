// Unit bench of sample_capture and resampler on the record macros
`timescale 1ns / 1ps

module front_tb;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = ~clk;

  // stimulus files
  string dir;
  logic [31:0]  config_words [3];
  logic [7:0]   strobes [70000];
  logic [63:0]  words [1024];
  logic [111:0] tests [64];
  logic [23:0]  expect_out [64*128];
  int interval;
  int strobe_count;
  int test_count;

  int cycle = 0;
  int errors = 0;
  int checks = 0;

  always @(posedge clk) cycle <= cycle + 1;

  // capture
  logic        sample_valid = 1'b0;
  logic [3:0]  sample_i = '0;
  logic [3:0]  sample_q = '0;
  logic        cap_start = 1'b0;
  logic        cap_abort = 1'b0;
  logic        cap_busy;
  logic        cap_done;
  logic        cap_men;
  logic        cap_wen;
  logic [9:0]  cap_addr;
  logic [63:0] cap_din;

  sample_capture u_capture (
    .clk          (clk),
    .rst_n        (rst_n),
    .sample_valid (sample_valid),
    .sample_i     (sample_i),
    .sample_q     (sample_q),
    .start        (cap_start),
    .abort        (cap_abort),
    .interval     (17'(interval)),
    .busy         (cap_busy),
    .done         (cap_done),
    .rec_men      (cap_men),
    .rec_wen      (cap_wen),
    .rec_addr     (cap_addr),
    .rec_din      (cap_din)
  );

  // resampler
  logic               blk_start = 1'b0;
  logic               rs_abort = 1'b0;
  logic        [5:0]  blk_index = '0;
  logic        [15:0] blk_mu0 = '0;
  logic        [31:0] blk_phase = '0;
  logic        [31:0] blk_freq = '0;
  logic signed [9:0]  code_rate = '0;
  logic               rs_men;
  logic               rs_ren;
  logic        [9:0]  rs_addr;
  logic        [63:0] rec_dout;
  logic               first_read;
  logic               fwd_valid;
  logic signed [11:0] fwd_i;
  logic signed [11:0] fwd_q;

  resampler u_resampler (
    .clk        (clk),
    .rst_n      (rst_n),
    .blk_start  (blk_start),
    .abort      (rs_abort),
    .blk_index  (blk_index),
    .blk_mu0    (blk_mu0),
    .blk_phase  (blk_phase),
    .blk_freq   (blk_freq),
    .code_rate  (code_rate),
    .rec_men    (rs_men),
    .rec_ren    (rs_ren),
    .rec_addr   (rs_addr),
    .rec_dout   (rec_dout),
    .first_read (first_read),
    .fwd_valid  (fwd_valid),
    .fwd_i      (fwd_i),
    .fwd_q      (fwd_q)
  );

  // record macros, split by address bit 9 as in the top
  logic        men;
  logic        wen;
  logic        ren;
  logic [9:0]  addr;
  logic [63:0] dout [2];
  logic        bank_1;
  logic        bank_2;

  assign men  = cap_men || rs_men;
  assign wen  = cap_wen;
  assign ren  = rs_ren;
  assign addr = cap_men ? cap_addr : rs_addr;

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    sram_512x64 u_rec (
      .clk       (clk),
      .rst_n     (rst_n),
      .men       (men && addr[9] == bank[0]),
      .wen       (wen),
      .ren       (ren),
      .addr      (addr[8:0]),
      .din       (cap_din),
      .bm        ({64{1'b1}}),
      .dout      (dout[bank]),
      .bist_en   (1'b0),
      .bist_men  (1'b0),
      .bist_wen  (1'b0),
      .bist_ren  (1'b0),
      .bist_addr ('0),
      .bist_din  ('0),
      .bist_bm   ('0)
    );
  end

  always_ff @(posedge clk) begin
    bank_1 <= addr[9];
    bank_2 <= bank_1;
  end

  assign rec_dout = dout[bank_2];

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endtask

  // capture write monitor
  int written = 0;
  int last_strobe_cycle = -1;
  int done_cycle = -1;
  bit capture_checked = 1'b1;

  always @(posedge clk) begin
    if (rst_n && cap_men && capture_checked) begin
      checks++;
      if (!cap_wen || cap_addr != 10'(written) || cap_din != words[written]) begin
        fail($sformatf("capture write %0d: addr %0d data %h, expected %h",
                       written, cap_addr, cap_din, words[written]));
      end
      written++;
    end
    if (rst_n && cap_done && capture_checked) begin
      done_cycle = cycle;
    end
  end

  // resampler monitor
  int expected_read [int];
  int expected_out [int];
  int first_read_cycle = -1;

  always @(posedge clk) begin
    if (rst_n && rs_men) begin
      checks++;
      if (!expected_read.exists(cycle) || expected_read[cycle] != int'(rs_addr) || !rs_ren) begin
        fail($sformatf("unexpected record read of word %0d", rs_addr));
      end else begin
        expected_read.delete(cycle);
      end
    end
    if (rst_n && first_read && first_read_cycle != cycle) begin
      fail("unexpected first_read");
    end
    if (rst_n && fwd_valid) begin
      checks++;
      if (!expected_out.exists(cycle)) begin
        fail("unexpected fwd_valid");
      end else begin
        if ({fwd_i, fwd_q} != expect_out[expected_out[cycle]]) begin
          fail($sformatf("sample %0d of block test %0d: %0d %0d, expected %0d %0d",
                         expected_out[cycle] % 128, expected_out[cycle] / 128, fwd_i, fwd_q,
                         $signed(expect_out[expected_out[cycle]][23:12]),
                         $signed(expect_out[expected_out[cycle]][11:0])));
        end
        expected_out.delete(cycle);
      end
    end
  end

  task automatic strobe(input logic [7:0] value, input int gap);
    for (int g = 0; g < gap; g++) begin
      sample_valid = 1'b0;
      {sample_q, sample_i} = 8'($urandom);
      @(negedge clk);
    end
    sample_valid = 1'b1;
    {sample_q, sample_i} = value;
    @(negedge clk);
    sample_valid = 1'b0;
  endtask

  initial begin
    int start_cycle;
    int number;

    if (!$value$plusargs("dir=%s", dir)) begin
      dir = ".";
    end
    $readmemh({dir, "/config.hex"}, config_words);
    interval = int'(config_words[0]);
    strobe_count = int'(config_words[1]);
    test_count = int'(config_words[2]);
    $readmemh({dir, "/strobes.hex"}, strobes, 0, strobe_count - 1);
    $readmemh({dir, "/words.hex"}, words);
    $readmemh({dir, "/tests.hex"}, tests, 0, test_count - 1);
    $readmemh({dir, "/expect.hex"}, expect_out, 0, 128 * test_count - 1);

    repeat (25) @(negedge clk);
    rst_n = 1'b1;
    repeat (5) @(negedge clk);

    // strobes outside a capture are ignored
    repeat (40) strobe(8'($urandom), $urandom_range(0, 1));
    checks++;
    if (cap_busy || written != 0) begin
      fail("capture active before start");
    end

    // aborted capture
    capture_checked = 1'b0;
    cap_start = 1'b1;
    @(negedge clk);
    cap_start = 1'b0;
    for (int s = 0; s < 300; s++) begin
      strobe(strobes[s], $urandom_range(0, 2));
    end
    cap_abort = 1'b1;
    @(negedge clk);
    cap_abort = 1'b0;
    capture_checked = 1'b1;
    repeat (50) strobe(8'($urandom), 0);
    checks++;
    if (cap_busy || written != 0 || done_cycle >= 0) begin
      fail("capture went on after abort");
    end

    // full capture with random gaps between strobes
    cap_start = 1'b1;
    @(negedge clk);
    cap_start = 1'b0;
    for (int s = 0; s < strobe_count; s++) begin
      strobe(strobes[s], ($urandom_range(0, 7) == 0) ? $urandom_range(1, 3) : 0);
    end
    last_strobe_cycle = cycle - 1;
    repeat (6) @(negedge clk);
    checks++;
    if (written != 1024 || done_cycle != last_strobe_cycle + 3 || cap_busy) begin
      fail($sformatf("capture end: %0d words, done at %0d, last strobe at %0d",
                     written, done_cycle, last_strobe_cycle));
    end
    repeat (30) strobe(8'($urandom), 0);
    checks++;
    if (written != 1024) begin
      fail("capture wrote after done");
    end
    $display("capture: interval %0d, %0d strobes, %0d words, done %0d cycles after the last strobe",
             interval, strobe_count, written, done_cycle - last_strobe_cycle);

    // resampler blocks, one per 512 cycles as in a pass
    for (int t = 0; t < test_count; t++) begin
      int abort_after;
      abort_after = int'(tests[t][111:104]);
      code_rate = tests[t][97:88];
      repeat (20) @(negedge clk);
      start_cycle = cycle;
      blk_start = 1'b1;
      blk_index = tests[t][85:80];
      blk_mu0 = tests[t][79:64];
      blk_phase = tests[t][63:32];
      blk_freq = tests[t][31:0];
      first_read_cycle = start_cycle + 1;
      expected_read[start_cycle + 1] = int'({blk_index, 4'd0});
      for (int w = 1; w < 16; w++) begin
        if (abort_after == 0 || 8 * w <= abort_after) begin
          expected_read[start_cycle + 8 * w] = int'({blk_index, 4'(w)});
        end
      end
      for (int n = 0; n < 128; n++) begin
        if (abort_after == 0 || 17 + n <= abort_after) begin
          expected_out[start_cycle + 17 + n] = 128 * t + n;
        end
      end
      @(negedge clk);
      blk_start = 1'b0;
      blk_index = 6'($urandom);
      blk_mu0 = 16'($urandom);
      blk_phase = $urandom;
      if (abort_after != 0) begin
        repeat (abort_after - 1) @(negedge clk);
        rs_abort = 1'b1;
        @(negedge clk);
        rs_abort = 1'b0;
      end
      while (cycle < start_cycle + 512 - 20) begin
        @(negedge clk);
      end
      checks++;
      if (expected_out.num() != 0 || expected_read.num() != 0) begin
        fail($sformatf("block test %0d: %0d samples and %0d reads missing", t,
                       expected_out.num(), expected_read.num()));
        expected_out.delete();
        expected_read.delete();
      end
    end

    $display("front_tb: %0d block tests, %0d checks, %0d errors", test_count, checks, errors);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL");
    end
    $finish;
  end

endmodule
