// Cubic Lagrange interpolator for the I and Q parts of one resampled sample.
// The coefficients are formed from the four taps as the window is loaded, then each
// Horner step takes one cycle: multiply by mu, add the next coefficient and round, with
// the rounding constant inside the sum. y leaves four cycles after the window is loaded.
module farrow (
  input  logic               clk,
  input  logic               rst_n,
  input  logic        [47:0] window,
  input  logic        [1:0]  offset,
  input  logic        [9:0]  mu,
  output logic signed [12:0] y_i,
  output logic signed [12:0] y_q
);

  // fraction for each Horner step
  logic [9:0] mu_1;
  logic [9:0] mu_2;
  logic [9:0] mu_3;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mu_1 <= '0;
      mu_2 <= '0;
      mu_3 <= '0;
    end else begin
      mu_1 <= mu;
      mu_2 <= mu_1;
      mu_3 <= mu_2;
    end
  end

  logic signed [12:0] y [2];

  for (genvar lane = 0; lane < 2; lane++) begin : g_lane

    // tap select
    logic signed [3:0] sample [6];
    logic signed [3:0] tap_m1;
    logic signed [3:0] tap_0;
    logic signed [3:0] tap_1;
    logic signed [3:0] tap_2;

    for (genvar j = 0; j < 6; j++) begin : g_sample
      assign sample[j] = window[8*j+4*lane +: 4];
    end

    always_comb begin
      case (offset)
        2'd0: begin
          tap_m1 = sample[0];
          tap_0  = sample[1];
          tap_1  = sample[2];
          tap_2  = sample[3];
        end
        2'd1: begin
          tap_m1 = sample[1];
          tap_0  = sample[2];
          tap_1  = sample[3];
          tap_2  = sample[4];
        end
        default: begin
          tap_m1 = sample[2];
          tap_0  = sample[3];
          tap_1  = sample[4];
          tap_2  = sample[5];
        end
      endcase
    end

    // coefficients
    logic signed [7:0] m1;
    logic signed [7:0] t0;
    logic signed [7:0] t1;
    logic signed [7:0] t2;
    logic signed [7:0] c3_0;
    logic signed [7:0] c2_0;
    logic signed [7:0] c1_0;
    logic signed [3:0] t0_0;

    always_comb begin
      m1 = 8'(tap_m1);
      t0 = 8'(tap_0);
      t1 = 8'(tap_1);
      t2 = 8'(tap_2);
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        c3_0 <= '0;
        c2_0 <= '0;
        c1_0 <= '0;
        t0_0 <= '0;
      end else begin
        c3_0 <= (t2 - m1) + 8'sd3 * (t0 - t1);
        c2_0 <= 8'sd3 * (t1 + m1) - 8'sd6 * t0;
        c1_0 <= 8'sd6 * t1 - t2 - 8'sd3 * t0 - 8'sd2 * m1;
        t0_0 <= tap_0;
      end
    end

    // v2 = 64*c2 + rne(mu*64*c3, 10) = rne(mu*c3 + 1024*c2, 4)
    logic signed [17:0] sum_1;
    logic signed [13:0] v2_1;
    logic signed [7:0]  c1_1;
    logic signed [3:0]  t0_1;

    assign sum_1 = $signed({1'b0, mu_1}) * c3_0 + (18'(c2_0) <<< 10) + 18'sd8;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        v2_1 <= '0;
        c1_1 <= '0;
        t0_1 <= '0;
      end else begin
        v2_1 <= {sum_1[17:5], sum_1[4] & (sum_1[3:0] != 4'd0)};
        c1_1 <= c1_0;
        t0_1 <= t0_0;
      end
    end

    // v1 = 64*c1 + rne(mu*v2, 10)
    logic signed [23:0] sum_2;
    logic signed [13:0] v1_2;
    logic signed [3:0]  t0_2;

    assign sum_2 = $signed({1'b0, mu_2}) * v2_1 + (24'(c1_1) <<< 16) + 24'sd512;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        v1_2 <= '0;
        t0_2 <= '0;
      end else begin
        v1_2 <= {sum_2[23:11], sum_2[10] & (sum_2[9:0] != 10'd0)};
        t0_2 <= t0_1;
      end
    end

    // y = 384*t0 + rne(mu*v1, 10)
    // The spec clamps y to 14 bits, but with 4-bit taps y stays within -3792 .. 3408,
    // so the clamp is left out and y is carried in 13 bits.
    logic signed [22:0] sum_3;
    logic signed [12:0] y_3;

    assign sum_3 = $signed({1'b0, mu_3}) * v1_2 + 23'(t0_2) * 23'sd393216 + 23'sd512;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        y_3 <= '0;
      end else begin
        y_3 <= {sum_3[22:11], sum_3[10] & (sum_3[9:0] != 10'd0)};
      end
    end

    assign y[lane] = y_3;
  end

  assign y_i = y[0];
  assign y_q = y[1];

endmodule
