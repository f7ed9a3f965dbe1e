// Cubic Lagrange interpolator for the I and Q parts of one resampled sample.
// The first Horner step is linear in the taps, so we form it as a weighted sum of the taps
// with weights that depend on mu only. Every step reduces its rows to a carry-save pair in
// one cycle and adds and rounds the pair in the next. The first step leaves three rows, and
// its add cycle takes the last carry-save level. The last step already adds its ten fraction
// bits in the row cycle. mu leads the taps by one cycle, and y follows them by six.
module farrow (
  input  logic               clk,
  input  logic               rst_n,
  input  logic        [31:0] taps,
  input  logic        [9:0]  mu,
  output logic signed [12:0] y_i,
  output logic signed [12:0] y_q
);

  typedef logic [23:0][23:0] rows_t;

  // Three rows to two at every level, until no more than target rows remain
  function automatic rows_t reduce(input rows_t rows, input int count, input int target);
    rows_t level;
    logic [23:0] a;
    logic [23:0] b;
    logic [23:0] c;
    int remaining;
    int next;
    level = rows;
    remaining = count;
    while (remaining > target) begin
      next = 0;
      for (int g = 0; g + 2 < remaining; g += 3) begin
        a = level[g];
        b = level[g+1];
        c = level[g+2];
        level[next]   = a ^ b ^ c;
        level[next+1] = ((a & b) | (a & c) | (b & c)) << 1;
        next += 2;
      end
      for (int g = remaining - remaining % 3; g < remaining; g++) begin
        level[next] = level[g];
        next++;
      end
      remaining = next;
    end
    for (int g = remaining; g < 24; g++) begin
      level[g] = '0;
    end
    return level;
  endfunction

  // Row of one radix-4 digit, -2*bits[2] + bits[1] + bits[0], times the weight
  function automatic logic [23:0] digit_row(input logic [2:0] bits, input logic signed [13:0] weight,
                                            input logic signed [13:0] negated);
    case (bits)
      3'b001, 3'b010: return 24'(weight);
      3'b011:         return 24'(weight) << 1;
      3'b100:         return 24'(negated) << 1;
      3'b101, 3'b110: return 24'(negated);
      default:        return '0;
    endcase
  endfunction

  // tap weights
  // mu*c3 + 1024*c2 is the sum of weight(j)*t(j) over the taps t(-1) .. t(2).
  logic        [11:0] mu_x3;
  logic signed [13:0] weight [4];
  logic signed [13:0] negated [4];

  assign mu_x3 = 12'(mu) + {1'b0, mu, 1'b0};

  // The weights reset to their values at mu = 0, so that their constant bits need no flop.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      weight[0]  <= 14'sd3072;
      weight[1]  <= -14'sd6144;
      weight[2]  <= 14'sd3072;
      weight[3]  <= 14'sd0;
      negated[0] <= -14'sd3072;
      negated[1] <= 14'sd6144;
      negated[2] <= -14'sd3072;
      negated[3] <= 14'sd0;
    end else begin
      weight[0]  <= 14'sd3072 - 14'(mu);
      weight[1]  <= 14'(mu_x3) - 14'sd6144;
      weight[2]  <= 14'sd3072 - 14'(mu_x3);
      weight[3]  <= 14'(mu);
      negated[0] <= 14'(mu) - 14'sd3072;
      negated[1] <= 14'sd6144 - 14'(mu_x3);
      negated[2] <= 14'(mu_x3) - 14'sd3072;
      negated[3] <= -14'(mu);
    end
  end

  // fraction for the later steps
  logic [9:0] mu_0;
  logic [9:0] mu_1;
  logic [9:0] mu_2;
  logic [9:0] mu_3;
  logic [9:0] mu_4;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mu_0 <= '0;
      mu_1 <= '0;
      mu_2 <= '0;
      mu_3 <= '0;
      mu_4 <= '0;
    end else begin
      mu_0 <= mu;
      mu_1 <= mu_0;
      mu_2 <= mu_1;
      mu_3 <= mu_2;
      mu_4 <= mu_3;
    end
  end

  logic signed [12:0] y [2];

  for (genvar lane = 0; lane < 2; lane++) begin : g_lane

    logic signed [3:0] tap [4];

    for (genvar j = 0; j < 4; j++) begin : g_tap
      assign tap[j] = taps[8*j+4*lane +: 4];
    end

    // v2 rows: weighted taps and the rounding half of rne by 4
    // Each tap is split into two radix-4 digits of -2 .. 2, which pick a row from the weight
    // and its negation.
    rows_t       v2_rows;
    rows_t       v2_part;
    logic [17:0] v2_sum_1;
    logic [17:0] v2_carry_1;
    logic [17:0] v2_third_1;
    logic signed [7:0]  c1_1;
    logic signed [12:0] base_1;

    always_comb begin
      v2_rows = '0;
      for (int j = 0; j < 4; j++) begin
        v2_rows[2*j]   = digit_row({tap[j][1:0], 1'b0}, weight[j], negated[j]);
        v2_rows[2*j+1] = digit_row(tap[j][3:1], weight[j], negated[j]) << 2;
      end
      v2_rows[8] = 24'd8;
      v2_part = reduce(v2_rows, 9, 3);
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        v2_sum_1   <= '0;
        v2_carry_1 <= '0;
        v2_third_1 <= '0;
        c1_1       <= '0;
        base_1     <= '0;
      end else begin
        v2_sum_1   <= v2_part[0][17:0];
        v2_carry_1 <= v2_part[1][17:0];
        v2_third_1 <= v2_part[2][17:0];
        c1_1       <= 8'sd6 * 8'(tap[2]) - 8'(tap[3]) - 8'sd3 * 8'(tap[1]) - 8'sd2 * 8'(tap[0]);
        base_1     <= 13'sd384 * 13'(tap[1]);
      end
    end

    // v2 = rne(mu*c3 + 1024*c2, 4)
    logic [17:0]        v2_total;
    logic signed [13:0] v2_2;
    logic signed [7:0]  c1_2;
    logic signed [12:0] base_2;

    assign v2_total = v2_sum_1 + v2_carry_1 + v2_third_1;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        v2_2   <= '0;
        c1_2   <= '0;
        base_2 <= '0;
      end else begin
        v2_2   <= {v2_total[17:5], v2_total[4] & (v2_total[3:0] != 4'd0)};
        c1_2   <= c1_1;
        base_2 <= base_1;
      end
    end

    // v1 rows: mu*v2, then 64*c1 above the ten fraction bits with the rounding half below
    rows_t       v1_rows;
    rows_t       v1_pair;
    logic [23:0] v1_sum_3;
    logic [23:0] v1_carry_3;
    logic signed [12:0] base_3;

    always_comb begin
      v1_rows = '0;
      for (int i = 0; i < 10; i++) begin
        v1_rows[i] = mu_2[i] ? 24'(v2_2) << i : '0;
      end
      v1_rows[10] = {c1_2, 16'd512};
      v1_pair = reduce(v1_rows, 11, 2);
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        v1_sum_3   <= '0;
        v1_carry_3 <= '0;
        base_3     <= '0;
      end else begin
        v1_sum_3   <= v1_pair[0];
        v1_carry_3 <= v1_pair[1];
        base_3     <= base_2;
      end
    end

    // v1 = 64*c1 + rne(mu*v2, 10)
    logic [23:0]        v1_total;
    logic signed [13:0] v1_4;
    logic signed [12:0] base_4;

    assign v1_total = v1_sum_3 + v1_carry_3;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        v1_4   <= '0;
        base_4 <= '0;
      end else begin
        v1_4   <= {v1_total[23:11], v1_total[10] & (v1_total[9:0] != 10'd0)};
        base_4 <= base_3;
      end
    end

    // y rows: mu*v1, then 384*t0 above the ten fraction bits with the rounding half below
    // The fraction bits of the pair are added here and only their carry and whether they are
    // all zero go on, so the carry chain of the next cycle starts at bit 10.
    rows_t        y_rows;
    rows_t        y_pair;
    logic [10:0]  y_fraction;
    logic [22:10] y_sum_5;
    logic [22:10] y_carry_5;
    logic         y_fraction_carry_5;
    logic         y_fraction_sticky_5;

    always_comb begin
      y_rows = '0;
      for (int i = 0; i < 10; i++) begin
        y_rows[i] = mu_4[i] ? 24'(v1_4) << i : '0;
      end
      y_rows[10] = {base_4[12], base_4, 10'd512};
      y_pair = reduce(y_rows, 11, 2);
      y_fraction = 11'(y_pair[0][9:0]) + 11'(y_pair[1][9:0]);
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        y_sum_5             <= '0;
        y_carry_5           <= '0;
        y_fraction_carry_5  <= 1'b0;
        y_fraction_sticky_5 <= 1'b0;
      end else begin
        y_sum_5             <= y_pair[0][22:10];
        y_carry_5           <= y_pair[1][22:10];
        y_fraction_carry_5  <= y_fraction[10];
        y_fraction_sticky_5 <= y_fraction[9:0] != 10'd0;
      end
    end

    // y = 384*t0 + rne(mu*v1, 10)
    // The spec clamps y to 14 bits, but with 4-bit taps y stays within -3792 .. 3408,
    // so the clamp is left out and y is carried in 13 bits. The top three bits are formed for
    // both carries out of bits 10 to 19 and then picked, which buys back the long wire from y
    // to the rotator rows.
    logic [10:0]        y_lower;
    logic [2:0]         y_upper;
    logic [2:0]         y_upper_carry;
    logic [22:10]       y_total;
    logic signed [12:0] y_6;

    assign y_lower       = 11'(y_sum_5[19:10]) + 11'(y_carry_5[19:10]) + 11'(y_fraction_carry_5);
    assign y_upper       = y_sum_5[22:20] + y_carry_5[22:20];
    assign y_upper_carry = y_sum_5[22:20] + y_carry_5[22:20] + 3'd1;
    assign y_total       = {y_lower[10] ? y_upper_carry : y_upper, y_lower[9:0]};

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        y_6 <= '0;
      end else begin
        y_6 <= {y_total[22:11], y_total[10] & y_fraction_sticky_5};
      end
    end

    assign y[lane] = y_6;
  end

  assign y_i = y[0];
  assign y_q = y[1];

endmodule
