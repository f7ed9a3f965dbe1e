// Integration bench of the top: runs one case of tests/cases through APB and the ports
`timescale 1ns / 1ps

module e5_acq_smoke_tb;

  // Clocks
  logic clk = 1'b0;
  logic pclk = 1'b0;
  real  clk_half = 4.348;

  initial begin
    forever #(clk_half) clk = ~clk;
  end

  initial begin
    #3.7;
    forever #10.0 pclk = ~pclk;
  end

  // Device
  logic        rst_n = 1'b0;
  logic        presetn = 1'b0;
  logic        sample_valid = 1'b0;
  logic [3:0]  sample_i = '0;
  logic [3:0]  sample_q = '0;
  logic        replica_valid = 1'b0;
  logic [3:0]  replica_i = '0;
  logic [3:0]  replica_q = '0;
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
    .sample_i      (sample_i),
    .sample_q      (sample_q),
    .replica_valid (replica_valid),
    .replica_i     (replica_i),
    .replica_q     (replica_q),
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
    .bist_en       (1'b0),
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

  task automatic write_list(input string path);
    logic [43:0] list [0:255];
    logic        error;
    for (int k = 0; k < 256; k++) begin
      list[k] = 44'hFFF00000000;
    end
    $readmemh(path, list);
    for (int k = 0; k < 256 && list[k] != 44'hFFF00000000; k++) begin
      apb_write(list[k][43:32], list[k][31:0], error);
      if (error) begin
        $display("ERROR write %h of %s refused", list[k][43:32], path);
        errors++;
      end
    end
  endtask

  task automatic wait_idle(output logic [31:0] status);
    do begin
      repeat (20) @(posedge pclk);
      apb_read(12'h008, status);
    end while (status[0]);
  endtask

  // Replica port, offered every other cycle to exercise the handshake
  logic [7:0] replica [0:255];
  logic       replica_run = 1'b0;
  int         replica_sent = 0;

  always @(posedge clk) begin
    int next;
    next = replica_sent;
    if (replica_valid && replica_ready) begin
      next = next + 1;
    end
    replica_sent <= next;
    if (replica_run && next < 256 && !(replica_valid && !replica_ready && next[0])) begin
      replica_valid <= 1'b1;
      {replica_q, replica_i} <= replica[next];
    end else begin
      replica_valid <= 1'b0;
    end
  end

  // Candidate port
  logic [69:0] words [$];

  always @(posedge clk) begin
    if (cand_valid && cand_ready) begin
      words.push_back(cand_data);
    end
  end

  task automatic check_words(input string path, input string label);
    logic [71:0] expect_list [0:63];
    int          n;
    for (int k = 0; k < 64; k++) begin
      expect_list[k] = 72'h800000000000000000;
    end
    $readmemh(path, expect_list);
    n = 0;
    while (expect_list[n] != 72'h800000000000000000) begin
      n++;
    end
    repeat (40) @(posedge clk);
    if (words.size() != n) begin
      $display("ERROR %s: %0d words, expected %0d", label, words.size(), n);
      errors++;
    end
    for (int k = 0; k < n && k < words.size(); k++) begin
      if (words[k] != expect_list[k][69:0]) begin
        $display("ERROR %s word %0d: %h, expected %h", label, k, words[k], expect_list[k][69:0]);
        errors++;
      end
    end
    words.delete();
  endtask

  // Pass schedule against the fixed event times, with S taken from the first block start
  longint      cycle = 0;
  longint      pass_start = -1;
  longint      offset;
  int          schedule_events = 0;
  logic [16:0] last_inv_base = '0;

  task automatic schedule_error(input string what);
    $display("ERROR schedule: %s at S + %0d", what, offset);
    errors++;
  endtask

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (dut.list_clear) begin
      pass_start = -1;
    end
    if (dut.blk_start && pass_start < 0) begin
      pass_start = cycle + 17;
    end
    offset = cycle - pass_start;
    if (pass_start >= 0) begin
      if (dut.blk_start && (offset + 17) != 512 * dut.blk_index) begin
        schedule_error("block start");
      end
      if (dut.first_read && (offset + 16) % 512 != 0) begin
        schedule_error("first record read");
      end
      if (dut.in_sof && dut.in_kind == 2'd0 && offset != 512 * dut.in_frame) begin
        schedule_error("forward frame start");
      end
      if (dut.in_sof && dut.in_kind == 2'd1 && offset != 512 * (dut.in_frame + 1) + 256) begin
        schedule_error("inverse frame start");
      end
      if (dut.fwd_valid && offset % 512 >= 128) begin
        schedule_error("forward sample");
      end
      if (dut.rd_start && offset % 512 != 252) begin
        schedule_error("product read start");
      end
      if (dut.buf_valid && offset % 512 < 256) begin
        schedule_error("inverse sample");
      end
      if (dut.out_valid && dut.out_pos == 8'd0 && dut.out_kind == 2'd0 && offset != 512 * dut.out_frame + 273) begin
        schedule_error("forward output");
      end
      if (dut.out_valid && dut.out_pos == 8'd0 && dut.out_kind == 2'd1 && offset != 512 * (dut.out_frame + 2) + 17) begin
        schedule_error("inverse output");
      end
      if (dut.first_write && offset % 512 != 278) begin
        schedule_error("first product write");
      end
      if (dut.inv_base != last_inv_base && offset % 512 != 300) begin
        schedule_error("inv_base change");
      end
      if (dut.z_sof && offset != 512 * 65 + 320 + 64 * dut.z_frame) begin
        schedule_error("zoom frame start");
      end
      if (dut.blk_start || dut.in_sof || dut.rd_start || dut.first_write || dut.z_sof) begin
        schedule_events++;
      end
    end
    last_inv_base <= dut.inv_base;
  end

  // Run
  string       name;
  string       folder;
  logic [7:0]  samples [0:8191];
  logic [31:0] status;
  logic [31:0] value;
  logic [31:0] interval;
  logic        error;
  int          file;

  initial begin
    if (!$value$plusargs("case=%s", name)) begin
      name = "replica_offsets";
    end
    folder = {"tests/cases/", name, "/"};
    $readmemh({folder, "samples.hex"}, samples);
    $readmemh({folder, "replica.hex"}, replica);

    repeat (20) @(posedge clk);
    rst_n   = 1'b1;
    presetn = 1'b1;
    repeat (20) @(posedge pclk);

    apb_read(12'h000, value);
    if (value != 32'hE5AC0110) begin
      $display("ERROR ID %h", value);
      errors++;
    end

    write_list({folder, "regs.hex"});
    apb_read(12'h00C, interval);

    // Capture
    apb_write(12'h004, 32'd1, error);
    repeat (40) @(posedge clk);
    for (int n = 0; n < 64 * interval; n++) begin
      @(negedge clk);
      sample_valid = 1'b1;
      if (n % interval < 128) begin
        {sample_q, sample_i} = samples[128 * (n / interval) + n % interval];
      end else begin
        {sample_q, sample_i} = 8'h00;
      end
    end
    @(negedge clk);
    sample_valid = 1'b0;
    wait_idle(status);
    $display("capture status %h", status);

    // Replica
    apb_write(12'h004, 32'd2, error);
    replica_run = 1'b1;
    wait_idle(status);
    replica_run = 1'b0;
    if (replica_sent != 256) begin
      $display("ERROR %0d replica samples taken", replica_sent);
      errors++;
    end
    $display("replica status %h", status);

    // Search
    apb_write(12'h004, 32'd3, error);
    wait_idle(status);
    $display("search status %h", status);
    check_words({folder, "search.hex"}, "search");
    if (schedule_events != 64 * 5) begin
      $display("ERROR %0d schedule events in the search pass", schedule_events);
      errors++;
    end
    schedule_events = 0;
    apb_read(12'h054, value);
    $display("FIGURE latency_cycles %0d (least %0d)", value[24:16], value[8:0]);
    if (value[24:16] != 9'd294 || value[8:0] != 9'd294) begin
      $display("ERROR latency %h", value);
      errors++;
    end
    apb_read(12'h050, value);
    $display("FIGURE block_cycles %0d", value);
    if (value != 32'd512) begin
      errors++;
    end

    // Zoom
    file = $fopen({folder, "zoom.hex"}, "r");
    if (file != 0) begin
      $fclose(file);
      write_list({folder, "zoom_regs.hex"});
      apb_write(12'h004, 32'd4, error);
      wait_idle(status);
      $display("zoom status %h", status);
      check_words({folder, "zoom.hex"}, "zoom");
      if (schedule_events != 64 * 5 + 8) begin
        $display("ERROR %0d schedule events in the zoom pass", schedule_events);
        errors++;
      end
    end

    if (errors == 0) begin
      $display("SMOKE PASS %s", name);
    end else begin
      $display("SMOKE FAIL %s, %0d errors", name, errors);
    end
    $finish;
  end

  initial begin
    #20ms;
    $display("SMOKE FAIL watchdog");
    $finish;
  end

endmodule
