// Carrier removal: multiplies the interpolated sample by cos - j*sin and rescales to 12 bits.
// The angle is looked up one cycle ahead of y. Each output sums the rows of its two products
// in carry-save form over two cycles and adds the lower bits at the end of the second. The
// third cycle adds the upper bits, rounds and clamps, so x leaves three cycles after y.
module carrier_rotator (
  input  logic               clk,
  input  logic               rst_n,
  input  logic        [9:0]  angle,
  input  logic signed [12:0] y_i,
  input  logic signed [12:0] y_q,
  output logic signed [11:0] x_i,
  output logic signed [11:0] x_q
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

  // table lookup
  logic signed [9:0] cos_rom;
  logic signed [9:0] sin_rom;
  logic signed [9:0] cos_0;
  logic signed [9:0] sin_0;

  sincos_rom u_sincos (
    .t     (angle),
    .cos_q (cos_rom),
    .sin_q (sin_rom)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cos_0 <= '0;
      sin_0 <= '0;
    end else begin
      cos_0 <= cos_rom;
      sin_0 <= sin_rom;
    end
  end

  // product rows, one per bit of cos and sin
  // A row of negative weight enters as ~y shifted, and the ones that complete its negation
  // go with the rounding half of rne by 10 into a constant row added in the next cycle.
  rows_t            real_rows;
  rows_t            imag_rows;
  rows_t            real_part;
  rows_t            imag_part;
  logic [4:0][23:0] real_1;
  logic [4:0][23:0] imag_1;

  always_comb begin
    real_rows = '0;
    imag_rows = '0;
    for (int i = 0; i < 9; i++) begin
      real_rows[i]    = cos_0[i] ? 24'(y_i) << i : '0;
      real_rows[i+10] = sin_0[i] ? 24'(y_q) << i : '0;
      imag_rows[i]    = cos_0[i] ? 24'(y_q) << i : '0;
      imag_rows[i+10] = ~(sin_0[i] ? 24'(y_i) : '0) << i;
    end
    real_rows[9]  = ~(cos_0[9] ? 24'(y_i) : '0) << 9;
    real_rows[19] = ~(sin_0[9] ? 24'(y_q) : '0) << 9;
    imag_rows[9]  = ~(cos_0[9] ? 24'(y_q) : '0) << 9;
    imag_rows[19] = sin_0[9] ? 24'(y_i) << 9 : '0;
    real_part = reduce(real_rows, 20, 5);
    imag_part = reduce(imag_rows, 20, 5);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      real_1 <= '0;
      imag_1 <= '0;
    end else begin
      real_1 <= real_part[4:0];
      imag_1 <= imag_part[4:0];
    end
  end

  // carry-save pair, with the lower 16 bits added
  // Of the ten fraction bits, only whether they are all zero goes on.
  localparam int LOWER = 16;

  rows_t           real_rest;
  rows_t           imag_rest;
  logic [LOWER:0]  real_lower;
  logic [LOWER:0]  imag_lower;
  logic [23:LOWER] real_sum_2;
  logic [23:LOWER] real_carry_2;
  logic [LOWER:10] real_lower_2;
  logic            real_sticky_2;
  logic [23:LOWER] imag_sum_2;
  logic [23:LOWER] imag_carry_2;
  logic [LOWER:10] imag_lower_2;
  logic            imag_sticky_2;

  always_comb begin
    real_rest = '0;
    imag_rest = '0;
    for (int r = 0; r < 5; r++) begin
      real_rest[r] = real_1[r];
      imag_rest[r] = imag_1[r];
    end
    // zr takes 512 for the rounding and 512 for each of its two negated sign rows. zi negates
    // its nine low sin rows instead of the sin sign row, which takes 511 in place of 512.
    real_rest[5] = 24'd1536;
    imag_rest[5] = 24'd1535;
    real_rest  = reduce(real_rest, 6, 2);
    imag_rest  = reduce(imag_rest, 6, 2);
    real_lower = (LOWER + 1)'(real_rest[0][LOWER-1:0]) + (LOWER + 1)'(real_rest[1][LOWER-1:0]);
    imag_lower = (LOWER + 1)'(imag_rest[0][LOWER-1:0]) + (LOWER + 1)'(imag_rest[1][LOWER-1:0]);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      real_sum_2    <= '0;
      real_carry_2  <= '0;
      real_lower_2  <= '0;
      real_sticky_2 <= 1'b0;
      imag_sum_2    <= '0;
      imag_carry_2  <= '0;
      imag_lower_2  <= '0;
      imag_sticky_2 <= 1'b0;
    end else begin
      real_sum_2    <= real_rest[0][23:LOWER];
      real_carry_2  <= real_rest[1][23:LOWER];
      real_lower_2  <= real_lower[LOWER:10];
      real_sticky_2 <= real_lower[9:0] != 10'd0;
      imag_sum_2    <= imag_rest[0][23:LOWER];
      imag_carry_2  <= imag_rest[1][23:LOWER];
      imag_lower_2  <= imag_lower[LOWER:10];
      imag_sticky_2 <= imag_lower[9:0] != 10'd0;
    end
  end

  // zr and zi above the fraction bits, rne by 10 and saturation to 12 bits
  // lower_2 holds bits 15 to 10 and the carry into bit 16.
  logic signed [13:0] total_i;
  logic signed [13:0] total_q;
  logic signed [13:0] round_i;
  logic signed [13:0] round_q;

  assign total_i = {real_sum_2 + real_carry_2 + real_lower_2[LOWER], real_lower_2[LOWER-1:10]};
  assign total_q = {imag_sum_2 + imag_carry_2 + imag_lower_2[LOWER], imag_lower_2[LOWER-1:10]};
  assign round_i = {total_i[13:1], total_i[0] & real_sticky_2};
  assign round_q = {total_q[13:1], total_q[0] & imag_sticky_2};

  function automatic logic signed [11:0] saturate(input logic signed [13:0] value);
    if (value > 14'sd2047) begin
      return 12'sd2047;
    end
    if (value < -14'sd2048) begin
      return -12'sd2048;
    end
    return value[11:0];
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      x_i <= '0;
      x_q <= '0;
    end else begin
      x_i <= saturate(round_i);
      x_q <= saturate(round_q);
    end
  end

endmodule
