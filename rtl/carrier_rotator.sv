// Carrier removal: multiplies the interpolated sample by cos - j*sin and rescales to 12 bits.
// We use three multipliers instead of four: k1 = cos*(yr + yi), k2 = yi*(cos - sin) and
// k3 = yr*(cos + sin) give zr = k1 - k2 and zi = k1 - k3 exactly. The angle comes one
// cycle ahead of y, and x leaves three cycles after y.
module carrier_rotator (
  input  logic               clk,
  input  logic               rst_n,
  input  logic        [9:0]  angle,
  input  logic signed [12:0] y_i,
  input  logic signed [12:0] y_q,
  output logic signed [11:0] x_i,
  output logic signed [11:0] x_q
);

  // table lookup and coefficient sums
  logic signed [9:0]  cos_rom;
  logic signed [9:0]  sin_rom;
  logic signed [9:0]  cos_0;
  logic signed [10:0] cos_plus_sin;
  logic signed [10:0] cos_minus_sin;

  sincos_rom u_sincos (
    .t     (angle),
    .cos_q (cos_rom),
    .sin_q (sin_rom)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cos_0         <= '0;
      cos_plus_sin  <= '0;
      cos_minus_sin <= '0;
    end else begin
      cos_0         <= cos_rom;
      cos_plus_sin  <= 11'(cos_rom) + 11'(sin_rom);
      cos_minus_sin <= 11'(cos_rom) - 11'(sin_rom);
    end
  end

  // k2, k3 and the sum for k1
  logic signed [13:0] y_sum;
  logic signed [9:0]  cos_1;
  logic signed [23:0] k2_1;
  logic signed [23:0] k3_1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      y_sum <= '0;
      cos_1 <= '0;
      k2_1  <= '0;
      k3_1  <= '0;
    end else begin
      y_sum <= 14'(y_i) + 14'(y_q);
      cos_1 <= cos_0;
      k2_1  <= y_q * cos_minus_sin;
      k3_1  <= y_i * cos_plus_sin;
    end
  end

  // k1, with the rounding half of rne by 10
  logic signed [23:0] k1_2;
  logic signed [23:0] k2_2;
  logic signed [23:0] k3_2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      k1_2 <= '0;
      k2_2 <= '0;
      k3_2 <= '0;
    end else begin
      k1_2 <= cos_1 * y_sum + 24'sd512;
      k2_2 <= k2_1;
      k3_2 <= k3_1;
    end
  end

  // zr, zi, rne by 10 and saturation to 12 bits
  logic signed [23:0] sum_i;
  logic signed [23:0] sum_q;
  logic signed [13:0] round_i;
  logic signed [13:0] round_q;

  assign sum_i   = k1_2 - k2_2;
  assign sum_q   = k1_2 - k3_2;
  assign round_i = {sum_i[23:11], sum_i[10] & (sum_i[9:0] != 10'd0)};
  assign round_q = {sum_q[23:11], sum_q[10] & (sum_q[9:0] != 10'd0)};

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
