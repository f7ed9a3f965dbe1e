// Feedback delay line of flip-flops for the short transform stages.

module fft_delay_reg #(
  parameter int DELAY = 1
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic signed [11:0] feed_re,
  input  logic signed [11:0] feed_im,
  output logic signed [11:0] back_re,
  output logic signed [11:0] back_im
);

  logic signed [11:0] line_re [DELAY];
  logic signed [11:0] line_im [DELAY];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < DELAY; k++) begin
        line_re[k] <= '0;
        line_im[k] <= '0;
      end
    end else begin
      line_re[0] <= feed_re;
      line_im[0] <= feed_im;
      for (int k = 1; k < DELAY; k++) begin
        line_re[k] <= line_re[k-1];
        line_im[k] <= line_im[k-1];
      end
    end
  end

  assign back_re = line_re[DELAY-1];
  assign back_im = line_im[DELAY-1];

endmodule
