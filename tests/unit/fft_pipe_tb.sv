// Unit bench of fft_pipe with both delay macros.
`timescale 1ns / 1ps

module fft_pipe_tb;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #4.348 clk = !clk;

  // inputs, one line of stim.txt per cycle
  logic        in_sof;
  logic [1:0]  in_kind;
  logic [5:0]  in_frame;
  logic        fwd_valid;
  logic [11:0] fwd_i;
  logic [11:0] fwd_q;
  logic        buf_valid;
  logic [11:0] buf_i;
  logic [11:0] buf_q;
  logic        z_sof;
  logic [2:0]  z_frame;
  logic        z_valid;
  logic [11:0] z_i;
  logic [11:0] z_q;

  logic        d128_men;
  logic        d128_wen;
  logic        d128_ren;
  logic [5:0]  d128_addr;
  logic [63:0] d128_din;
  logic [63:0] d128_bm;
  logic [63:0] d128_dout;
  logic        d64_men;
  logic        d64_wen;
  logic        d64_ren;
  logic [5:0]  d64_addr;
  logic [63:0] d64_din;
  logic [63:0] d64_bm;
  logic [63:0] d64_dout;

  logic        out_valid;
  logic [1:0]  out_kind;
  logic [5:0]  out_frame;
  logic [7:0]  out_pos;
  logic [11:0] out_i;
  logic [11:0] out_q;

  fft_pipe dut (.*);

  sram_64x64 u_fftd128 (
    .clk       (clk),
    .rst_n     (rst_n),
    .men       (d128_men),
    .wen       (d128_wen),
    .ren       (d128_ren),
    .addr      (d128_addr),
    .din       (d128_din),
    .bm        (d128_bm),
    .dout      (d128_dout),
    .bist_en   (1'b0),
    .bist_men  (1'b0),
    .bist_wen  (1'b0),
    .bist_ren  (1'b0),
    .bist_addr (6'd0),
    .bist_din  (64'd0),
    .bist_bm   (64'd0)
  );

  sram_64x64 u_fftd64 (
    .clk       (clk),
    .rst_n     (rst_n),
    .men       (d64_men),
    .wen       (d64_wen),
    .ren       (d64_ren),
    .addr      (d64_addr),
    .din       (d64_din),
    .bm        (d64_bm),
    .dout      (d64_dout),
    .bist_en   (1'b0),
    .bist_men  (1'b0),
    .bist_wen  (1'b0),
    .bist_ren  (1'b0),
    .bist_addr (6'd0),
    .bist_din  (64'd0),
    .bist_bm   (64'd0)
  );

  // one access per cycle on each delay macro
  always @(posedge clk) begin
    if (rst_n && ((d128_wen && d128_ren) || (d64_wen && d64_ren))) begin
      $display("ERROR: read and write in one cycle at %0t", $time);
      $finish;
    end
  end

  // Inputs change and outputs are logged in one clocked process, so both simulators see
  // the same cycle boundaries.
  integer stim_file;
  integer event_file;
  integer cycle;
  integer status;
  logic   running;
  logic   flag_sof;
  logic   flag_fwd;
  logic   flag_buf;
  logic   flag_zsof;
  logic   flag_zvalid;
  logic [1:0]  f_kind;
  logic [5:0]  f_frame;
  logic [2:0]  f_zframe;
  logic [11:0] f_fwd_i;
  logic [11:0] f_fwd_q;
  logic [11:0] f_buf_i;
  logic [11:0] f_buf_q;
  logic [11:0] f_z_i;
  logic [11:0] f_z_q;
  string       folder;
  string       events;

  initial begin
    if (!$value$plusargs("dir=%s", folder)) begin
      folder = ".";
    end
    if (!$value$plusargs("events=%s", events)) begin
      events = {folder, "/events.txt"};
    end
    stim_file = $fopen({folder, "/stim.txt"}, "r");
    event_file = $fopen(events, "w");
    if (stim_file == 0 || event_file == 0) begin
      $display("ERROR: cannot open the vector files in %s", folder);
      $finish;
    end
    {in_sof, in_kind, in_frame, fwd_valid, fwd_i, fwd_q, buf_valid, buf_i, buf_q} = '0;
    {z_sof, z_frame, z_valid, z_i, z_q} = '0;
    cycle = -1;
    running = 1'b0;
    repeat (5) @(negedge clk);
    rst_n = 1'b1;
    repeat (3) @(negedge clk);
    running = 1'b1;
  end

  always @(posedge clk) begin
    if (running) begin
      if (cycle >= 0 && out_valid) begin
        $fdisplay(event_file, "%0d %0d %0d %0d %0d %0d", cycle, out_kind, out_frame,
                  out_pos, $signed(out_i), $signed(out_q));
      end
      status = $fscanf(stim_file, "%h %h %h %h %h %h %h %h %h %h %h %h %h %h\n",
                       flag_sof, f_kind, f_frame, flag_fwd, f_fwd_i, f_fwd_q,
                       flag_buf, f_buf_i, f_buf_q, flag_zsof, f_zframe, flag_zvalid,
                       f_z_i, f_z_q);
      if (status != 14) begin
        $fclose(event_file);
        $display("fft_pipe_tb: %0d cycles", cycle + 1);
        $finish;
      end
      in_sof <= flag_sof;
      in_kind <= f_kind;
      in_frame <= f_frame;
      fwd_valid <= flag_fwd;
      fwd_i <= f_fwd_i;
      fwd_q <= f_fwd_q;
      buf_valid <= flag_buf;
      buf_i <= f_buf_i;
      buf_q <= f_buf_q;
      z_sof <= flag_zsof;
      z_frame <= f_zframe;
      z_valid <= flag_zvalid;
      z_i <= f_z_i;
      z_q <= f_z_q;
      cycle <= cycle + 1;
    end
  end

endmodule
