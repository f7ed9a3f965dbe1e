// Zoom bank reader feeding the 64-point transforms at stage 3.
// After start it reads the 64 block values of each candidate in turn, applies the
// secondary-code sign of the block, and rotates the value by the dechirp phase, which is
// accumulated per block and restarted for every candidate. The eight frames of 64 samples
// leave back to back, seven cycles after start for the first sample.

module zoom_read (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        start,
  input  logic        abort,
  input  logic [63:0] sign,
  input  logic [31:0] dechirp_step,
  input  logic [31:0] dechirp_accel,

  output logic        zr_men,
  output logic        zr_ren,
  output logic [8:0]  zr_addr,
  input  logic [31:0] zr_dout,

  output logic        z_sof,
  output logic [2:0]  z_frame,
  output logic        z_valid,
  output logic [11:0] z_i,
  output logic [11:0] z_q,
  output logic        done
);

  function automatic logic signed [11:0] saturate12(input logic signed [13:0] value);
    if (value > 14'sd2047) begin
      return 12'sd2047;
    end
    if (value < -14'sd2048) begin
      return -12'sd2048;
    end
    return value[11:0];
  endfunction

  // read sequence over {c, b}
  logic        read_active;
  logic [8:0]  read_count;
  logic [31:0] chirp;
  logic [31:0] chirp_step;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_active <= 1'b0;
      read_count <= '0;
    end else if (abort) begin
      read_active <= 1'b0;
      read_count <= '0;
    end else if (start) begin
      read_active <= 1'b1;
      read_count <= '0;
    end else if (read_active) begin
      read_active <= (read_count != 9'd511);
      read_count <= read_count + 9'd1;
    end
  end

  assign zr_men = read_active;
  assign zr_ren = read_active;
  assign zr_addr = read_count;

  // dechirp phase, restarted at block 0 of every candidate
  logic block_last;

  assign block_last = (read_count[5:0] == 6'd63);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chirp <= '0;
      chirp_step <= '0;
    end else if (start || (read_active && block_last)) begin
      chirp <= '0;
      chirp_step <= dechirp_step;
    end else if (read_active) begin
      chirp <= chirp + chirp_step;
      chirp_step <= chirp_step + dechirp_accel;
    end
  end

  // table look-up and sign select while the bank is read
  logic signed [9:0] table_cos;
  logic signed [9:0] table_sin;

  sincos_rom u_sincos (
    .t     (chirp[31:22]),
    .cos_q (table_cos),
    .sin_q (table_sin)
  );

  logic              look_valid [2];
  logic              look_first [2];
  logic [2:0]        look_frame [2];
  logic              look_negate [2];
  logic signed [9:0] look_cos [2];
  logic signed [9:0] look_sin [2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < 2; k++) begin
        look_valid[k] <= 1'b0;
        look_first[k] <= 1'b0;
        look_frame[k] <= '0;
        look_negate[k] <= 1'b0;
        look_cos[k] <= '0;
        look_sin[k] <= '0;
      end
    end else begin
      look_valid[0] <= read_active && !abort;
      look_first[0] <= read_active && (read_count[5:0] == 6'd0);
      look_frame[0] <= read_count[8:6];
      look_negate[0] <= sign[read_count[5:0]];
      look_cos[0] <= table_cos;
      look_sin[0] <= table_sin;
      look_valid[1] <= look_valid[0] && !abort;
      look_first[1] <= look_first[0];
      look_frame[1] <= look_frame[0];
      look_negate[1] <= look_negate[0];
      look_cos[1] <= look_cos[0];
      look_sin[1] <= look_sin[0];
    end
  end

  // secondary-code sign, saturating
  logic signed [11:0] bank_re;
  logic signed [11:0] bank_im;

  assign bank_re = zr_dout[11:0];
  assign bank_im = zr_dout[27:16];

  logic               sign_valid;
  logic               sign_first;
  logic [2:0]         sign_frame;
  logic signed [9:0]  sign_cos;
  logic signed [9:0]  sign_sin;
  logic signed [11:0] sign_re;
  logic signed [11:0] sign_im;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sign_valid <= 1'b0;
      sign_first <= 1'b0;
      sign_frame <= '0;
      sign_cos <= '0;
      sign_sin <= '0;
      sign_re <= '0;
      sign_im <= '0;
    end else begin
      sign_valid <= look_valid[1] && !abort;
      sign_first <= look_first[1];
      sign_frame <= look_frame[1];
      sign_cos <= look_cos[1];
      sign_sin <= look_sin[1];
      if (!look_negate[1]) begin
        sign_re <= bank_re;
        sign_im <= bank_im;
      end else begin
        sign_re <= (bank_re == -12'sd2048) ? 12'sd2047 : -bank_re;
        sign_im <= (bank_im == -12'sd2048) ? 12'sd2047 : -bank_im;
      end
    end
  end

  // rotation products
  logic               mult_valid;
  logic               mult_first;
  logic [2:0]         mult_frame;
  logic signed [21:0] mult_rc;
  logic signed [21:0] mult_is;
  logic signed [21:0] mult_ic;
  logic signed [21:0] mult_rs;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mult_valid <= 1'b0;
      mult_first <= 1'b0;
      mult_frame <= '0;
      mult_rc <= '0;
      mult_is <= '0;
      mult_ic <= '0;
      mult_rs <= '0;
    end else begin
      mult_valid <= sign_valid && !abort;
      mult_first <= sign_first;
      mult_frame <= sign_frame;
      mult_rc <= sign_re * sign_cos;
      mult_is <= sign_im * sign_sin;
      mult_ic <= sign_im * sign_cos;
      mult_rs <= sign_re * sign_sin;
    end
  end

  // sum, rne by 9 and saturate to 12 bits
  // The half LSB is added with the products, so a tie shows as nine zero bits below
  // the cut and the LSB is cleared to make the result even.
  logic signed [22:0] half_re;
  logic signed [22:0] half_im;
  logic signed [13:0] round_re;
  logic signed [13:0] round_im;
  logic signed [11:0] rotate_re;
  logic signed [11:0] rotate_im;

  assign half_re = 23'(mult_rc) + 23'(mult_is) + 23'sd256;
  assign half_im = 23'(mult_ic) - 23'(mult_rs) + 23'sd256;
  assign round_re = {half_re[22:10], half_re[9] && (half_re[8:0] != 9'd0)};
  assign round_im = {half_im[22:10], half_im[9] && (half_im[8:0] != 9'd0)};

  assign rotate_re = saturate12(round_re);
  assign rotate_im = saturate12(round_im);

  logic               rotate_valid;
  logic               rotate_first;
  logic [2:0]         rotate_frame;
  logic signed [11:0] rotate_re_q;
  logic signed [11:0] rotate_im_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rotate_valid <= 1'b0;
      rotate_first <= 1'b0;
      rotate_frame <= '0;
      rotate_re_q <= '0;
      rotate_im_q <= '0;
    end else begin
      rotate_valid <= mult_valid && !abort;
      rotate_first <= mult_valid && mult_first;
      rotate_frame <= mult_frame;
      rotate_re_q <= rotate_re;
      rotate_im_q <= rotate_im;
    end
  end

  // Midway register toward stage 3 in the center of the die. The zoom banks and this
  // unit sit in the south-east corner.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      z_valid <= 1'b0;
      z_sof <= 1'b0;
      z_frame <= '0;
      z_i <= '0;
      z_q <= '0;
      done <= 1'b0;
    end else begin
      z_valid <= rotate_valid && !abort;
      z_sof <= rotate_valid && rotate_first && !abort;
      z_frame <= rotate_frame;
      z_i <= rotate_re_q;
      z_q <= rotate_im_q;
      done <= z_valid && (z_frame == 3'd7) && !rotate_valid && !abort;
    end
  end

endmodule
