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

  // rne by one bit: the carry-in rounds an odd sum up when its upper part is odd. With flip
  // the value is the complement of the sum and the result is its negation, because rne is
  // odd: ~v >>> 1 gets the one unless both low bits of v were set.
  function automatic logic signed [13:0] scale(input logic signed [12:0] value, input logic flip);
    logic up;
    if (HALVE) begin
      up = flip ? (value[0] || value[1]) : (value[0] && value[1]);
      return 14'(value >>> 1) + 14'(up);
    end
    return 14'(value) + 14'(flip);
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
  // For a conjugated frame both imaginary inputs are complemented, which gives the complement
  // of their sum and difference.
  logic               combine;
  logic               turn;
  logic signed [11:0] flip_im;
  logic signed [12:0] sum_re;
  logic signed [12:0] sum_im;
  logic signed [12:0] diff_re;
  logic signed [12:0] diff_im;
  logic signed [12:0] reverse_re;
  logic signed [11:0] store_re;
  logic signed [11:0] store_im;

  assign combine = count[COUNT_WIDTH-1];
  assign flip_im = {12{conjugate}};
  assign sum_re = 13'(back_re) + 13'(in_re);
  assign sum_im = 13'(back_im ^ flip_im) + 13'(in_im ^ flip_im) + 13'(conjugate);
  assign diff_re = 13'(back_re) - 13'(in_re);
  assign diff_im = 13'(back_im ^ flip_im) - 13'(in_im ^ flip_im) - 13'(conjugate);
  assign reverse_re = 13'(in_re) - 13'(back_re);

  // The differences of the last quarter are stored already multiplied by -j. Turning them
  // on the way out would go wrong when the next frame restarts the counter during the drain.
  if (ROTATE) begin : g_rotate
    assign turn = count[COUNT_WIDTH-2];
  end else begin : g_straight
    assign turn = 1'b0;
  end

  assign store_re = turn ? saturate(14'(diff_im), 1'b0) : saturate(scale(diff_re, 1'b0), 1'b0);
  assign store_im = turn ? saturate(14'(reverse_re), 1'b1)
                         : saturate(scale(diff_im, conjugate), conjugate);
  assign feed_re = combine ? store_re : in_re;
  assign feed_im = combine ? store_im : in_im;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_re <= '0;
      out_im <= '0;
    end else if (combine) begin
      out_re <= saturate(scale(sum_re, 1'b0), 1'b0);
      out_im <= saturate(scale(sum_im, conjugate), conjugate);
    end else begin
      out_re <= back_re;
      out_im <= back_im;
    end
  end

endmodule
