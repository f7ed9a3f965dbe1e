// Four-state check of the control outputs of e5_acq after reset, inputs idle
`timescale 1ns / 1ps

module xcheck_tb;

  // Clocks
  logic clk = 1'b0;
  logic pclk = 1'b0;

  always #4.348 clk = ~clk;

  initial begin
    #3.1;
    forever #10.0 pclk = ~pclk;
  end

  // Device, every input idle
  logic        rst_n = 1'b1;
  logic        presetn = 1'b1;
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        replica_ready;
  logic [69:0] cand_data;
  logic        cand_valid;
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
    .sample_valid  (1'b0),
    .sample_i      (4'd0),
    .sample_q      (4'd0),
    .replica_valid (1'b0),
    .replica_i     (4'd0),
    .replica_q     (4'd0),
    .replica_ready (replica_ready),
    .cand_data     (cand_data),
    .cand_valid    (cand_valid),
    .cand_ready    (1'b0),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (1'b0),
    .apb_paddr     (apb_paddr),
    .apb_pwdata    (32'd0),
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

  // Control outputs on every clock edge after reset
  logic   checking = 1'b0;
  int     edges = 0;
  int     unknowns = 0;

  task automatic check(input string name, input logic [7:0] value, input int width);
    string bits;
    if ($isunknown(value)) begin
      unknowns++;
      if (unknowns <= 10) begin
        bits = $sformatf("%b", value);
        $display("XCHECK FAIL: %s is %s at %0.3f ns", name, bits.substr(8 - width, 7), $realtime);
      end
    end
  endtask

  always @(clk or pclk) begin
    if (checking) begin
      edges++;
      check("cand_valid", {7'd0, cand_valid}, 1);
      check("replica_ready", {7'd0, replica_ready}, 1);
      check("apb_pready", {7'd0, apb_pready}, 1);
      check("apb_pslverr", {7'd0, apb_pslverr}, 1);
      check("scan_out", scan_out, 8);
    end
  end

  // APB read, setup and access phase
  task automatic apb_read(input logic [11:0] address);
    @(posedge pclk);
    apb_psel <= 1'b1;
    apb_paddr <= address;
    @(posedge pclk);
    apb_penable <= 1'b1;
    @(posedge pclk);
    $display("xcheck: read 0x%03h gives 0x%08h, pslverr %b", address, apb_prdata, apb_pslverr);
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
  endtask

  // Reset and run
  // Both resets start released, so that every register begins unknown, and are then held
  // low together for their minimum of 160 ns.
  initial begin
    #7.0;
    rst_n = 1'b0;
    presetn = 1'b0;
    #160.0;
    rst_n = 1'b1;
    presetn = 1'b1;
    checking = 1'b1;

    #4000.0;
    apb_read(12'h000);
    apb_read(12'h008);
    apb_read(12'h00C);
    apb_read(12'h010);
    apb_read(12'hFFC);
    #1000.0;

    if (unknowns != 0) begin
      $display("XCHECK FAIL: %0d unknown control outputs in %0d clock edges", unknowns, edges);
    end else begin
      $display("xcheck: control outputs known at all %0d clock edges after reset", edges);
      $display("XCHECK PASS");
    end
    $finish;
  end

endmodule
