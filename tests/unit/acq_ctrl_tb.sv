// Bench of the APB registers, the domain crossings, the sequencer and the resets, on the top
`timescale 1ns / 1ps

module acq_ctrl_tb;

  // Clocks, with a pclk phase that the seed moves
  logic clk = 1'b0;
  logic pclk = 1'b0;
  int   seed = 1;
  real  pclk_phase;

  initial begin
    forever #4.348 clk = ~clk;
  end

  initial begin
    void'($value$plusargs("seed=%d", seed));
    pclk_phase = 1.0 + (seed % 17) * 0.53;
    #(pclk_phase);
    forever #10.0 pclk = ~pclk;
  end

  // Device
  logic        rst_n = 1'b0;
  logic        presetn = 1'b0;
  logic        sample_valid = 1'b0;
  logic        replica_valid = 1'b0;
  logic [3:0]  replica_i = '0;
  logic        replica_ready;
  logic [69:0] cand_data;
  logic        cand_valid;
  logic        cand_ready = 1'b1;
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        bist_en = 1'b0;
  logic [63:0] bist_rdata;
  logic [7:0]  scan_out;

  e5_acq dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .pclk          (pclk),
    .presetn       (presetn),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (8'd0),
    .scan_out      (scan_out),
    .sample_valid  (sample_valid),
    .sample_i      (4'd0),
    .sample_q      (4'd0),
    .replica_valid (replica_valid),
    .replica_i     (replica_i),
    .replica_q     (4'd0),
    .replica_ready (replica_ready),
    .cand_data     (cand_data),
    .cand_valid    (cand_valid),
    .cand_ready    (cand_ready),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_paddr     (apb_paddr),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .bist_en       (bist_en),
    .bist_sel      (4'd0),
    .bist_addr     (9'd0),
    .bist_wdata    (64'd0),
    .bist_mask     (64'd0),
    .bist_men      (1'b0),
    .bist_wen      (1'b0),
    .bist_ren      (1'b0),
    .bist_rdata    (bist_rdata)
  );

  int errors = 0;

  task automatic fail(input string message);
    $display("ERROR %0t: %s", $time, message);
    errors++;
  endtask

  // APB
  // Inputs change at the falling edge and outputs are read there, clear of the rising edge
  task automatic apb_write(input logic [11:0] addr, input logic [31:0] data, output logic error);
    @(negedge pclk);
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = 1'b1;
    apb_paddr   = addr;
    apb_pwdata  = data;
    @(negedge pclk);
    apb_penable = 1'b1;
    error       = apb_pslverr;
    @(negedge pclk);
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite  = 1'b0;
  endtask

  task automatic apb_read(input logic [11:0] addr, output logic [31:0] data);
    @(negedge pclk);
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = 1'b0;
    apb_paddr   = addr;
    @(negedge pclk);
    apb_penable = 1'b1;
    data        = apb_prdata;
    @(negedge pclk);
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic expect_read(input logic [11:0] addr, input logic [31:0] value);
    logic [31:0] data;
    apb_read(addr, data);
    if (data !== value) begin
      fail($sformatf("read %h gave %h, expected %h", addr, data, value));
    end
  endtask

  task automatic expect_write(input logic [11:0] addr, input logic [31:0] data, input logic refused);
    logic error;
    apb_write(addr, data, error);
    if (error !== refused) begin
      fail($sformatf("write %h = %h: pslverr %b, expected %b", addr, data, error, refused));
    end
  endtask

  task automatic wait_idle(output logic [31:0] status);
    do begin
      repeat (10) @(posedge pclk);
      apb_read(12'h008, status);
    end while (status[0]);
  endtask

  // Core events, counted from the sequencer's strobes
  int     starts = 0;
  int     completions = 0;
  int     candidates = 0;

  logic [69:0] words [$];

  always @(posedge clk) begin
    if (dut.u_seq.capture_start || dut.u_seq.replica_start || dut.u_seq.list_clear) begin
      starts++;
    end
    if (dut.u_seq.done) begin
      completions++;
    end
    if (cand_valid && cand_ready) begin
      candidates++;
      words.push_back(cand_data);
    end
  end

  // Replica port, always offering
  always @(posedge clk) begin
    replica_valid <= 1'b1;
  end

  task automatic settle_core();
    int n;
    n = 0;
    while (dut.u_seq.state != 0 && n < 3000) begin
      @(posedge clk);
      n++;
    end
    if (dut.u_seq.state != 0) begin
      fail("core not idle");
    end
  endtask

  // Reset of one domain at an offset from the access edge of a COMMAND write
  task automatic command_with_reset(input logic [2:0] opcode, input bit core, input real offset,
                                    output logic error);
    real edge_time;
    @(posedge pclk);
    edge_time = $realtime + 60.0;
    fork
      apb_write(12'h004, {29'd0, opcode}, error);
      begin
        #(60.0 + offset);
        if (core) begin
          rst_n = 1'b0;
        end else begin
          presetn = 1'b0;
        end
        #(170.0);
        rst_n   = 1'b1;
        presetn = 1'b1;
      end
    join
  endtask

  logic [31:0] status;
  logic [31:0] value;
  logic        error;
  int          starts_before;
  int          completions_before;
  int          candidates_before;

  initial begin
    repeat (25) @(posedge clk);
    rst_n   = 1'b1;
    presetn = 1'b1;
    repeat (10) @(posedge pclk);

    // Register reset values
    expect_read(12'h000, 32'hE5AC0110);
    expect_read(12'h004, 32'h0);
    expect_read(12'h008, 32'h0);
    expect_read(12'h00C, 32'd128);
    expect_read(12'h010, 32'd61380);
    for (int a = 'h014; a <= 'h044; a += 4) begin
      expect_read(a[11:0], 32'h0);
    end
    for (int a = 'h048; a < 'h080; a += 4) begin
      expect_read(a[11:0], 32'h0);
    end
    for (int c = 0; c < 8; c++) begin
      expect_read(12'h080 + 12'(4 * c), 32'h0);
    end
    expect_read(12'hFFC, 32'h0);

    // Read back, unused bits dropped
    for (int a = 'h014; a <= 'h044; a += 4) begin
      expect_write(a[11:0], 32'hA5C3_0F1E ^ a, 1'b0);
      expect_read(a[11:0], (a == 'h034) ? ((32'hA5C3_0F1E ^ a) & 32'h3FF) : (32'hA5C3_0F1E ^ a));
    end
    for (int c = 0; c < 8; c++) begin
      expect_write(12'h080 + 12'(4 * c), 32'hFFFF_0000 | c, 1'b0);
      expect_read(12'h080 + 12'(4 * c), 32'h0001_0000 | c);
    end
    expect_write(12'h00C, 32'h0002_0080, 1'b0);
    expect_read(12'h00C, 32'd128);
    expect_write(12'h010, 32'd256, 1'b0);
    expect_read(12'h010, 32'd256);

    // Refused writes
    expect_write(12'h00C, 32'd127, 1'b1);
    expect_write(12'h010, 32'd255, 1'b1);
    expect_read(12'h00C, 32'd128);
    expect_read(12'h010, 32'd256);
    expect_write(12'h000, 32'h1, 1'b1);
    expect_write(12'h008, 32'h1, 1'b1);
    expect_write(12'h050, 32'h1, 1'b1);
    expect_write(12'h054, 32'h1, 1'b1);
    expect_write(12'h048, 32'h1, 1'b1);
    expect_write(12'h0A0, 32'h1, 1'b1);
    expect_write(12'h004, 32'd0, 1'b1);
    expect_write(12'h004, 32'd5, 1'b1);
    expect_write(12'h004, 32'd7, 1'b1);
    expect_write(12'h004, 32'd3, 1'b1);
    expect_write(12'h004, 32'd4, 1'b1);
    expect_read(12'h008, 32'h0);

    // A capture stays busy without strobes, and refuses what it must
    expect_write(12'h004, 32'd1, 1'b0);
    expect_read(12'h008, 32'h1);
    expect_write(12'h004, 32'd2, 1'b1);
    expect_write(12'h014, 32'd5, 1'b1);
    expect_read(12'h014, 32'hA5C3_0F1E ^ 'h014);

    // Core reset alone drops it
    rst_n = 1'b0;
    #(170.0);
    rst_n = 1'b1;
    repeat (12) @(posedge pclk);
    expect_read(12'h008, 32'h600);
    if (starts != 1 || completions != 0) begin
      fail($sformatf("starts %0d completions %0d after the first core reset", starts, completions));
    end

    // Core reset across the command crossing and the completion crossing. With bist_en
    // high every command completes at once with result 2.
    for (int fast = 0; fast < 2; fast++) begin
      bist_en = fast[0];
      repeat (10) @(posedge pclk);
      for (real offset = -40.0; offset < (fast ? 320.0 : 140.0); offset += 3.1) begin
        starts_before = starts;
        completions_before = completions;
        command_with_reset(3'd1, 1'b1, offset, error);
        repeat (12) @(posedge pclk);
        apb_read(12'h008, status);
        if (status[1:0] != 2'b00) begin
          fail($sformatf("core reset at %0.1f: status %h", offset, status));
        end
        if (!error && !(status[11:8] == 4'd6 || (fast && status[11:8] == 4'd2))) begin
          fail($sformatf("core reset at %0.1f: result %0d", offset, status[11:8]));
        end
        repeat (100) @(posedge clk);
        if (dut.u_seq.state != 0) begin
          fail($sformatf("core reset at %0.1f: the core started a command", offset));
        end
        if (fast == 0 && completions != completions_before) begin
          fail($sformatf("core reset at %0.1f: a completion", offset));
        end
        apb_read(12'h008, value);
        if (value != status) begin
          fail($sformatf("core reset at %0.1f: status moved to %h", offset, value));
        end
      end
    end
    bist_en = 1'b0;
    repeat (10) @(posedge pclk);

    // APB reset across the same crossings: nothing is reported afterwards
    for (int fast = 0; fast < 2; fast++) begin
      bist_en = fast[0];
      repeat (10) @(posedge pclk);
      for (real offset = 0.0; offset < (fast ? 320.0 : 140.0); offset += 3.1) begin
        expect_write(12'h00C, 32'd200, 1'b0);
        completions_before = completions;
        command_with_reset(3'd1, 1'b0, offset, error);
        repeat (4) @(posedge pclk);
        expect_read(12'h008, 32'h0);
        expect_read(12'h00C, 32'd128);
        settle_core();
        if (fast == 0 && completions != completions_before) begin
          fail($sformatf("APB reset at %0.1f: a completion", offset));
        end
        repeat (20) @(posedge pclk);
        expect_read(12'h008, 32'h0);
      end
    end
    bist_en = 1'b0;
    repeat (10) @(posedge pclk);

    // An access in the first cycle after each reset
    rst_n = 1'b0;
    #(170.0);
    rst_n = 1'b1;
    expect_write(12'h004, 32'd1, 1'b1);
    expect_read(12'h008, 32'h0);
    starts_before = starts;
    expect_write(12'h004, 32'd1, 1'b0);
    repeat (30) @(posedge clk);
    if (starts != starts_before + 1) begin
      fail("capture after the core reset did not start");
    end
    rst_n = 1'b0;
    #(170.0);
    rst_n = 1'b1;
    repeat (12) @(posedge pclk);
    expect_read(12'h008, 32'h600);

    @(posedge pclk);
    presetn = 1'b0;
    #(170.0);
    presetn = 1'b1;
    expect_write(12'h00C, 32'd300, 1'b1);
    expect_read(12'h00C, 32'd128);
    expect_write(12'h00C, 32'd300, 1'b0);
    expect_read(12'h00C, 32'd300);

    // A record and replica of zeros, then passes cut by an APB reset
    expect_write(12'h00C, 32'd128, 1'b0);
    expect_write(12'h004, 32'd1, 1'b0);
    repeat (40) @(posedge clk);
    sample_valid = 1'b1;
    wait_idle(status);
    sample_valid = 1'b0;
    if (status != 32'h104) begin
      fail($sformatf("capture status %h", status));
    end
    expect_write(12'h004, 32'd2, 1'b0);
    wait_idle(status);
    if (status != 32'h10C) begin
      fail($sformatf("replica status %h", status));
    end
    candidates_before = candidates;
    for (real offset = 0.0; offset < 140.0; offset += 3.1) begin
      command_with_reset(3'd3, 1'b0, offset, error);
      repeat (4) @(posedge pclk);
      expect_read(12'h008, 32'h0C);
      settle_core();
      repeat (10) @(posedge pclk);
      expect_read(12'h008, 32'h0C);
    end
    if (candidates != candidates_before) begin
      fail("an aborted pass sent candidates");
    end

    // A pass runs to completion afterwards
    expect_write(12'h004, 32'd3, 1'b0);
    wait_idle(status);
    if (status[11:0] != 12'h10C || status[19:16] != 4'd8) begin
      fail($sformatf("pass status %h", status));
    end
    repeat (40) @(posedge clk);
    if (candidates != candidates_before + 8) begin
      fail($sformatf("%0d candidates", candidates - candidates_before));
    end

    // Two passes with the port stalled: the second waits for the queue to drain
    words.delete();
    @(negedge clk);
    cand_ready = 1'b0;
    expect_write(12'h004, 32'd3, 1'b0);
    wait_idle(status);
    expect_write(12'h004, 32'd3, 1'b0);
    repeat (40000) @(posedge clk);
    apb_read(12'h008, status);
    if (status[4:0] != 5'b11101) begin
      fail($sformatf("second pass not waiting: status %h", status));
    end
    @(negedge clk);
    cand_ready = 1'b1;
    wait_idle(status);
    if (status[4] || status[11:8] != 4'd1) begin
      fail($sformatf("second pass: status %h", status));
    end
    repeat (40) @(posedge clk);
    if (words.size() != 16) begin
      fail($sformatf("%0d words from two passes", words.size()));
    end
    for (int k = 0; k < words.size(); k++) begin
      if (words[k][6:4] != 3'(k % 8) || words[k][69] != (k % 8 == 7)
          || words[k][67:64] != words[0][67:64] + 4'(k / 8)) begin
        fail($sformatf("word %0d: %h", k, words[k]));
      end
    end
    if (status[15:12] != words[8][67:64]) begin
      fail($sformatf("pass tag %0d in the status, %0d in the words", status[15:12], words[8][67:64]));
    end

    // Both resets together in mid-pass, then a capture works
    expect_write(12'h004, 32'd3, 1'b0);
    repeat (5000) @(posedge clk);
    rst_n   = 1'b0;
    presetn = 1'b0;
    #(160.0);
    rst_n   = 1'b1;
    presetn = 1'b1;
    repeat (10) @(posedge pclk);
    expect_read(12'h008, 32'h0);
    expect_read(12'h00C, 32'd128);
    expect_write(12'h004, 32'd1, 1'b0);
    repeat (40) @(posedge clk);
    sample_valid = 1'b1;
    wait_idle(status);
    sample_valid = 1'b0;
    if (status != 32'h104) begin
      fail($sformatf("capture after both resets: status %h", status));
    end

    if (errors == 0) begin
      $display("ACQ_CTRL PASS");
    end else begin
      $display("ACQ_CTRL FAIL, %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #30ms;
    $display("ACQ_CTRL FAIL watchdog");
    $finish;
  end

endmodule
