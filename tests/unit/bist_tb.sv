// Bench of the memory test access through the top: every macro port, the read latency, the
// enable sequence at the macro pins, and bist_en against a running pass
`timescale 1ns / 1ps

module bist_tb;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  int   seed = 1;

  initial begin
    forever #4.348 clk = ~clk;
  end

  initial begin
    #2.9;
    forever #10.0 pclk = ~pclk;
  end

  // Device
  logic        rst_n = 1'b0;
  logic        presetn = 1'b0;
  logic        sample_valid = 1'b0;
  logic        replica_valid = 1'b0;
  logic        replica_ready;
  logic [69:0] cand_data;
  logic        cand_valid;
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        bist_en = 1'b0;
  logic [3:0]  bist_sel = '0;
  logic [8:0]  bist_addr = '0;
  logic [63:0] bist_wdata = '0;
  logic [63:0] bist_mask = '0;
  logic        bist_men = 1'b0;
  logic        bist_wen = 1'b0;
  logic        bist_ren = 1'b0;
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
    .replica_i     (4'd1),
    .replica_q     (4'd0),
    .replica_ready (replica_ready),
    .cand_data     (cand_data),
    .cand_valid    (cand_valid),
    .cand_ready    (1'b1),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_paddr     (apb_paddr),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .bist_en       (bist_en),
    .bist_sel      (bist_sel),
    .bist_addr     (bist_addr),
    .bist_wdata    (bist_wdata),
    .bist_mask     (bist_mask),
    .bist_men      (bist_men),
    .bist_wen      (bist_wen),
    .bist_ren      (bist_ren),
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

  task automatic wait_idle(output logic [31:0] status);
    do begin
      repeat (10) @(posedge pclk);
      apb_read(12'h008, status);
    end while (status[0]);
  endtask

  // Macro pins: no access in the cycle before and after a BIST enable change
  logic [8:0] pin_bist_en;
  logic [8:0] pin_access;
  logic [8:0] last_bist_en = '0;
  logic [8:0] last_access = '0;
  int         changes = 0;

  assign pin_bist_en = {dut.u_zoom1.u_mem.A_BIST_EN, dut.u_zoom0.u_mem.A_BIST_EN,
                        dut.u_product.u_mem.B_BIST_EN, dut.u_product.u_mem.A_BIST_EN,
                        dut.u_replica.u_mem.A_BIST_EN, dut.u_fftd64.u_mem.A_BIST_EN,
                        dut.u_fftd128.u_mem.A_BIST_EN, dut.u_rec1.u_mem.A_BIST_EN,
                        dut.u_rec0.u_mem.A_BIST_EN};
  assign pin_access = {dut.u_zoom1.u_mem.A_MEN | dut.u_zoom1.u_mem.A_BIST_MEN,
                       dut.u_zoom0.u_mem.A_MEN | dut.u_zoom0.u_mem.A_BIST_MEN,
                       dut.u_product.u_mem.B_MEN | dut.u_product.u_mem.B_BIST_MEN,
                       dut.u_product.u_mem.A_MEN | dut.u_product.u_mem.A_BIST_MEN,
                       dut.u_replica.u_mem.A_MEN | dut.u_replica.u_mem.A_BIST_MEN,
                       dut.u_fftd64.u_mem.A_MEN | dut.u_fftd64.u_mem.A_BIST_MEN,
                       dut.u_fftd128.u_mem.A_MEN | dut.u_fftd128.u_mem.A_BIST_MEN,
                       dut.u_rec1.u_mem.A_MEN | dut.u_rec1.u_mem.A_BIST_MEN,
                       dut.u_rec0.u_mem.A_MEN | dut.u_rec0.u_mem.A_BIST_MEN};

  always @(posedge clk) begin
    for (int p = 0; p < 9; p++) begin
      if (pin_bist_en[p] !== last_bist_en[p]) begin
        changes++;
        if (pin_access[p] || last_access[p]) begin
          fail($sformatf("port %0d accessed next to a BIST enable change", p));
        end
      end
    end
    last_bist_en <= pin_bist_en;
    last_access  <= pin_access;
  end

  // Reference contents and read return check
  logic [63:0] contents [9][512];
  logic [63:0] expected [$];
  int          return_cycle [$];
  int          cycle = 0;
  int          reads = 0;

  function automatic int depth(input int port);
    case (port)
      2, 3:    return 64;
      4, 5, 6: return 256;
      default: return 512;
    endcase
  endfunction

  function automatic logic [63:0] width_mask(input int port);
    return (port <= 3) ? {64{1'b1}} : {32'd0, {32{1'b1}}};
  endfunction

  function automatic int store(input int port);
    return (port == 6) ? 5 : port;
  endfunction

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (return_cycle.size() > 0 && return_cycle[0] == cycle) begin
      if (bist_rdata !== expected[0]) begin
        fail($sformatf("BIST read returned %h, expected %h", bist_rdata, expected[0]));
      end
      void'(return_cycle.pop_front());
      void'(expected.pop_front());
      reads++;
    end
  end

  // One request in one cycle, driven at the falling edge
  task automatic bist_access(input int port, input int addr, input logic write,
                             input logic [63:0] data, input logic [63:0] mask);
    int word;
    word = addr % depth(port);
    @(negedge clk);
    bist_sel   = 4'(port);
    bist_addr  = 9'(addr);
    bist_wdata = data;
    bist_mask  = mask;
    bist_men   = 1'b1;
    bist_wen   = write;
    bist_ren   = !write;
    if (write && port < 9) begin
      contents[store(port)][word] = (contents[store(port)][word] & ~mask) | (data & mask);
    end else if (!write) begin
      expected.push_back(contents[store(port)][word] & width_mask(port));
      return_cycle.push_back(cycle + 6);
    end
  endtask

  task automatic bist_release();
    @(negedge clk);
    bist_men = 1'b0;
    bist_wen = 1'b0;
    bist_ren = 1'b0;
  endtask

  task automatic set_bist_en(input logic value);
    @(negedge clk);
    bist_en = value;
  endtask

  // Addresses above a macro's depth wrap, and the masked write keeps some old bits
  task automatic bist_sweep();
    for (int port = 0; port < 9; port++) begin
      for (int k = 0; k < 6; k++) begin
        bist_access(port, k * 37 + 300 * (k % 2), 1'b1, {$urandom, $urandom}, {64{1'b1}});
      end
      bist_access(port, 74, 1'b1, {$urandom, $urandom}, {$urandom, $urandom});
      for (int k = 0; k < 6; k++) begin
        bist_access(port, k * 37 + 300 * (k % 2), 1'b0, '0, '0);
      end
    end
    bist_release();
    repeat (10) @(posedge clk);
  endtask

  logic [31:0] status;
  logic        error;
  int          candidates = 0;

  always @(posedge clk) begin
    if (cand_valid) begin
      candidates++;
    end
  end

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    repeat (25) @(posedge clk);
    rst_n   = 1'b1;
    presetn = 1'b1;
    repeat (10) @(posedge pclk);

    // Every port, fourth cycle after bist_en
    set_bist_en(1'b1);
    repeat (4) @(posedge clk);
    bist_sweep();
    for (int port = 0; port < 9; port++) begin
      bist_access(port, 3, 1'b1, {$urandom, $urandom}, {64{1'b1}});
    end
    for (int port = 9; port < 16; port++) begin
      bist_access(port, 3, 1'b1, 64'h0123, {64{1'b1}});
    end
    bist_release();
    repeat (4) @(posedge clk);
    for (int port = 0; port < 9; port++) begin
      bist_access(port, 3, 1'b0, '0, '0);
    end
    bist_release();
    repeat (10) @(posedge clk);
    set_bist_en(1'b0);
    repeat (10) @(posedge clk);

    // A command while bist_en is high completes at once with result 2
    set_bist_en(1'b1);
    repeat (4) @(posedge clk);
    apb_write(12'h004, 32'd1, error);
    wait_idle(status);
    if (status[11:0] != 12'h200) begin
      fail($sformatf("command under BIST: status %h", status));
    end
    set_bist_en(1'b0);
    repeat (10) @(posedge clk);

    // A zero record and a replica, then bist_en in a random cycle of a pass
    apb_write(12'h004, 32'd1, error);
    repeat (40) @(posedge clk);
    sample_valid = 1'b1;
    wait_idle(status);
    sample_valid = 1'b0;
    replica_valid = 1'b1;
    apb_write(12'h004, 32'd2, error);
    wait_idle(status);
    replica_valid = 1'b0;
    if (status != 32'h10C) begin
      fail($sformatf("record and replica: status %h", status));
    end
    apb_write(12'h004, 32'd3, error);
    repeat ($urandom_range(30, 33000)) @(posedge clk);
    set_bist_en(1'b1);
    repeat (4) @(posedge clk);
    bist_sweep();
    set_bist_en(1'b0);
    wait_idle(status);
    if (status[11:0] != 12'h200) begin
      fail($sformatf("pass under BIST: status %h", status));
    end
    apb_write(12'h004, 32'd3, error);
    if (!error) begin
      fail("pass accepted after a memory test");
    end
    repeat (600) @(posedge clk);
    if (candidates != 0) begin
      fail("an aborted pass sent candidates");
    end

    // bist_en in the first cycle after a core reset
    rst_n = 1'b0;
    #(170.0);
    @(negedge clk);
    rst_n   = 1'b1;
    bist_en = 1'b1;
    repeat (6) @(posedge clk);
    bist_sweep();
    set_bist_en(1'b0);
    repeat (10) @(posedge clk);

    if (changes < 9 * 8) begin
      fail($sformatf("only %0d BIST enable changes seen", changes));
    end
    if (return_cycle.size() != 0 || reads != 3 * 54 + 9) begin
      fail($sformatf("%0d reads returned, %0d missing", reads, return_cycle.size()));
    end
    if (errors == 0) begin
      $display("BIST PASS");
    end else begin
      $display("BIST FAIL, %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #10ms;
    $display("BIST FAIL watchdog");
    $finish;
  end

endmodule
