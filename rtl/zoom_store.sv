// Zoom capture of one inverse-transform value per candidate and block.
// The output position of each candidate's lag is recomputed from inv_base in a round robin,
// so it settles long before the inverse frame leaves the transform. Every candidate has its
// own holding register, loaded when its position passes, and the eight registers are
// written to the zoom bank at {c, b} in the cycles right after the frame.

module zoom_store (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         enable,
  input  logic [16:0]  inv_base,
  input  logic [16:0]  code_period,
  input  logic [135:0] zoom_phase,

  input  logic         fft_valid,
  input  logic [1:0]   fft_kind,
  input  logic [5:0]   fft_frame,
  input  logic [7:0]   fft_pos,
  input  logic [11:0]  fft_i,
  input  logic [11:0]  fft_q,

  output logic         zw_men,
  output logic         zw_wen,
  output logic [8:0]   zw_addr,
  output logic [31:0]  zw_din
);

  localparam logic [1:0] KIND_INVERSE = 2'd1;

  function automatic logic [7:0] bitrev8(input logic [7:0] value);
    for (int k = 0; k < 8; k++) begin
      bitrev8[k] = value[7 - k];
    end
  endfunction

  // lag round robin, first step Kc - base
  logic [2:0]         lag_select;
  logic [2:0]         diff_select;
  logic               diff_valid;
  logic signed [17:0] diff;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lag_select <= '0;
      diff_select <= '0;
      diff_valid <= 1'b0;
      diff <= '0;
    end else begin
      lag_select <= enable ? lag_select + 3'd1 : 3'd0;
      diff_select <= lag_select;
      diff_valid <= enable;
      diff <= $signed({1'b0, zoom_phase[17 * lag_select +: 17]}) - $signed({1'b0, inv_base});
    end
  end

  // second step, wrap by P and map the lag to its output position
  // Lag L leaves the inverse transform at position bitrev8((256 - L) mod 256).
  logic [17:0] lag;
  logic [7:0]  target_pos [8];
  logic        target_valid [8];

  assign lag = diff[17] ? 18'(diff + $signed({1'b0, code_period})) : diff;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int c = 0; c < 8; c++) begin
        target_pos[c] <= '0;
        target_valid[c] <= 1'b0;
      end
    end else if (diff_valid) begin
      target_pos[diff_select] <= bitrev8(8'd0 - lag[7:0]);
      target_valid[diff_select] <= (lag <= 18'd128);
    end
  end

  // holding registers, cleared at the start of every inverse frame
  logic               inverse_out;
  logic               frame_first;
  logic signed [11:0] hold_re [8];
  logic signed [11:0] hold_im [8];

  assign inverse_out = enable && fft_valid && (fft_kind == KIND_INVERSE);
  assign frame_first = inverse_out && (fft_pos == 8'd0);

  // Holding registers change only on inverse outputs.
  logic hold_clk;

  clock_gate u_hold_gate (
    .clk     (clk),
    .enable  (inverse_out || !rst_n),
    .scan_en (scan_en),
    .gclk    (hold_clk)
  );

  always_ff @(posedge hold_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int c = 0; c < 8; c++) begin
        hold_re[c] <= '0;
        hold_im[c] <= '0;
      end
    end else begin
      for (int c = 0; c < 8; c++) begin
        if (inverse_out && target_valid[c] && (fft_pos == target_pos[c])) begin
          hold_re[c] <= fft_i;
          hold_im[c] <= fft_q;
        end else if (frame_first) begin
          hold_re[c] <= '0;
          hold_im[c] <= '0;
        end
      end
    end
  end

  // eight writes after the last output position
  logic       write_active;
  logic [2:0] write_count;
  logic [5:0] write_block;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_active <= 1'b0;
      write_count <= '0;
      write_block <= '0;
    end else if (!enable) begin
      write_active <= 1'b0;
      write_count <= '0;
    end else if (inverse_out && (fft_pos == 8'd255)) begin
      write_active <= 1'b1;
      write_count <= '0;
      write_block <= fft_frame;
    end else if (write_active) begin
      write_active <= (write_count != 3'd7);
      write_count <= write_count + 3'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      zw_men <= 1'b0;
      zw_wen <= 1'b0;
      zw_addr <= '0;
      zw_din <= '0;
    end else begin
      zw_men <= write_active;
      zw_wen <= write_active;
      zw_addr <= {write_count, write_block};
      zw_din <= {{4{hold_im[write_count][11]}}, hold_im[write_count],
                 {4{hold_re[write_count][11]}}, hold_re[write_count]};
    end
  end

endmodule
