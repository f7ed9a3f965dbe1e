// Twiddle multiplier after a stage pair, for blocks of BLOCK samples.
// Position r of a block is multiplied by W(m), m = n3 * {0, 2, 1, 3}[r / q] * 256 / BLOCK with
// q = BLOCK / 4 and n3 = r mod q. The next index is formed, looked up and Booth coded into
// one-hot digits in the cycle before its sample arrives. The sample's cycle selects the
// partial product rows, reduces them to carry-save form and adds the low SPLIT bits, and the
// last cycle adds the rest, rounds by 9 bits and saturates. For blocks of 16 the restart
// decode moves into the table cycle, which evens out the slack of the three cycles.

module fft_twiddle_mult #(
  parameter int BLOCK = 256,
  parameter bit FOLD = 1'b0,
  parameter bit RESTART_AHEAD = (BLOCK > 16),
  parameter int SPLIT = 8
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

  // 22 bits hold every sum, since |x| * |W| <= 2048 * sqrt(2) * 512 < 2**21.
  localparam int WIDTH = 22;

  // Every row drops its sign extension by inverting its sign bit, which leaves -2**12 per row
  // to the constant row. The constant also holds the rounding half (256).
  localparam logic [WIDTH-1:0] OFFSET = WIDTH'(256 - 2 * 32'h0015_5000);

  // radix-4 Booth digits, one-hot
  typedef struct packed {
    logic [DIGITS-1:0] plus_one;
    logic [DIGITS-1:0] plus_two;
    logic [DIGITS-1:0] minus_one;
    logic [DIGITS-1:0] minus_two;
  } digits_t;

  function automatic digits_t booth(input logic signed [9:0] value);
    logic [10:0]       bits;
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

  // Index 0 must pass the sample unchanged, and 511 would not, so it is coded as 512
  // (digit 4 equal to +2) with an imaginary part of 0.
  localparam digits_t UNITY = {5'b00000, 5'b10000, 10'd0};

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

  // constant row with the +1 of both last digits added on bit 8
  function automatic logic [WIDTH-1:0] constant_row(input logic last_first,
                                                    input logic last_second);
    logic [WIDTH-1:0] row;
    row = OFFSET;
    row[9] = last_first | last_second;
    row[8] = !(last_first ^ last_second);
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

  // eleven rows to two in five carry-save levels
  function automatic logic [1:0][WIDTH-1:0] reduce(input logic [10:0][WIDTH-1:0] rows);
    logic [7:0][WIDTH-1:0] level1;
    logic [5:0][WIDTH-1:0] level2;
    logic [3:0][WIDTH-1:0] level3;
    logic [2:0][WIDTH-1:0] level4;
    level1[1:0] = compress(rows[0], rows[1], rows[2]);
    level1[3:2] = compress(rows[3], rows[4], rows[5]);
    level1[5:4] = compress(rows[6], rows[7], rows[8]);
    level1[7:6] = rows[10:9];
    level2[1:0] = compress(level1[0], level1[1], level1[2]);
    level2[3:2] = compress(level1[3], level1[4], level1[5]);
    level2[5:4] = level1[7:6];
    level3[1:0] = compress(level2[0], level2[1], level2[2]);
    level3[3:2] = compress(level2[3], level2[4], level2[5]);
    level4[1:0] = compress(level3[0], level3[1], level3[2]);
    level4[2] = level3[3];
    return compress(level4[0], level4[1], level4[2]);
  endfunction

  // Kogge-Stone add of the high part with the low carry
  function automatic logic [WIDTH-1:SPLIT] add_high(input logic [WIDTH-1:SPLIT] a,
                                                   input logic [WIDTH-1:SPLIT] b,
                                                   input logic carry_in);
    logic [WIDTH-1:SPLIT] generate_bits;
    logic [WIDTH-1:SPLIT] propagate_bits;
    logic [WIDTH-1:SPLIT] next_generate;
    logic [WIDTH-1:SPLIT] next_propagate;
    generate_bits = a & b;
    propagate_bits = a ^ b;
    generate_bits[SPLIT] = generate_bits[SPLIT] | (propagate_bits[SPLIT] & carry_in);
    for (int span = 1; span < WIDTH - SPLIT; span = span * 2) begin
      next_generate = generate_bits;
      next_propagate = propagate_bits;
      for (int i = SPLIT + span; i < WIDTH; i++) begin
        next_generate[i] = generate_bits[i] | (propagate_bits[i] & generate_bits[i-span]);
        next_propagate[i] = propagate_bits[i] & propagate_bits[i-span];
      end
      generate_bits = next_generate;
      propagate_bits = next_propagate;
    end
    return (a ^ b) ^ {generate_bits[WIDTH-2:SPLIT], carry_in};
  endfunction

  // rne by 9 and saturation to 12 bits of a sum that already holds the rounding half.
  // A tie leaves nine zero bits below the cut, and the LSB is cleared to make it even.
  function automatic logic signed [11:0] rescale(input logic [WIDTH-1:0] half);
    logic even;
    even = (half[8:0] == 9'd0);
    if (half[21] != half[20]) begin
      return half[21] ? -12'sd2048 : 12'sd2047;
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
  // The counter runs one cycle behind the marker and the table is read from the next index,
  // so the index add shares the cycle of the table. The index restarts where the next
  // position starts a group of q, that is on the marker or after a position whose low bits
  // are all ones. Otherwise the next position lies in the same quarter, and the step comes
  // from the current position. With RESTART_AHEAD the restart is decoded a cycle early and
  // registered, which keeps it off the table path.
  localparam logic [POSITION_WIDTH-3:0] GROUP_LAST = '1;

  logic [POSITION_WIDTH-1:0] position;
  logic                      clear;
  logic [7:0]                step;
  logic [7:0]                index;
  logic [7:0]                index_next;

  if (RESTART_AHEAD) begin : g_restart_ahead
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        clear <= 1'b0;
      end else begin
        clear <= early || (!mark[0] && (position[POSITION_WIDTH-3:0] == GROUP_LAST - 1'b1));
      end
    end
  end else begin : g_restart_now
    assign clear = mark[0] || (position[POSITION_WIDTH-3:0] == GROUP_LAST);
  end

  always_comb begin
    case (position[POSITION_WIDTH-1:POSITION_WIDTH-2])
      2'd1: step = 8'(2 * STRIDE);
      2'd2: step = 8'(STRIDE);
      2'd3: step = 8'(3 * STRIDE);
      default: step = 8'd0;
    endcase
  end

  assign index_next = clear ? 8'd0 : index + step;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      position <= '0;
      index <= '0;
    end else begin
      position <= mark[0] ? '0 : position + 1'b1;
      index <= index_next;
    end
  end

  // coefficient
  // With FOLD the table is read in its first quarter only, and W(64 q + r) is W(r) times
  // (-j)**q, which swaps and negates Booth digits. Index 0 and a sample flagged by
  // bypass_next pass unchanged.
  logic [7:0]        table_index;
  logic signed [9:0] table_re;
  logic signed [9:0] table_im;
  digits_t           digits_re;
  digits_t           digits_im;
  digits_t           turned_re;
  digits_t           turned_im;
  digits_t           coef_re;
  digits_t           coef_im;

  assign table_index = FOLD ? {2'b00, index_next[5:0]} : index_next;

  fft_twiddle_rom u_rom (
    .m  (table_index),
    .wr (table_re),
    .wi (table_im)
  );

  assign digits_re = booth(table_re);
  assign digits_im = booth(table_im);

  always_comb begin
    case (FOLD ? index_next[7:6] : 2'd0)
      2'd1: begin
        turned_re = digits_im;
        turned_im = negated(digits_re);
      end
      2'd2: begin
        turned_re = negated(digits_re);
        turned_im = negated(digits_im);
      end
      2'd3: begin
        turned_re = negated(digits_im);
        turned_im = digits_re;
      end
      default: begin
        turned_re = digits_re;
        turned_im = digits_im;
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      coef_re <= '0;
      coef_im <= '0;
    end else if (bypass_next || (index_next == 8'd0)) begin
      coef_re <= UNITY;
      coef_im <= '0;
    end else begin
      coef_re <= turned_re;
      coef_im <= turned_im;
    end
  end

  // partial product rows: re*wr - im*wi + half and re*wi + im*wr + half
  logic [10:0][WIDTH-1:0] rows_re;
  logic [10:0][WIDTH-1:0] rows_im;

  assign rows_re[4:0] = product_rows(in_re, coef_re);
  assign rows_re[9:5] = product_rows(in_im, negated(coef_im));
  assign rows_re[10] = constant_row(coef_re.minus_one[DIGITS-1] || coef_re.minus_two[DIGITS-1],
                                    coef_im.plus_one[DIGITS-1] || coef_im.plus_two[DIGITS-1]);
  assign rows_im[4:0] = product_rows(in_re, coef_im);
  assign rows_im[9:5] = product_rows(in_im, coef_re);
  assign rows_im[10] = constant_row(coef_im.minus_one[DIGITS-1] || coef_im.minus_two[DIGITS-1],
                                    coef_re.minus_one[DIGITS-1] || coef_re.minus_two[DIGITS-1]);

  // carry-save form, with the low bits already added
  logic [1:0][WIDTH-1:0] reduced_re;
  logic [1:0][WIDTH-1:0] reduced_im;
  logic [SPLIT:0]        low_re;
  logic [SPLIT:0]        low_im;

  assign reduced_re = reduce(rows_re);
  assign reduced_im = reduce(rows_im);
  assign low_re = (SPLIT + 1)'(reduced_re[0][SPLIT-1:0]) + (SPLIT + 1)'(reduced_re[1][SPLIT-1:0]);
  assign low_im = (SPLIT + 1)'(reduced_im[0][SPLIT-1:0]) + (SPLIT + 1)'(reduced_im[1][SPLIT-1:0]);

  logic [1:0][WIDTH-1:SPLIT] sum_re;
  logic [1:0][WIDTH-1:SPLIT] sum_im;
  logic [SPLIT:0]            sum_low_re;
  logic [SPLIT:0]            sum_low_im;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_re <= '0;
      sum_im <= '0;
      sum_low_re <= '0;
      sum_low_im <= '0;
    end else begin
      sum_re <= {reduced_re[1][WIDTH-1:SPLIT], reduced_re[0][WIDTH-1:SPLIT]};
      sum_im <= {reduced_im[1][WIDTH-1:SPLIT], reduced_im[0][WIDTH-1:SPLIT]};
      sum_low_re <= low_re;
      sum_low_im <= low_im;
    end
  end

  // high part of the add with the low carry, round and saturate
  logic [WIDTH-1:SPLIT] high_re;
  logic [WIDTH-1:SPLIT] high_im;

  assign high_re = add_high(sum_re[0], sum_re[1], sum_low_re[SPLIT]);
  assign high_im = add_high(sum_im[0], sum_im[1], sum_low_im[SPLIT]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_re <= '0;
      out_im <= '0;
    end else begin
      out_re <= rescale({high_re, sum_low_re[SPLIT-1:0]});
      out_im <= rescale({high_im, sum_low_im[SPLIT-1:0]});
    end
  end

endmodule
