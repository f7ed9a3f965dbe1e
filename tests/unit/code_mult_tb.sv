// Unit bench for code_mult with the PDK models of u_replica and u_product.
`timescale 1ns / 1ps

module code_mult_tb;

  logic clk = 1'b1;
  always #5 clk = ~clk;

  logic        rst_n;
  logic        fft_valid;
  logic [1:0]  fft_kind;
  logic [5:0]  fft_frame;
  logic [7:0]  fft_pos;
  logic [11:0] fft_i;
  logic [11:0] fft_q;
  logic        rd_start;
  logic [1:0]  rd_kind;
  logic        rd_parity;
  logic        abort;
  logic        stg_men;
  logic        stg_wen;
  logic [7:0]  stg_addr;
  logic [31:0] stg_din;

  logic        buf_valid;
  logic [11:0] buf_i;
  logic [11:0] buf_q;
  logic        rep_men;
  logic        rep_wen;
  logic        rep_ren;
  logic [7:0]  rep_addr;
  logic [31:0] rep_din;
  logic [31:0] rep_dout;
  logic        pa_men;
  logic        pa_wen;
  logic [7:0]  pa_addr;
  logic [31:0] pa_din;
  logic        pb_men;
  logic        pb_ren;
  logic [7:0]  pb_addr;
  logic [31:0] pb_dout;
  logic        first_write;
  logic [5:0]  first_write_frame;

  code_mult dut (.*);

  // macros with the wrapper's read register
  logic [31:0] rep_macro_dout;
  logic [31:0] pa_macro_dout;
  logic [31:0] pb_macro_dout;

  RM_IHPSG13_1P_256x32_c2_bm_bist u_replica (
    .A_CLK(clk), .A_MEN(rep_men), .A_WEN(rep_wen), .A_REN(rep_ren), .A_ADDR(rep_addr),
    .A_DIN(rep_din), .A_DLY(1'b1), .A_DOUT(rep_macro_dout), .A_BM('1),
    .A_BIST_CLK(clk), .A_BIST_EN(1'b0), .A_BIST_MEN(1'b0), .A_BIST_WEN(1'b0),
    .A_BIST_REN(1'b0), .A_BIST_ADDR('0), .A_BIST_DIN('0), .A_BIST_BM('0)
  );

  RM_IHPSG13_2P_256x32_c2_bm_bist u_product (
    .A_CLK(clk), .A_MEN(pa_men), .A_WEN(pa_wen), .A_REN(1'b0), .A_ADDR(pa_addr),
    .A_DIN(pa_din), .A_DLY(1'b1), .A_DOUT(pa_macro_dout), .A_BM('1),
    .A_BIST_CLK(clk), .A_BIST_EN(1'b0), .A_BIST_MEN(1'b0), .A_BIST_WEN(1'b0),
    .A_BIST_REN(1'b0), .A_BIST_ADDR('0), .A_BIST_DIN('0), .A_BIST_BM('0),
    .B_CLK(clk), .B_MEN(pb_men), .B_WEN(1'b0), .B_REN(pb_ren), .B_ADDR(pb_addr),
    .B_DIN('0), .B_DLY(1'b1), .B_DOUT(pb_macro_dout), .B_BM('1),
    .B_BIST_CLK(clk), .B_BIST_EN(1'b0), .B_BIST_MEN(1'b0), .B_BIST_WEN(1'b0),
    .B_BIST_REN(1'b0), .B_BIST_ADDR('0), .B_BIST_DIN('0), .B_BIST_BM('0)
  );

  always @(posedge clk) begin
    rep_dout <= rep_macro_dout;
    pb_dout <= pb_macro_dout;
  end

  // stimulus and event log
  string  folder;
  integer stim_file;
  integer event_file;
  integer cycle;
  integer fields;

  initial begin
    if (!$value$plusargs("dir=%s", folder)) begin
      folder = ".";
    end
    stim_file = $fopen({folder, "/stim.txt"}, "r");
    event_file = $fopen({folder, "/events.txt"}, "w");
    if (stim_file == 0 || event_file == 0) begin
      $fatal(1, "cannot open the vector files in %s", folder);
    end
    cycle = 0;
  end

  always @(negedge clk) begin
    fields = $fscanf(stim_file, "%h %h %h %h %h %h %h %h %h %h %h %h %h %h %h\n",
                     rst_n, fft_valid, fft_kind, fft_frame, fft_pos, fft_i, fft_q,
                     rd_start, rd_kind, rd_parity, abort, stg_men, stg_wen, stg_addr, stg_din);
    if (fields != 15) begin
      $fclose(event_file);
      $finish;
    end
  end

  always @(posedge clk) begin
    if (rst_n) begin
      if (rep_men && rep_wen) begin
        $fdisplay(event_file, "rep %0d %0d %0d", cycle, rep_addr, rep_din);
      end
      if (pa_men && pa_wen) begin
        $fdisplay(event_file, "pa %0d %0d %0d", cycle, pa_addr, pa_din);
      end
      if (buf_valid) begin
        $fdisplay(event_file, "buf %0d %0d %0d", cycle, buf_i, buf_q);
      end
      if (first_write) begin
        $fdisplay(event_file, "fw %0d %0d", cycle, first_write_frame);
      end
      if (pb_men && pa_men && (pb_addr == pa_addr)) begin
        $fdisplay(event_file, "error %0d", cycle);
      end
    end
    cycle = cycle + 1;
  end

endmodule
