// Code multiply between the forward transform and the product buffer.
// Each forward bin reads its conjugate replica bin from u_replica at the output position,
// and the rounded complex product is written to u_product port A five cycles after the bin
// leaves the transform. Replica frames write their conjugated bins into u_replica instead.
// Port B is read back in the input order of an inverse or replica frame and the samples
// reach the transform input four cycles after rd_start, conjugated for an inverse frame.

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
  localparam logic [1:0] KIND_INVERSE = 2'd1;
  localparam logic [1:0] KIND_REPLICA = 2'd2;
  localparam int DIGITS = 6;
  localparam int WIDTH = 25;
  localparam int LOW = 17;

  // Every row drops its sign extension by inverting its sign bit, which leaves -2**12 per row
  // to the constant row. The constant also holds the rounding half (1024).
  localparam logic [WIDTH-1:0] OFFSET = WIDTH'(1024 - 2 * 32'h0055_5000);

  function automatic logic signed [11:0] negate(input logic signed [11:0] value);
    if (value == -12'sd2048) begin
      return 12'sd2047;
    end
    return -value;
  endfunction

  // radix-4 Booth digits of a forward bin part, one-hot
  typedef struct packed {
    logic [DIGITS-1:0] plus_one;
    logic [DIGITS-1:0] plus_two;
    logic [DIGITS-1:0] minus_one;
    logic [DIGITS-1:0] minus_two;
  } digits_t;

  function automatic digits_t booth(input logic signed [11:0] value);
    logic [12:0]       bits;
    logic [2:0]        triple;
    logic [DIGITS-1:0] plus_one;
    logic [DIGITS-1:0] plus_two;
    logic [DIGITS-1:0] minus_one;
    logic [DIGITS-1:0] minus_two;
    bits = {value, 1'b0};
    for (int k = 0; k < DIGITS; k++) begin
      triple = bits[2*k+:3];
      plus_one[k] = (triple == 3'b001) || (triple == 3'b010);
      plus_two[k] = (triple == 3'b011);
      minus_two[k] = (triple == 3'b100);
      minus_one[k] = (triple == 3'b101) || (triple == 3'b110);
    end
    return {plus_one, plus_two, minus_one, minus_two};
  endfunction

  function automatic digits_t negated(input digits_t code);
    return {code.minus_one, code.minus_two, code.plus_one, code.plus_two};
  endfunction

  // One digit's row of 13 bits, with the sign bit inverted. A negative digit gives the
  // inverted multiple here, and its +1 is placed below the next row.
  function automatic logic [12:0] booth_row(input logic signed [11:0] value,
                                            input logic plus_one, input logic plus_two,
                                            input logic minus_one, input logic minus_two);
    logic [12:0] once;
    logic [12:0] twice;
    logic [12:0] row;
    once = {value[11], value};
    twice = {value, 1'b0};
    row = ({13{plus_one}} & once) | ({13{plus_two}} & twice)
        | ({13{minus_one}} & ~once) | ({13{minus_two}} & ~twice);
    return {~row[12], row[11:0]};
  endfunction

  // the rows of one product, with the +1 of each negative digit but the last
  function automatic logic [DIGITS-1:0][WIDTH-1:0] product_rows(input logic signed [11:0] value,
                                                                 input digits_t code);
    logic [DIGITS-1:0] plus_one;
    logic [DIGITS-1:0] plus_two;
    logic [DIGITS-1:0] minus_one;
    logic [DIGITS-1:0] minus_two;
    logic [WIDTH-1:0]  row;
    {plus_one, plus_two, minus_one, minus_two} = code;
    for (int k = 0; k < DIGITS; k++) begin
      row = WIDTH'(booth_row(value, plus_one[k], plus_two[k], minus_one[k], minus_two[k]))
          << (2 * k);
      if (k > 0) begin
        row[2*k-2] = minus_one[k-1] | minus_two[k-1];
      end
      product_rows[k] = row;
    end
  endfunction

  // constant row with the +1 of both last digits added on bit 10
  function automatic logic [WIDTH-1:0] constant_row(input logic last_first,
                                                    input logic last_second);
    logic [WIDTH-1:0] row;
    row = OFFSET;
    row[11] = last_first | last_second;
    row[10] = !(last_first ^ last_second);
    return row;
  endfunction

  // carry-save adder of three rows, returns {carry, sum}
  function automatic logic [1:0][WIDTH-1:0] compress(input logic [WIDTH-1:0] a,
                                                      input logic [WIDTH-1:0] b,
                                                      input logic [WIDTH-1:0] c);
    logic [WIDTH-1:0] carry;
    carry = (a & b) | (a & c) | (b & c);
    return {carry << 1, a ^ b ^ c};
  endfunction

  // thirteen rows to six in two carry-save levels
  function automatic logic [5:0][WIDTH-1:0] reduce(input logic [12:0][WIDTH-1:0] rows);
    logic [8:0][WIDTH-1:0] level;
    level[1:0] = compress(rows[0], rows[1], rows[2]);
    level[3:2] = compress(rows[3], rows[4], rows[5]);
    level[5:4] = compress(rows[6], rows[7], rows[8]);
    level[7:6] = compress(rows[9], rows[10], rows[11]);
    level[8] = rows[12];
    return {compress(level[0], level[1], level[2]), compress(level[3], level[4], level[5]),
            compress(level[6], level[7], level[8])};
  endfunction

  // six rows to two in three carry-save levels
  function automatic logic [1:0][WIDTH-1:0] reduce_last(input logic [5:0][WIDTH-1:0] rows);
    logic [3:0][WIDTH-1:0] level1;
    logic [2:0][WIDTH-1:0] level2;
    level1[1:0] = compress(rows[0], rows[1], rows[2]);
    level1[3:2] = compress(rows[3], rows[4], rows[5]);
    level2[1:0] = compress(level1[0], level1[1], level1[2]);
    level2[2] = level1[3];
    return compress(level2[0], level2[1], level2[2]);
  endfunction

  // Kogge-Stone add of the high part with the low carry
  function automatic logic [WIDTH-1:LOW] add_high(input logic [WIDTH-1:LOW] a,
                                                 input logic [WIDTH-1:LOW] b,
                                                 input logic carry_in);
    logic [WIDTH-1:LOW] generate_bits;
    logic [WIDTH-1:LOW] propagate_bits;
    logic [WIDTH-1:LOW] next_generate;
    logic [WIDTH-1:LOW] next_propagate;
    generate_bits = a & b;
    propagate_bits = a ^ b;
    generate_bits[LOW] = generate_bits[LOW] | (propagate_bits[LOW] & carry_in);
    for (int span = 1; span < WIDTH - LOW; span = span * 2) begin
      next_generate = generate_bits;
      next_propagate = propagate_bits;
      for (int i = LOW + span; i < WIDTH; i++) begin
        next_generate[i] = generate_bits[i] | (propagate_bits[i] & generate_bits[i-span]);
        next_propagate[i] = propagate_bits[i] & propagate_bits[i-span];
      end
      generate_bits = next_generate;
      propagate_bits = next_propagate;
    end
    return (a ^ b) ^ {generate_bits[WIDTH-2:LOW], carry_in};
  endfunction

  // rne by 11 and saturation to 12 bits of a sum that already holds the rounding half.
  // A tie leaves eleven zero bits below the cut, and the LSB is cleared to make it even.
  function automatic logic signed [11:0] rescale(input logic [WIDTH-1:0] half);
    logic even;
    even = (half[10:0] == 11'd0);
    if (half[24:22] != {3{half[24]}}) begin
      return half[24] ? -12'sd2048 : 12'sd2047;
    end
    return {half[22:12], half[11] && !even};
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

  // partial products: Rre*re - Rim*im + half and Rim*re + Rre*im + half, with the forward
  // bin Booth coded while the replica bin comes from its macro
  logic signed [11:0] spectrum_re;
  logic signed [11:0] spectrum_im;
  digits_t            digits_re;
  digits_t            digits_im;

  assign spectrum_re = rep_dout[11:0];
  assign spectrum_im = rep_dout[27:16];
  assign digits_re = booth(delay_re[1]);
  assign digits_im = booth(delay_im[1]);

  logic [12:0][WIDTH-1:0] rows_re;
  logic [12:0][WIDTH-1:0] rows_im;

  assign rows_re[5:0] = product_rows(spectrum_re, digits_re);
  assign rows_re[11:6] = product_rows(spectrum_im, negated(digits_im));
  assign rows_re[12] = constant_row(
      digits_re.minus_one[DIGITS-1] || digits_re.minus_two[DIGITS-1],
      digits_im.plus_one[DIGITS-1] || digits_im.plus_two[DIGITS-1]);
  assign rows_im[5:0] = product_rows(spectrum_im, digits_re);
  assign rows_im[11:6] = product_rows(spectrum_re, digits_im);
  assign rows_im[12] = constant_row(
      digits_im.minus_one[DIGITS-1] || digits_im.minus_two[DIGITS-1],
      digits_re.minus_one[DIGITS-1] || digits_re.minus_two[DIGITS-1]);

  logic                  mult_valid;
  logic [5:0]            mult_frame;
  logic [7:0]            mult_pos;
  logic [5:0][WIDTH-1:0] mult_re;
  logic [5:0][WIDTH-1:0] mult_im;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mult_valid <= 1'b0;
      mult_frame <= '0;
      mult_pos <= '0;
      mult_re <= '0;
      mult_im <= '0;
    end else begin
      mult_valid <= delay_valid[1];
      mult_frame <= delay_frame[1];
      mult_pos <= delay_pos[1];
      mult_re <= reduce(rows_re);
      mult_im <= reduce(rows_im);
    end
  end

  // last carry-save levels and the low part of the final add
  logic [1:0][WIDTH-1:0] pair_re;
  logic [1:0][WIDTH-1:0] pair_im;

  assign pair_re = reduce_last(mult_re);
  assign pair_im = reduce_last(mult_im);

  logic                    low_valid;
  logic [5:0]              low_frame;
  logic [7:0]              low_pos;
  logic [1:0][WIDTH-1:LOW] high_re;
  logic [1:0][WIDTH-1:LOW] high_im;
  logic [LOW:0]            low_re;
  logic [LOW:0]            low_im;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      low_valid <= 1'b0;
      low_frame <= '0;
      low_pos <= '0;
      high_re <= '0;
      high_im <= '0;
      low_re <= '0;
      low_im <= '0;
    end else begin
      low_valid <= mult_valid;
      low_frame <= mult_frame;
      low_pos <= mult_pos;
      high_re <= {pair_re[1][WIDTH-1:LOW], pair_re[0][WIDTH-1:LOW]};
      high_im <= {pair_im[1][WIDTH-1:LOW], pair_im[0][WIDTH-1:LOW]};
      low_re <= (LOW + 1)'(pair_re[0][LOW-1:0]) + (LOW + 1)'(pair_re[1][LOW-1:0]);
      low_im <= (LOW + 1)'(pair_im[0][LOW-1:0]) + (LOW + 1)'(pair_im[1][LOW-1:0]);
    end
  end

  // high part of the add with the low carry, round and saturate
  logic [WIDTH-1:LOW] sum_re;
  logic [WIDTH-1:LOW] sum_im;
  logic signed [11:0] product_re;
  logic signed [11:0] product_im;

  assign sum_re = add_high(high_re[0], high_re[1], low_re[LOW]);
  assign sum_im = add_high(high_im[0], high_im[1], low_im[LOW]);
  assign product_re = rescale({sum_re, low_re[LOW-1:0]});
  assign product_im = rescale({sum_im, low_im[LOW-1:0]});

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
      product_write <= low_valid;
      product_addr <= low_frame[0] ? low_pos : bitrev8(low_pos);
      product_word <= {{4{product_im[11]}}, product_im, {4{product_re[11]}}, product_re};
      first_write <= low_valid && (low_pos == 8'd0);
      first_write_frame <= low_frame;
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
  logic       read_inverse;
  logic       read_reversed;
  logic [7:0] read_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_active <= 1'b0;
      read_replica <= 1'b0;
      read_inverse <= 1'b0;
      read_reversed <= 1'b0;
      read_count <= '0;
    end else if (abort) begin
      read_active <= 1'b0;
      read_count <= '0;
    end else if (rd_start) begin
      read_active <= 1'b1;
      read_replica <= (rd_kind == KIND_REPLICA);
      read_inverse <= (rd_kind == KIND_INVERSE);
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
  logic return_inverse [2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < 2; k++) begin
        return_valid[k] <= 1'b0;
        return_replica[k] <= 1'b0;
        return_inverse[k] <= 1'b0;
      end
    end else begin
      return_valid[0] <= read_active;
      return_replica[0] <= read_replica;
      return_inverse[0] <= read_inverse;
      return_valid[1] <= return_valid[0];
      return_replica[1] <= return_replica[0];
      return_inverse[1] <= return_inverse[0];
    end
  end

  // Midway register between the product buffer and the transform input, which sit in
  // opposite corners. Staged replica samples are expanded to 128 times the 4-bit value, and
  // products read for an inverse frame are conjugated here for the transform.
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
        buf_q <= return_inverse[1] ? negate(pb_dout[27:16]) : pb_dout[27:16];
      end
    end
  end

endmodule
