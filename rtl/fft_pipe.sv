// Radix-2^2 single-path delay-feedback transform of 256 or 64 points on 12-bit I and Q.
// Eight butterfly stages with feedback delays of 128 down to 1 have a twiddle multiplier
// after each of the first three stage pairs, and the stage 1 and 2 delays sit in the two
// delay macros. A 64-point zoom frame joins after stage 2 and passes the first twiddle
// multiplier unchanged. Every frame's start marker runs with its data and restarts the
// counter of each stage, so frames of any kind may follow each other closely. Inverse frames
// arrive already conjugated from the product buffer, and the last stage conjugates them back.

module fft_pipe (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        in_sof,
  input  logic [1:0]  in_kind,
  input  logic [5:0]  in_frame,
  input  logic        fwd_valid,
  input  logic [11:0] fwd_i,
  input  logic [11:0] fwd_q,
  input  logic        buf_valid,
  input  logic [11:0] buf_i,
  input  logic [11:0] buf_q,

  input  logic        z_sof,
  input  logic [2:0]  z_frame,
  input  logic        z_valid,
  input  logic [11:0] z_i,
  input  logic [11:0] z_q,

  output logic        d128_men,
  output logic        d128_wen,
  output logic        d128_ren,
  output logic [5:0]  d128_addr,
  output logic [63:0] d128_din,
  output logic [63:0] d128_bm,
  input  logic [63:0] d128_dout,

  output logic        d64_men,
  output logic        d64_wen,
  output logic        d64_ren,
  output logic [5:0]  d64_addr,
  output logic [63:0] d64_din,
  output logic [63:0] d64_bm,
  input  logic [63:0] d64_dout,

  output logic        out_valid,
  output logic [1:0]  out_kind,
  output logic [5:0]  out_frame,
  output logic [7:0]  out_pos,
  output logic [11:0] out_i,
  output logic [11:0] out_q
);

  localparam logic [1:0] KIND_INVERSE = 2'd1;
  localparam logic [1:0] KIND_ZOOM = 2'd3;

  // Frame kind and number travel in one register per stage pair. A pair holds one frame at
  // a time, so its register is read by the next pair before it is overwritten.
  typedef struct packed {
    logic [1:0] kind;
    logic [5:0] frame;
  } frame_info_t;

  // input select
  logic signed [11:0] input_re;
  logic signed [11:0] input_im;
  frame_info_t        info_first;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      input_re <= '0;
      input_im <= '0;
      info_first <= '0;
    end else begin
      if (fwd_valid) begin
        input_re <= fwd_i;
        input_im <= fwd_q;
      end else if (buf_valid) begin
        input_re <= buf_i;
        input_im <= buf_q;
      end else begin
        input_re <= '0;
        input_im <= '0;
      end
      if (in_sof) begin
        info_first <= {in_kind, in_frame};
      end
    end
  end

  // stage 1, delay 128 in u_fftd128
  logic               s1_mark_next;
  logic signed [11:0] s1_re;
  logic signed [11:0] s1_im;
  logic signed [11:0] s1_feed_re;
  logic signed [11:0] s1_feed_im;
  logic signed [11:0] s1_back_re;
  logic signed [11:0] s1_back_im;

  fft_butterfly #(.DELAY(128), .HALVE(1'b0), .ROTATE(1'b1)) u_stage1 (
    .clk            (clk),
    .rst_n          (rst_n),
    .mark_next      (in_sof),
    .conjugate      (1'b0),
    .in_re          (input_re),
    .in_im          (input_im),
    .feed_re        (s1_feed_re),
    .feed_im        (s1_feed_im),
    .back_re        (s1_back_re),
    .back_im        (s1_back_im),
    .out_lead       (s1_mark_next),
    .out_re         (s1_re),
    .out_im         (s1_im)
  );

  fft_delay_sram #(.DELAY(128)) u_delay1 (
    .clk      (clk),
    .rst_n    (rst_n),
    .start    (in_sof),
    .feed_re  (s1_feed_re),
    .feed_im  (s1_feed_im),
    .back_re  (s1_back_re),
    .back_im  (s1_back_im),
    .mem_men  (d128_men),
    .mem_wen  (d128_wen),
    .mem_ren  (d128_ren),
    .mem_addr (d128_addr),
    .mem_din  (d128_din),
    .mem_bm   (d128_bm),
    .mem_dout (d128_dout)
  );

  // stage 2, delay 64 in u_fftd64
  logic               s2_early;
  logic signed [11:0] s2_re;
  logic signed [11:0] s2_im;
  logic signed [11:0] s2_feed_re;
  logic signed [11:0] s2_feed_im;
  logic signed [11:0] s2_back_re;
  logic signed [11:0] s2_back_im;

  fft_butterfly #(.DELAY(64), .HALVE(1'b1), .ROTATE(1'b0)) u_stage2 (
    .clk            (clk),
    .rst_n          (rst_n),
    .mark_next      (s1_mark_next),
    .conjugate      (1'b0),
    .in_re          (s1_re),
    .in_im          (s1_im),
    .feed_re        (s2_feed_re),
    .feed_im        (s2_feed_im),
    .back_re        (s2_back_re),
    .back_im        (s2_back_im),
    .out_lead       (s2_early),
    .out_re         (s2_re),
    .out_im         (s2_im)
  );

  fft_delay_sram #(.DELAY(64)) u_delay2 (
    .clk      (clk),
    .rst_n    (rst_n),
    .start    (s1_mark_next),
    .feed_re  (s2_feed_re),
    .feed_im  (s2_feed_im),
    .back_re  (s2_back_re),
    .back_im  (s2_back_im),
    .mem_men  (d64_men),
    .mem_wen  (d64_wen),
    .mem_ren  (d64_ren),
    .mem_addr (d64_addr),
    .mem_din  (d64_din),
    .mem_bm   (d64_bm),
    .mem_dout (d64_dout)
  );

  // transport from the delay macros to the center, zoom samples join here
  logic signed [11:0] carry_re;
  logic signed [11:0] carry_im;
  logic [1:0]         zoom_mark;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      carry_re <= '0;
      carry_im <= '0;
      zoom_mark <= '0;
    end else begin
      carry_re <= z_valid ? z_i : s2_re;
      carry_im <= z_valid ? z_q : s2_im;
      zoom_mark <= {zoom_mark[0], z_sof};
    end
  end

  // twiddle 1
  // The three coefficient cycles are filled to a like depth. The large first table is
  // folded to a quarter, and the second decodes its index restart in the table cycle.
  logic               t1_mark_next;
  logic signed [11:0] t1_re;
  logic signed [11:0] t1_im;

  fft_twiddle_mult #(.BLOCK(256), .FOLD(1'b1), .SPLIT(8)) u_twiddle1 (
    .clk           (clk),
    .rst_n         (rst_n),
    .early         (s2_early),
    .bypass_next   (z_valid),
    .in_re         (carry_re),
    .in_im         (carry_im),
    .out_mark_next (t1_mark_next),
    .out_re        (t1_re),
    .out_im        (t1_im)
  );

  // A zoom frame writes its kind here two cycles before it reaches stage 3. The frame
  // before it has handed its own kind on to stage 5 by then.
  frame_info_t info_second;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      info_second <= '0;
    end else if (z_sof) begin
      info_second <= {KIND_ZOOM, 3'd0, z_frame};
    end else if (t1_mark_next) begin
      info_second <= info_first;
    end
  end

  // stage 3, delay 32
  logic               s3_mark_next_out;
  logic signed [11:0] s3_re;
  logic signed [11:0] s3_im;
  logic signed [11:0] s3_feed_re;
  logic signed [11:0] s3_feed_im;
  logic signed [11:0] s3_back_re;
  logic signed [11:0] s3_back_im;

  fft_butterfly #(.DELAY(32), .HALVE(1'b0), .ROTATE(1'b1)) u_stage3 (
    .clk            (clk),
    .rst_n          (rst_n),
    .mark_next      (t1_mark_next || zoom_mark[1]),
    .conjugate      (1'b0),
    .in_re          (t1_re),
    .in_im          (t1_im),
    .feed_re        (s3_feed_re),
    .feed_im        (s3_feed_im),
    .back_re        (s3_back_re),
    .back_im        (s3_back_im),
    .out_lead       (s3_mark_next_out),
    .out_re         (s3_re),
    .out_im         (s3_im)
  );

  fft_delay_reg #(.DELAY(32)) u_delay3 (
    .clk     (clk),
    .rst_n   (rst_n),
    .feed_re (s3_feed_re),
    .feed_im (s3_feed_im),
    .back_re (s3_back_re),
    .back_im (s3_back_im)
  );

  // stage 4, delay 16
  logic               s4_early;
  logic signed [11:0] s4_re;
  logic signed [11:0] s4_im;
  logic signed [11:0] s4_feed_re;
  logic signed [11:0] s4_feed_im;
  logic signed [11:0] s4_back_re;
  logic signed [11:0] s4_back_im;

  fft_butterfly #(.DELAY(16), .HALVE(1'b1), .ROTATE(1'b0), .LEAD(2)) u_stage4 (
    .clk            (clk),
    .rst_n          (rst_n),
    .mark_next      (s3_mark_next_out),
    .conjugate      (1'b0),
    .in_re          (s3_re),
    .in_im          (s3_im),
    .feed_re        (s4_feed_re),
    .feed_im        (s4_feed_im),
    .back_re        (s4_back_re),
    .back_im        (s4_back_im),
    .out_lead       (s4_early),
    .out_re         (s4_re),
    .out_im         (s4_im)
  );

  fft_delay_reg #(.DELAY(16)) u_delay4 (
    .clk     (clk),
    .rst_n   (rst_n),
    .feed_re (s4_feed_re),
    .feed_im (s4_feed_im),
    .back_re (s4_back_re),
    .back_im (s4_back_im)
  );

  // twiddle 2
  logic               t2_mark_next;
  logic signed [11:0] t2_re;
  logic signed [11:0] t2_im;
  frame_info_t        info_third;

  fft_twiddle_mult #(.BLOCK(64), .RESTART_AHEAD(1'b0), .SPLIT(8)) u_twiddle2 (
    .clk           (clk),
    .rst_n         (rst_n),
    .early         (s4_early),
    .bypass_next   (1'b0),
    .in_re         (s4_re),
    .in_im         (s4_im),
    .out_mark_next (t2_mark_next),
    .out_re        (t2_re),
    .out_im        (t2_im)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      info_third <= '0;
    end else if (t2_mark_next) begin
      info_third <= info_second;
    end
  end

  // stage 5, delay 8
  logic               s5_mark_next;
  logic signed [11:0] s5_re;
  logic signed [11:0] s5_im;
  logic signed [11:0] s5_feed_re;
  logic signed [11:0] s5_feed_im;
  logic signed [11:0] s5_back_re;
  logic signed [11:0] s5_back_im;

  fft_butterfly #(.DELAY(8), .HALVE(1'b0), .ROTATE(1'b1)) u_stage5 (
    .clk            (clk),
    .rst_n          (rst_n),
    .mark_next      (t2_mark_next),
    .conjugate      (1'b0),
    .in_re          (t2_re),
    .in_im          (t2_im),
    .feed_re        (s5_feed_re),
    .feed_im        (s5_feed_im),
    .back_re        (s5_back_re),
    .back_im        (s5_back_im),
    .out_lead       (s5_mark_next),
    .out_re         (s5_re),
    .out_im         (s5_im)
  );

  fft_delay_reg #(.DELAY(8)) u_delay5 (
    .clk     (clk),
    .rst_n   (rst_n),
    .feed_re (s5_feed_re),
    .feed_im (s5_feed_im),
    .back_re (s5_back_re),
    .back_im (s5_back_im)
  );

  // stage 6, delay 4
  logic               s6_early;
  logic signed [11:0] s6_re;
  logic signed [11:0] s6_im;
  logic signed [11:0] s6_feed_re;
  logic signed [11:0] s6_feed_im;
  logic signed [11:0] s6_back_re;
  logic signed [11:0] s6_back_im;

  fft_butterfly #(.DELAY(4), .HALVE(1'b1), .ROTATE(1'b0), .LEAD(2)) u_stage6 (
    .clk            (clk),
    .rst_n          (rst_n),
    .mark_next      (s5_mark_next),
    .conjugate      (1'b0),
    .in_re          (s5_re),
    .in_im          (s5_im),
    .feed_re        (s6_feed_re),
    .feed_im        (s6_feed_im),
    .back_re        (s6_back_re),
    .back_im        (s6_back_im),
    .out_lead       (s6_early),
    .out_re         (s6_re),
    .out_im         (s6_im)
  );

  fft_delay_reg #(.DELAY(4)) u_delay6 (
    .clk     (clk),
    .rst_n   (rst_n),
    .feed_re (s6_feed_re),
    .feed_im (s6_feed_im),
    .back_re (s6_back_re),
    .back_im (s6_back_im)
  );

  // twiddle 3
  logic               t3_mark_next;
  logic signed [11:0] t3_re;
  logic signed [11:0] t3_im;
  frame_info_t        info_fourth;

  fft_twiddle_mult #(.BLOCK(16), .SPLIT(8)) u_twiddle3 (
    .clk           (clk),
    .rst_n         (rst_n),
    .early         (s6_early),
    .bypass_next   (1'b0),
    .in_re         (s6_re),
    .in_im         (s6_im),
    .out_mark_next (t3_mark_next),
    .out_re        (t3_re),
    .out_im        (t3_im)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      info_fourth <= '0;
    end else if (t3_mark_next) begin
      info_fourth <= info_third;
    end
  end

  // stage 7, delay 2
  logic               s7_mark_next;
  logic signed [11:0] s7_re;
  logic signed [11:0] s7_im;
  logic signed [11:0] s7_feed_re;
  logic signed [11:0] s7_feed_im;
  logic signed [11:0] s7_back_re;
  logic signed [11:0] s7_back_im;

  fft_butterfly #(.DELAY(2), .HALVE(1'b0), .ROTATE(1'b1)) u_stage7 (
    .clk            (clk),
    .rst_n          (rst_n),
    .mark_next      (t3_mark_next),
    .conjugate      (1'b0),
    .in_re          (t3_re),
    .in_im          (t3_im),
    .feed_re        (s7_feed_re),
    .feed_im        (s7_feed_im),
    .back_re        (s7_back_re),
    .back_im        (s7_back_im),
    .out_lead       (s7_mark_next),
    .out_re         (s7_re),
    .out_im         (s7_im)
  );

  fft_delay_reg #(.DELAY(2)) u_delay7 (
    .clk     (clk),
    .rst_n   (rst_n),
    .feed_re (s7_feed_re),
    .feed_im (s7_feed_im),
    .back_re (s7_back_re),
    .back_im (s7_back_im)
  );

  // The last stage conjugates inverse frames. The flag changes with the first sample of the
  // next frame, after the last sum of the frame before.
  logic conjugate_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      conjugate_last <= 1'b0;
    end else if (s7_mark_next) begin
      conjugate_last <= (info_fourth.kind == KIND_INVERSE);
    end
  end

  // stage 8, delay 1
  logic               s8_mark_next;
  logic signed [11:0] s8_re;
  logic signed [11:0] s8_im;
  logic signed [11:0] s8_feed_re;
  logic signed [11:0] s8_feed_im;
  logic signed [11:0] s8_back_re;
  logic signed [11:0] s8_back_im;

  fft_butterfly #(.DELAY(1), .HALVE(1'b1), .ROTATE(1'b0)) u_stage8 (
    .clk            (clk),
    .rst_n          (rst_n),
    .mark_next      (s7_mark_next),
    .conjugate      (conjugate_last),
    .in_re          (s7_re),
    .in_im          (s7_im),
    .feed_re        (s8_feed_re),
    .feed_im        (s8_feed_im),
    .back_re        (s8_back_re),
    .back_im        (s8_back_im),
    .out_lead       (s8_mark_next),
    .out_re         (s8_re),
    .out_im         (s8_im)
  );

  fft_delay_reg #(.DELAY(1)) u_delay8 (
    .clk     (clk),
    .rst_n   (rst_n),
    .feed_re (s8_feed_re),
    .feed_im (s8_feed_im),
    .back_re (s8_back_re),
    .back_im (s8_back_im)
  );

  // output position and transport
  frame_info_t        info_out;
  logic               final_mark;
  logic               result_valid;
  logic [1:0]         result_kind;
  logic [5:0]         result_frame;
  logic [7:0]         result_pos;
  logic signed [11:0] result_re;
  logic signed [11:0] result_im;
  logic               result_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      info_out <= '0;
      final_mark <= 1'b0;
    end else begin
      final_mark <= s8_mark_next;
      if (s8_mark_next) begin
        info_out <= info_fourth;
      end
    end
  end

  assign result_last = (result_pos == ((info_out.kind == KIND_ZOOM) ? 8'd63 : 8'd255));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
      result_kind <= '0;
      result_frame <= '0;
      result_pos <= '0;
      result_re <= '0;
      result_im <= '0;
    end else begin
      if (final_mark) begin
        result_valid <= 1'b1;
        result_pos <= '0;
      end else begin
        result_valid <= result_valid && !result_last;
        result_pos <= result_pos + 1'b1;
      end
      result_kind <= info_out.kind;
      result_frame <= info_out.frame;
      result_re <= s8_re;
      result_im <= s8_im;
    end
  end

  // transport to the consumers, which with the result registers brings the latency to 273
  // cycles
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_kind <= '0;
      out_frame <= '0;
      out_pos <= '0;
      out_i <= '0;
      out_q <= '0;
    end else begin
      out_valid <= result_valid;
      out_kind <= result_kind;
      out_frame <= result_frame;
      out_pos <= result_pos;
      out_i <= result_re;
      out_q <= result_im;
    end
  end

endmodule
