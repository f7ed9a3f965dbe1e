// Feedback delay of a long transform stage in a 64x64 single-port macro.
// Two consecutive samples are packed into one word, so the macro is written in one cycle
// and read in the next, alternately. The samples pass a hold register, a pack register,
// the macro with its two-cycle read and an unpack register, and the word ring is four
// samples shorter than the delay, so a sample leaves exactly DELAY cycles after it entered.

module fft_delay_sram #(
  parameter int DELAY = 128,
  parameter int ACTIVE = 256 + DELAY
) (
  input  logic               clk,
  input  logic               rst_n,

  input  logic               start,
  input  logic signed [11:0] feed_re,
  input  logic signed [11:0] feed_im,
  output logic signed [11:0] back_re,
  output logic signed [11:0] back_im,

  output logic               mem_men,
  output logic               mem_wen,
  output logic               mem_ren,
  output logic [5:0]         mem_addr,
  output logic [63:0]        mem_din,
  output logic [63:0]        mem_bm,
  input  logic [63:0]        mem_dout
);

  localparam int WORDS = (DELAY - 4) / 2;
  localparam int ACTIVE_WIDTH = $clog2(ACTIVE + 1);

  // The macro is only enabled while a frame can still be in this stage.
  logic [ACTIVE_WIDTH-1:0] remaining;
  logic                    enable_next;

  assign enable_next = start || (remaining > ACTIVE_WIDTH'(1));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      remaining <= '0;
    end else if (start) begin
      remaining <= ACTIVE_WIDTH'(ACTIVE);
    end else if (remaining != '0) begin
      remaining <= remaining - 1'b1;
    end
  end

  // write in even cycles, read in odd cycles
  logic phase;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= 1'b0;
      mem_men <= 1'b0;
      mem_wen <= 1'b0;
      mem_ren <= 1'b0;
      mem_addr <= '0;
    end else begin
      phase <= !phase;
      mem_men <= enable_next;
      mem_wen <= enable_next && phase;
      mem_ren <= enable_next && !phase;
      if (!phase) begin
        mem_addr <= (mem_addr == 6'(WORDS - 1)) ? '0 : mem_addr + 1'b1;
      end
    end
  end

  // pack
  logic [23:0] hold;
  logic [47:0] pack;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold <= '0;
      pack <= '0;
    end else if (!phase) begin
      hold <= {feed_im, feed_re};
    end else begin
      pack <= {feed_im, feed_re, hold};
    end
  end

  assign mem_din = {16'd0, pack};
  assign mem_bm = {16'd0, {48{1'b1}}};

  // unpack
  logic [23:0] spare;
  logic [23:0] leaving;
  logic [15:0] unused_dout;

  assign unused_dout = mem_dout[63:48];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      spare <= '0;
      leaving <= '0;
    end else if (phase) begin
      leaving <= mem_dout[23:0];
      spare <= mem_dout[47:24];
    end else begin
      leaving <= spare;
    end
  end

  assign back_re = leaving[11:0];
  assign back_im = leaving[23:12];

endmodule
