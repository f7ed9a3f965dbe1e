// One radix-2 stage of the delay-feedback transform.
// For the first DELAY samples of every 2*DELAY the input goes into the feedback delay and
// the delay's content (the differences of the previous group) leaves. For the next DELAY
// samples the delayed sample meets its partner: the sum leaves and the difference goes back
// into the delay. The counter restarts on the frame's start marker. The last stage also
// conjugates the results of the frames for which conjugate is set.

module fft_butterfly #(
  parameter int DELAY = 1,
  parameter bit HALVE = 1'b0,
  parameter bit ROTATE = 1'b0,
  parameter int LEAD = 1
) (
  input  logic               clk,
  input  logic               rst_n,

  input  logic               mark_next,
  input  logic               conjugate,
  input  logic signed [11:0] in_re,
  input  logic signed [11:0] in_im,

  output logic signed [11:0] feed_re,
  output logic signed [11:0] feed_im,
  input  logic signed [11:0] back_re,
  input  logic signed [11:0] back_im,

  output logic               out_lead,
  output logic signed [11:0] out_re,
  output logic signed [11:0] out_im
);

  localparam int COUNT_WIDTH = $clog2(2 * DELAY);

  // Saturation to 12 bits. A conjugated result is held within +-2047, as after a saturating
  // negation.
  function automatic logic signed [11:0] saturate(input logic signed [13:0] value,
                                                  input logic flip);
    if (value > 14'sd2047) begin
      return 12'sd2047;
    end else if (flip && value < -14'sd2047) begin
      return -12'sd2047;
    end else if (value < -14'sd2048) begin
      return -12'sd2048;
    end
    return value[11:0];
  endfunction

  // rne by one bit of first + second + low, in a single add
  // (v + v[1]) >>> 1 rounds v / 2 half to even, and bit 1 of the total follows from the two
  // low bits of the operands, so the rounding one joins the add as a low term instead of
  // incrementing its result.
  function automatic logic signed [13:0] halve(input logic signed [12:0] first,
                                               input logic signed [12:0] second,
                                               input logic [1:0] low);
    logic [1:0]  bottom;
    logic [1:0]  extra;
    logic [14:0] total;
    bottom = first[1:0] + second[1:0] + low;
    extra = low + 2'(bottom[1]);
    total = 15'(first) + 15'(second) + 15'(extra);
    return total[14:1];
  endfunction

  // frame control
  logic [COUNT_WIDTH-1:0] count;
  logic                   pending;
  logic                   at_output;

  // The output marker is given LEAD cycles before position 0 shows at the output.
  assign at_output = pending && (count == COUNT_WIDTH'(DELAY));
  assign out_lead = pending && (count == COUNT_WIDTH'(DELAY + 1 - LEAD));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
      pending <= 1'b0;
    end else begin
      count <= mark_next ? '0 : count + 1'b1;
      pending <= mark_next || (pending && !at_output);
    end
  end

  // butterfly
  // For a conjugated frame both imaginary inputs are complemented. Their difference is then
  // already negated, and their sum is negated by adding two.
  logic               combine;
  logic               turn;
  logic signed [11:0] flip_im;
  logic signed [11:0] back_flip_im;
  logic signed [11:0] in_flip_im;
  logic signed [12:0] diff_im;
  logic signed [12:0] reverse_re;
  logic signed [13:0] sum_scaled_re;
  logic signed [13:0] sum_scaled_im;
  logic signed [13:0] diff_scaled_re;
  logic signed [13:0] diff_scaled_im;
  logic signed [11:0] store_re;
  logic signed [11:0] store_im;

  assign combine = count[COUNT_WIDTH-1];
  assign flip_im = {12{conjugate}};
  assign back_flip_im = back_im ^ flip_im;
  assign in_flip_im = in_im ^ flip_im;
  assign diff_im = 13'(back_flip_im) - 13'(in_flip_im) - 13'(conjugate);
  assign reverse_re = 13'(in_re) - 13'(back_re);

  if (HALVE) begin : g_halve
    assign sum_scaled_re = halve(13'(back_re), 13'(in_re), 2'd0);
    assign sum_scaled_im = halve(13'(back_flip_im), 13'(in_flip_im), {conjugate, 1'b0});
    assign diff_scaled_re = halve(13'(back_re), 13'(~in_re), 2'd1);
    assign diff_scaled_im = halve(13'(back_flip_im), 13'(~in_flip_im), 2'd1);
  end else begin : g_full
    assign sum_scaled_re = 14'(back_re) + 14'(in_re);
    assign sum_scaled_im = 14'(back_flip_im) + 14'(in_flip_im) + 14'({conjugate, 1'b0});
    assign diff_scaled_re = 14'(back_re) - 14'(in_re);
    assign diff_scaled_im = 14'(back_flip_im) - 14'(in_flip_im);
  end

  // The differences of the last quarter are stored already multiplied by -j. Turning them
  // on the way out would go wrong when the next frame restarts the counter during the drain.
  if (ROTATE) begin : g_rotate
    assign turn = count[COUNT_WIDTH-2];
  end else begin : g_straight
    assign turn = 1'b0;
  end

  assign store_re = turn ? saturate(14'(diff_im), 1'b0) : saturate(diff_scaled_re, 1'b0);
  assign store_im = turn ? saturate(14'(reverse_re), 1'b1) : saturate(diff_scaled_im, conjugate);
  assign feed_re = combine ? store_re : in_re;
  assign feed_im = combine ? store_im : in_im;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_re <= '0;
      out_im <= '0;
    end else if (combine) begin
      out_re <= saturate(sum_scaled_re, 1'b0);
      out_im <= saturate(sum_scaled_im, conjugate);
    end else begin
      out_re <= back_re;
      out_im <= back_im;
    end
  end

endmodule
