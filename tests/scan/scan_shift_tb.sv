// Scan shift through every chain of an e5_acq netlist, scan_en and test_mode held at 1
`timescale 1ns / 1ps

module scan_shift_tb;

  // Shift clocks, 25 MHz, pclk a quarter period behind clk
  logic clk = 1'b0;
  logic pclk = 1'b0;

  always #20.0 clk = ~clk;

  initial begin
    #10.0;
    forever #20.0 pclk = ~pclk;
  end

  // Device
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;
  logic        replica_ready;
  logic [69:0] cand_data;
  logic        cand_valid;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic [63:0] bist_rdata;

  e5_acq dut (
    .clk           (clk),
    .rst_n         (1'b1),
    .pclk          (pclk),
    .presetn       (1'b1),
    .scan_en       (1'b1),
    .test_mode     (1'b1),
    .scan_in       (scan_in),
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
    .apb_psel      (1'b0),
    .apb_penable   (1'b0),
    .apb_pwrite    (1'b0),
    .apb_paddr     (12'd0),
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

  // Pattern bit n of a chain, a hash so that no shifted copy of it matches
  function automatic logic pattern(input int chain, input int n);
    logic [31:0] x;
    x = n * 32'h9E3779B1 + chain * 32'h85EBCA6B;
    x = x ^ (x >> 15);
    x = x * 32'h2C1B3C6D;
    x = x ^ (x >> 12);
    return x[3];
  endfunction

  // Shift and compare
  // Chain lengths and inversions come from the trace as +length0=N +invert0=B and so on.
  // With L flops, the bit shifted in at edge n shows at scan_out just before edge n + L.
  localparam int COMPARED = 256;

  int length [8];
  int invert [8];
  int matched [8];
  int errors [8];
  int finished = 0;

  for (genvar chain = 0; chain < 8; chain++) begin : g_chain
    wire shift_clock = (chain < 7) ? clk : pclk;
    int  edges = 0;
    int  traced_length;
    int  traced_invert = 0;

    initial begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), traced_length)) begin
        $display("SCAN FAIL: no length for chain %0d", chain);
        $finish;
      end
      void'($value$plusargs($sformatf("invert%0d=%%d", chain), traced_invert));
      length[chain] = traced_length;
      invert[chain] = traced_invert;
      scan_in[chain] = pattern(chain, 0);
    end

    always @(posedge shift_clock) begin
      if (edges >= length[chain] && matched[chain] + errors[chain] < COMPARED) begin
        if (scan_out[chain] === (pattern(chain, edges - length[chain]) ^ invert[chain][0])) begin
          matched[chain]++;
        end else begin
          errors[chain]++;
          if (errors[chain] <= 3) begin
            $display("SCAN FAIL: chain %0d gives %b for bit %0d", chain, scan_out[chain],
                     edges - length[chain]);
          end
        end
        if (matched[chain] + errors[chain] == COMPARED) begin
          finished++;
        end
      end
      edges++;
      scan_in[chain] <= pattern(chain, edges);
    end
  end

  // Result
  // The watchdog allows the longest chain, the compared bits and some margin.
  initial begin
    int longest;
    int total;
    #1;
    longest = 0;
    for (int chain = 0; chain < 8; chain++) begin
      longest = (length[chain] > longest) ? length[chain] : longest;
    end
    fork
      wait (finished == 8);
      #((longest + COMPARED + 100) * 40.0);
    join_any
    total = 0;
    for (int chain = 0; chain < 8; chain++) begin
      $display("scan shift: chain %0d, %0d flops, %0d of %0d bits in place", chain, length[chain],
               matched[chain], COMPARED);
      total += COMPARED - matched[chain];
    end
    if (total == 0) begin
      $display("SCAN PASS");
    end else begin
      $display("SCAN FAIL: %0d bits out of place or missing", total);
    end
    $finish;
  end

endmodule
