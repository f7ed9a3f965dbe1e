// Twiddle multiplier after a stage pair, for blocks of BLOCK samples.
// Position r of a block is multiplied by W(m), m = n3 * {0, 2, 1, 3}[r / q] * 256 / BLOCK with
// q = BLOCK / 4 and n3 = r mod q, and the Booth-coded coefficient is ready two cycles after
// the early marker. The first cycle reduces both products of each part and the rounding
// half to carry-save form, and the second adds, rounds by 9 bits and saturates.

module fft_twiddle_mult #(
  parameter int BLOCK = 256
) (
  input  logic               clk,
  input  logic               rst_n,

  input  logic               early,
  input  logic               bypass_next,
  input  logic signed [11:0] in_re,
  input  logic signed [11:0] in_im,

  output logic               out_mark_next,
  output logic signed [11:0] out_re,
  output logic signed [11:0] out_im
);

  localparam int POSITION_WIDTH = $clog2(BLOCK);
  localparam int STRIDE = 256 / BLOCK;
  localparam int DIGITS = 5;
  localparam int WIDTH = 23;

  // radix-4 Booth digits: magnitude one or two, and sign
  typedef struct packed {
    logic [DIGITS-1:0] one;
    logic [DIGITS-1:0] two;
    logic [DIGITS-1:0] neg;
  } coef_t;

  function automatic coef_t booth(input logic signed [9:0] value);
    logic [10:0]       bits;
    logic [DIGITS-1:0] one;
    logic [DIGITS-1:0] two;
    logic [DIGITS-1:0] neg;
    bits = {value, 1'b0};
    for (int k = 0; k < DIGITS; k++) begin
      one[k] = bits[2*k+1] ^ bits[2*k];
      two[k] = (bits[2*k+2] && !bits[2*k+1] && !bits[2*k])
            || (!bits[2*k+2] && bits[2*k+1] && bits[2*k]);
      neg[k] = bits[2*k+2];
    end
    return {one, two, neg};
  endfunction

  // A negative digit gives the inverted row here, and its +1 goes into a separate row.
  function automatic logic [WIDTH-1:0] partial(input logic signed [11:0] value,
                                               input logic one, input logic two,
                                               input logic negative, input int shift);
    logic signed [12:0] magnitude;
    logic [WIDTH-1:0]   row;
    if (one) begin
      magnitude = 13'(value);
    end else if (two) begin
      magnitude = 13'(value) <<< 1;
    end else begin
      magnitude = '0;
    end
    row = WIDTH'(magnitude) ^ {WIDTH{negative}};
    return row << shift;
  endfunction

  function automatic logic [WIDTH-1:0] corrections(input logic [DIGITS-1:0] negative);
    logic [WIDTH-1:0] row;
    row = '0;
    for (int k = 0; k < DIGITS; k++) begin
      row[2*k] = negative[k];
    end
    return row;
  endfunction

  // carry-save adder of three rows, returns {carry, sum}
  function automatic logic [2*WIDTH-1:0] compress(input logic [WIDTH-1:0] a,
                                                  input logic [WIDTH-1:0] b,
                                                  input logic [WIDTH-1:0] c);
    logic [WIDTH-1:0] carry;
    carry = (a & b) | (a & c) | (b & c);
    return {carry << 1, a ^ b ^ c};
  endfunction

  // Kogge-Stone adder, so that the second cycle is not a ripple carry
  function automatic logic [WIDTH-1:0] add(input logic [WIDTH-1:0] a,
                                           input logic [WIDTH-1:0] b);
    logic [WIDTH-1:0] generate_bits;
    logic [WIDTH-1:0] propagate_bits;
    logic [WIDTH-1:0] next_generate;
    logic [WIDTH-1:0] next_propagate;
    generate_bits = a & b;
    propagate_bits = a ^ b;
    for (int span = 1; span < WIDTH; span = span * 2) begin
      next_generate = generate_bits;
      next_propagate = propagate_bits;
      for (int i = span; i < WIDTH; i++) begin
        next_generate[i] = generate_bits[i] | (propagate_bits[i] & generate_bits[i-span]);
        next_propagate[i] = propagate_bits[i] & propagate_bits[i-span];
      end
      generate_bits = next_generate;
      propagate_bits = next_propagate;
    end
    return (a ^ b) ^ {generate_bits[WIDTH-2:0], 1'b0};
  endfunction

  // rne by 9 and saturation to 12 bits of a sum that already holds the rounding half.
  // A tie leaves nine zero bits below the cut, and the LSB is cleared to make it even.
  function automatic logic signed [11:0] rescale(input logic [WIDTH-1:0] half);
    logic even;
    even = (half[8:0] == 9'd0);
    if (half[22:20] != {3{half[22]}}) begin
      return half[22] ? -12'sd2048 : 12'sd2047;
    end
    return {half[20:10], half[9] && !even};
  endfunction

  // marker, from two cycles ahead of the input to one cycle ahead of the output
  logic [2:0] mark;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mark <= '0;
    end else begin
      mark <= {mark[1:0], early};
    end
  end

  assign out_mark_next = mark[2];

  // twiddle index
  logic [POSITION_WIDTH-1:0] position;
  logic [POSITION_WIDTH-1:0] position_next;
  logic [1:0]                quarter;
  logic [7:0]                step;
  logic [7:0]                index;

  assign position_next = early ? '0 : position + 1'b1;
  assign quarter = position_next[POSITION_WIDTH-1:POSITION_WIDTH-2];

  always_comb begin
    case (quarter)
      2'd1: step = 8'(2 * STRIDE);
      2'd2: step = 8'(STRIDE);
      2'd3: step = 8'(3 * STRIDE);
      default: step = 8'd0;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      position <= '0;
      index <= '0;
    end else begin
      position <= position_next;
      if (position_next[POSITION_WIDTH-3:0] == '0) begin
        index <= '0;
      end else begin
        index <= index + step;
      end
    end
  end

  // coefficient
  // Index 0 must pass the sample unchanged, and 511 would not, so it is coded as 512
  // (digit 4 equal to +2) with an imaginary part of 0. A sample flagged by bypass_next
  // passes the same way.
  logic signed [9:0] table_re;
  logic signed [9:0] table_im;
  coef_t             coef_re;
  coef_t             coef_im;

  fft_twiddle_rom u_rom (
    .m  (index),
    .wr (table_re),
    .wi (table_im)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      coef_re <= '0;
      coef_im <= '0;
    end else if (bypass_next || (index == 8'd0)) begin
      coef_re <= {5'b00000, 5'b10000, 5'b00000};
      coef_im <= '0;
    end else begin
      coef_re <= booth(table_re);
      coef_im <= booth(table_im);
    end
  end

  // partial product rows: re*wr - im*wi + half and re*wi + im*wr + half
  logic [11:0][WIDTH-1:0] rows_re;
  logic [11:0][WIDTH-1:0] rows_im;

  for (genvar k = 0; k < DIGITS; k++) begin : g_rows
    assign rows_re[k] = partial(in_re, coef_re.one[k], coef_re.two[k], coef_re.neg[k], 2 * k);
    assign rows_re[DIGITS+k] = partial(in_im, coef_im.one[k], coef_im.two[k], !coef_im.neg[k],
                                       2 * k);
    assign rows_im[k] = partial(in_re, coef_im.one[k], coef_im.two[k], coef_im.neg[k], 2 * k);
    assign rows_im[DIGITS+k] = partial(in_im, coef_re.one[k], coef_re.two[k], coef_re.neg[k],
                                       2 * k);
  end

  // The two correction rows hold the +1 of every negative digit on their even bits, and
  // the rounding half as 128 each on bit 7.
  assign rows_re[10] = corrections(coef_re.neg) | WIDTH'(128);
  assign rows_re[11] = corrections(~coef_im.neg) | WIDTH'(128);
  assign rows_im[10] = corrections(coef_im.neg) | WIDTH'(128);
  assign rows_im[11] = corrections(coef_re.neg) | WIDTH'(128);

  // twelve rows to two in five carry-save levels
  function automatic logic [1:0][WIDTH-1:0] reduce(input logic [11:0][WIDTH-1:0] rows);
    logic [7:0][WIDTH-1:0] level1;
    logic [5:0][WIDTH-1:0] level2;
    logic [3:0][WIDTH-1:0] level3;
    logic [2:0][WIDTH-1:0] level4;
    level1[1:0] = compress(rows[0], rows[1], rows[2]);
    level1[3:2] = compress(rows[3], rows[4], rows[5]);
    level1[5:4] = compress(rows[6], rows[7], rows[8]);
    level1[7:6] = compress(rows[9], rows[10], rows[11]);
    level2[1:0] = compress(level1[0], level1[1], level1[2]);
    level2[3:2] = compress(level1[3], level1[4], level1[5]);
    level2[5:4] = level1[7:6];
    level3[1:0] = compress(level2[0], level2[1], level2[2]);
    level3[3:2] = compress(level2[3], level2[4], level2[5]);
    level4[1:0] = compress(level3[0], level3[1], level3[2]);
    level4[2] = level3[3];
    return compress(level4[0], level4[1], level4[2]);
  endfunction

  logic [1:0][WIDTH-1:0] sum_re;
  logic [1:0][WIDTH-1:0] sum_im;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_re <= '0;
      sum_im <= '0;
    end else begin
      sum_re <= reduce(rows_re);
      sum_im <= reduce(rows_im);
    end
  end

  // carry-propagate add, round and saturate
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_re <= '0;
      out_im <= '0;
    end else begin
      out_re <= rescale(add(sum_re[0], sum_re[1]));
      out_im <= rescale(add(sum_im[0], sum_im[1]));
    end
  end

endmodule
