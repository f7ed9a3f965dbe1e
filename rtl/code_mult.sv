// Code multiply between the forward transform and the product buffer.
// Each forward bin reads its conjugate replica bin from u_replica at the output position,
// and the rounded complex product is written to u_product port A four cycles after the bin
// leaves the transform. Replica frames write their conjugated bins into u_replica instead.
// Port B is read back in the input order of an inverse or replica frame and the samples
// reach the transform input four cycles after rd_start.

module code_mult (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        fft_valid,
  input  logic [1:0]  fft_kind,
  input  logic [5:0]  fft_frame,
  input  logic [7:0]  fft_pos,
  input  logic [11:0] fft_i,
  input  logic [11:0] fft_q,

  input  logic        rd_start,
  input  logic [1:0]  rd_kind,
  input  logic        rd_parity,
  input  logic        abort,
  output logic        buf_valid,
  output logic [11:0] buf_i,
  output logic [11:0] buf_q,

  output logic        rep_men,
  output logic        rep_wen,
  output logic        rep_ren,
  output logic [7:0]  rep_addr,
  output logic [31:0] rep_din,
  input  logic [31:0] rep_dout,

  input  logic        stg_men,
  input  logic        stg_wen,
  input  logic [7:0]  stg_addr,
  input  logic [31:0] stg_din,

  output logic        pa_men,
  output logic        pa_wen,
  output logic [7:0]  pa_addr,
  output logic [31:0] pa_din,

  output logic        pb_men,
  output logic        pb_ren,
  output logic [7:0]  pb_addr,
  input  logic [31:0] pb_dout,

  output logic        first_write,
  output logic [5:0]  first_write_frame
);

  localparam logic [1:0] KIND_FORWARD = 2'd0;
  localparam logic [1:0] KIND_REPLICA = 2'd2;

  function automatic logic signed [11:0] saturate12(input logic signed [13:0] value);
    if (value > 14'sd2047) begin
      return 12'sd2047;
    end
    if (value < -14'sd2048) begin
      return -12'sd2048;
    end
    return value[11:0];
  endfunction

  function automatic logic [7:0] bitrev8(input logic [7:0] value);
    for (int k = 0; k < 8; k++) begin
      bitrev8[k] = value[7 - k];
    end
  endfunction

  // replica bin read for forward outputs
  logic forward_bin;

  assign forward_bin = fft_valid && (fft_kind == KIND_FORWARD);

  // conjugate replica bin write for replica outputs
  logic               replica_write;
  logic [7:0]         replica_addr;
  logic signed [11:0] replica_re;
  logic signed [11:0] replica_im;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      replica_write <= 1'b0;
      replica_addr <= '0;
      replica_re <= '0;
      replica_im <= '0;
    end else begin
      replica_write <= fft_valid && (fft_kind == KIND_REPLICA);
      replica_addr <= fft_pos;
      replica_re <= fft_i;
      replica_im <= (fft_q == 12'h800) ? 12'sd2047 : -$signed(fft_q);
    end
  end

  assign rep_men = forward_bin || replica_write;
  assign rep_wen = replica_write;
  assign rep_ren = forward_bin && !replica_write;
  assign rep_addr = replica_write ? replica_addr : fft_pos;
  assign rep_din = {{4{replica_im[11]}}, replica_im, {4{replica_re[11]}}, replica_re};

  // forward bin waits for the replica read
  logic               delay_valid [2];
  logic [5:0]         delay_frame [2];
  logic [7:0]         delay_pos [2];
  logic signed [11:0] delay_re [2];
  logic signed [11:0] delay_im [2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < 2; k++) begin
        delay_valid[k] <= 1'b0;
        delay_frame[k] <= '0;
        delay_pos[k] <= '0;
        delay_re[k] <= '0;
        delay_im[k] <= '0;
      end
    end else begin
      delay_valid[0] <= forward_bin;
      delay_frame[0] <= fft_frame;
      delay_pos[0] <= fft_pos;
      delay_re[0] <= fft_i;
      delay_im[0] <= fft_q;
      delay_valid[1] <= delay_valid[0];
      delay_frame[1] <= delay_frame[0];
      delay_pos[1] <= delay_pos[0];
      delay_re[1] <= delay_re[0];
      delay_im[1] <= delay_im[0];
    end
  end

  // partial products
  logic signed [11:0] spectrum_re;
  logic signed [11:0] spectrum_im;

  assign spectrum_re = rep_dout[11:0];
  assign spectrum_im = rep_dout[27:16];

  logic               mult_valid;
  logic [5:0]         mult_frame;
  logic [7:0]         mult_pos;
  logic signed [23:0] mult_rr;
  logic signed [23:0] mult_ii;
  logic signed [23:0] mult_ri;
  logic signed [23:0] mult_ir;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mult_valid <= 1'b0;
      mult_frame <= '0;
      mult_pos <= '0;
      mult_rr <= '0;
      mult_ii <= '0;
      mult_ri <= '0;
      mult_ir <= '0;
    end else begin
      mult_valid <= delay_valid[1];
      mult_frame <= delay_frame[1];
      mult_pos <= delay_pos[1];
      mult_rr <= delay_re[1] * spectrum_re;
      mult_ii <= delay_im[1] * spectrum_im;
      mult_ri <= delay_re[1] * spectrum_im;
      mult_ir <= delay_im[1] * spectrum_re;
    end
  end

  // sum, rne by 11 and saturate to 12 bits
  // The half LSB is added together with the products. A tie then shows as eleven zero
  // bits below the cut, and the result is made even by clearing its LSB.
  logic signed [24:0] half_re;
  logic signed [24:0] half_im;
  logic signed [13:0] round_re;
  logic signed [13:0] round_im;
  logic signed [11:0] product_re;
  logic signed [11:0] product_im;

  assign half_re = 25'(mult_rr) - 25'(mult_ii) + 25'sd1024;
  assign half_im = 25'(mult_ri) + 25'(mult_ir) + 25'sd1024;
  assign round_re = {half_re[24:12], half_re[11] && (half_re[10:0] != 11'd0)};
  assign round_im = {half_im[24:12], half_im[11] && (half_im[10:0] != 11'd0)};

  assign product_re = saturate12(round_re);
  assign product_im = saturate12(round_im);

  // product write, address order by block parity
  logic        product_write;
  logic [7:0]  product_addr;
  logic [31:0] product_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_write <= 1'b0;
      product_addr <= '0;
      product_word <= '0;
      first_write <= 1'b0;
      first_write_frame <= '0;
    end else begin
      product_write <= mult_valid;
      product_addr <= mult_frame[0] ? mult_pos : bitrev8(mult_pos);
      product_word <= {{4{product_im[11]}}, product_im, {4{product_re[11]}}, product_re};
      first_write <= mult_valid && (mult_pos == 8'd0);
      first_write_frame <= mult_frame;
    end
  end

  // replica staging shares port A, never in a pass
  assign pa_men = stg_men || product_write;
  assign pa_wen = stg_men ? stg_wen : product_write;
  assign pa_addr = stg_men ? stg_addr : product_addr;
  assign pa_din = stg_men ? stg_din : product_word;

  // port B read sequence
  logic       read_active;
  logic       read_replica;
  logic       read_reversed;
  logic [7:0] read_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_active <= 1'b0;
      read_replica <= 1'b0;
      read_reversed <= 1'b0;
      read_count <= '0;
    end else if (abort) begin
      read_active <= 1'b0;
      read_count <= '0;
    end else if (rd_start) begin
      read_active <= 1'b1;
      read_replica <= (rd_kind == KIND_REPLICA);
      read_reversed <= (rd_kind != KIND_REPLICA) && rd_parity;
      read_count <= '0;
    end else if (read_active) begin
      read_active <= (read_count != 8'd255);
      read_count <= read_count + 8'd1;
    end
  end

  assign pb_men = read_active;
  assign pb_ren = read_active;
  assign pb_addr = read_reversed ? bitrev8(read_count) : read_count;

  // read data return
  logic return_valid [2];
  logic return_replica [2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < 2; k++) begin
        return_valid[k] <= 1'b0;
        return_replica[k] <= 1'b0;
      end
    end else begin
      return_valid[0] <= read_active;
      return_replica[0] <= read_replica;
      return_valid[1] <= return_valid[0];
      return_replica[1] <= return_replica[0];
    end
  end

  // Midway register between the product buffer and the transform input, which sit in
  // opposite corners. Staged replica samples are expanded to 128 times the 4-bit value.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buf_valid <= 1'b0;
      buf_i <= '0;
      buf_q <= '0;
    end else begin
      buf_valid <= return_valid[1];
      if (return_replica[1]) begin
        buf_i <= {pb_dout[3], pb_dout[3:0], 7'd0};
        buf_q <= {pb_dout[7], pb_dout[7:4], 7'd0};
      end else begin
        buf_i <= pb_dout[11:0];
        buf_q <= pb_dout[27:16];
      end
    end
  end

endmodule
