// Memory test access to the eight macros.
// BIST requests are registered at the south edge and again near each macro group, and read
// data comes back through a register near the group and one at the south edge, so a read
// returns six cycles after it is presented. When bist_en changes, every memory enable is
// held low for one cycle on each side of the change of the macros' BIST enable. The
// functional enables pass through one AND gate and are otherwise untouched.
module bist_mux (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        bist_en,
  input  logic [3:0]  bist_sel,
  input  logic [8:0]  bist_addr,
  input  logic [63:0] bist_wdata,
  input  logic [63:0] bist_mask,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  output logic [63:0] bist_rdata,
  output logic        bist_active,

  // Ports in bist_sel order: rec0, rec1, fftd128, fftd64, replica, product A, product B,
  // zoom0, zoom1
  input  logic [8:0]  func_men,
  output logic [8:0]  mem_men,
  output logic        mem_bist_en,
  output logic [8:0]  mem_bist_men,

  output logic        rec_bist_wen,
  output logic        rec_bist_ren,
  output logic [8:0]  rec_bist_addr,
  output logic [63:0] rec_bist_din,
  output logic [63:0] rec_bist_bm,
  input  logic [63:0] rec0_dout,
  input  logic [63:0] rec1_dout,

  output logic        fftd_bist_wen,
  output logic        fftd_bist_ren,
  output logic [5:0]  fftd_bist_addr,
  output logic [63:0] fftd_bist_din,
  output logic [63:0] fftd_bist_bm,
  input  logic [63:0] fftd128_dout,
  input  logic [63:0] fftd64_dout,

  output logic        prod_bist_wen,
  output logic        prod_bist_ren,
  output logic [7:0]  prod_bist_addr,
  output logic [31:0] prod_bist_din,
  output logic [31:0] prod_bist_bm,
  input  logic [31:0] replica_dout,
  input  logic [31:0] product_a_dout,
  input  logic [31:0] product_b_dout,

  output logic        zoom_bist_wen,
  output logic        zoom_bist_ren,
  output logic [8:0]  zoom_bist_addr,
  output logic [31:0] zoom_bist_din,
  output logic [31:0] zoom_bist_bm,
  input  logic [31:0] zoom0_dout,
  input  logic [31:0] zoom1_dout
);

  // South edge registers
  logic        edge_en;
  logic        edge_men;
  logic [3:0]  edge_sel;
  logic [8:0]  edge_addr;
  logic [63:0] edge_wdata;
  logic [63:0] edge_mask;
  logic        edge_wen;
  logic        edge_ren;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      edge_en    <= 1'b0;
      edge_men   <= 1'b0;
      edge_sel   <= 4'd0;
      edge_addr  <= 9'd0;
      edge_wdata <= 64'd0;
      edge_mask  <= 64'd0;
      edge_wen   <= 1'b0;
      edge_ren   <= 1'b0;
    end else begin
      edge_en  <= bist_en;
      edge_men <= bist_men;
      if (bist_men) begin
        edge_sel   <= bist_sel;
        edge_addr  <= bist_addr;
        edge_wdata <= bist_wdata;
        edge_mask  <= bist_mask;
        edge_wen   <= bist_wen;
        edge_ren   <= bist_ren;
      end
    end
  end

  // Enable sequence
  localparam logic [3:0] FUNCTION = 4'b0000;
  localparam logic [3:0] ENTER    = 4'b0001;
  localparam logic [3:0] HANDOVER = 4'b0011;
  localparam logic [3:0] TEST     = 4'b0111;
  localparam logic [3:0] RELEASE  = 4'b1011;
  localparam logic [3:0] LEAVE    = 4'b1001;

  logic [3:0] mode;
  logic [3:0] mode_next;
  logic       bist_allow;

  always_comb begin
    case (mode)
      FUNCTION: mode_next = edge_en ? ENTER : FUNCTION;
      ENTER:    mode_next = HANDOVER;
      HANDOVER: mode_next = TEST;
      TEST:     mode_next = edge_en ? TEST : RELEASE;
      RELEASE:  mode_next = LEAVE;
      LEAVE:    mode_next = FUNCTION;
      default:  mode_next = LEAVE;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mode <= FUNCTION;
    end else begin
      mode <= mode_next;
    end
  end

  // The macros' BIST enable has no asynchronous reset. A core reset clears every memory
  // enable at once and this enable on the second edge in reset, so the datasheet's idle
  // cycle holds on both sides of the change even when the reset lands in a BIST access.
  logic reset_seen;
  logic macro_bist_en;

  always_ff @(posedge clk) begin
    reset_seen <= rst_n;
    if (rst_n) begin
      macro_bist_en <= mode_next[1];
    end else if (!reset_seen) begin
      macro_bist_en <= 1'b0;
    end
  end

  assign bist_active = mode[0];
  assign mem_bist_en = macro_bist_en;
  assign bist_allow  = mode[2];
  assign mem_men     = func_men & {9{~mode[0]}};

  // Group registers
  logic [8:0] group_men;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      group_men <= 9'd0;
    end else begin
      for (int p = 0; p < 9; p++) begin
        group_men[p] <= edge_men & (edge_sel == 4'(p));
      end
    end
  end

  assign mem_bist_men = group_men & {9{bist_allow}};

  // Group and return register clocks
  // Each group register set loads exactly when the south edge presents a request for its
  // group, and each return register when a read of its group comes back, so those are the
  // gate enables. Every gate is also held open while the core reset is asserted, so that no
  // gate stops the clock of a register here in reset.
  localparam int REC  = 0;
  localparam int FFTD = 1;
  localparam int PROD = 2;
  localparam int ZOOM = 3;

  logic [3:0] group_load;
  logic [3:0] group_clk;
  logic [3:0] return_load;
  logic [3:0] return_clk;

  assign group_load[REC]  = edge_men && edge_sel <= 4'd1;
  assign group_load[FFTD] = edge_men && (edge_sel == 4'd2 || edge_sel == 4'd3);
  assign group_load[PROD] = edge_men && edge_sel >= 4'd4 && edge_sel <= 4'd6;
  assign group_load[ZOOM] = edge_men && (edge_sel == 4'd7 || edge_sel == 4'd8);

  for (genvar g = 0; g < 4; g++) begin : g_group
    clock_gate u_group_gate (
      .clk     (clk),
      .enable  (group_load[g] || !rst_n),
      .scan_en (scan_en),
      .gclk    (group_clk[g])
    );

    clock_gate u_return_gate (
      .clk     (clk),
      .enable  (return_load[g] || !rst_n),
      .scan_en (scan_en),
      .gclk    (return_clk[g])
    );
  end

  always_ff @(posedge group_clk[REC] or negedge rst_n) begin
    if (!rst_n) begin
      rec_bist_wen  <= 1'b0;
      rec_bist_ren  <= 1'b0;
      rec_bist_addr <= 9'd0;
      rec_bist_din  <= 64'd0;
      rec_bist_bm   <= 64'd0;
    end else begin
      rec_bist_wen  <= edge_wen;
      rec_bist_ren  <= edge_ren;
      rec_bist_addr <= edge_addr;
      rec_bist_din  <= edge_wdata;
      rec_bist_bm   <= edge_mask;
    end
  end

  always_ff @(posedge group_clk[FFTD] or negedge rst_n) begin
    if (!rst_n) begin
      fftd_bist_wen  <= 1'b0;
      fftd_bist_ren  <= 1'b0;
      fftd_bist_addr <= 6'd0;
      fftd_bist_din  <= 64'd0;
      fftd_bist_bm   <= 64'd0;
    end else begin
      fftd_bist_wen  <= edge_wen;
      fftd_bist_ren  <= edge_ren;
      fftd_bist_addr <= edge_addr[5:0];
      fftd_bist_din  <= edge_wdata;
      fftd_bist_bm   <= edge_mask;
    end
  end

  always_ff @(posedge group_clk[PROD] or negedge rst_n) begin
    if (!rst_n) begin
      prod_bist_wen  <= 1'b0;
      prod_bist_ren  <= 1'b0;
      prod_bist_addr <= 8'd0;
      prod_bist_din  <= 32'd0;
      prod_bist_bm   <= 32'd0;
    end else begin
      prod_bist_wen  <= edge_wen;
      prod_bist_ren  <= edge_ren;
      prod_bist_addr <= edge_addr[7:0];
      prod_bist_din  <= edge_wdata[31:0];
      prod_bist_bm   <= edge_mask[31:0];
    end
  end

  always_ff @(posedge group_clk[ZOOM] or negedge rst_n) begin
    if (!rst_n) begin
      zoom_bist_wen  <= 1'b0;
      zoom_bist_ren  <= 1'b0;
      zoom_bist_addr <= 9'd0;
      zoom_bist_din  <= 32'd0;
      zoom_bist_bm   <= 32'd0;
    end else begin
      zoom_bist_wen  <= edge_wen;
      zoom_bist_ren  <= edge_ren;
      zoom_bist_addr <= edge_addr;
      zoom_bist_din  <= edge_wdata[31:0];
      zoom_bist_bm   <= edge_mask[31:0];
    end
  end

  // Reads in flight: issued at the macro, then at the wrapper output
  logic [8:0] read_issued;
  logic [8:0] read_macro;
  logic [8:0] read_wrapper;

  always_comb begin
    read_issued[1:0] = mem_bist_men[1:0] & {2{rec_bist_ren}};
    read_issued[3:2] = mem_bist_men[3:2] & {2{fftd_bist_ren}};
    read_issued[6:4] = mem_bist_men[6:4] & {3{prod_bist_ren}};
    read_issued[8:7] = mem_bist_men[8:7] & {2{zoom_bist_ren}};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_macro   <= 9'd0;
      read_wrapper <= 9'd0;
    end else begin
      read_macro   <= read_issued;
      read_wrapper <= read_macro;
    end
  end

  // Return registers near the groups
  logic [3:0]  return_valid;
  logic [63:0] rec_return;
  logic [63:0] fftd_return;
  logic [31:0] prod_return;
  logic [31:0] zoom_return;

  assign return_load[REC]  = |read_wrapper[1:0];
  assign return_load[FFTD] = |read_wrapper[3:2];
  assign return_load[PROD] = |read_wrapper[6:4];
  assign return_load[ZOOM] = |read_wrapper[8:7];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      return_valid <= 4'd0;
    end else begin
      return_valid <= return_load;
    end
  end

  always_ff @(posedge return_clk[REC] or negedge rst_n) begin
    if (!rst_n) begin
      rec_return <= 64'd0;
    end else begin
      rec_return <= read_wrapper[1] ? rec1_dout : rec0_dout;
    end
  end

  always_ff @(posedge return_clk[FFTD] or negedge rst_n) begin
    if (!rst_n) begin
      fftd_return <= 64'd0;
    end else begin
      fftd_return <= read_wrapper[3] ? fftd64_dout : fftd128_dout;
    end
  end

  always_ff @(posedge return_clk[PROD] or negedge rst_n) begin
    if (!rst_n) begin
      prod_return <= 32'd0;
    end else begin
      prod_return <= read_wrapper[6] ? product_b_dout : read_wrapper[5] ? product_a_dout : replica_dout;
    end
  end

  always_ff @(posedge return_clk[ZOOM] or negedge rst_n) begin
    if (!rst_n) begin
      zoom_return <= 32'd0;
    end else begin
      zoom_return <= read_wrapper[8] ? zoom1_dout : zoom0_dout;
    end
  end

  // Return register at the south edge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_rdata <= 64'd0;
    end else if (|return_valid) begin
      bist_rdata <= ({64{return_valid[0]}} & rec_return)
                  | ({64{return_valid[1]}} & fftd_return)
                  | ({64{return_valid[2]}} & {32'd0, prod_return})
                  | ({64{return_valid[3]}} & {32'd0, zoom_return});
    end
  end

endmodule
