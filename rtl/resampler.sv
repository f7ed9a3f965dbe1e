// Resampler for one block of the record: reads the block's 16 record words, interpolates
// them at the code-Doppler positions and removes the carrier, one sample per cycle.
// A block start at cycle Pb-17 fixes the whole schedule: word 0 is read at Pb-16 and
// sample n leaves at Pb+n, whatever the data, the start fraction or the code rate.
// We keep a six-sample window s(n-2) .. s(n+3) that advances one sample per output, since
// the cubic taps s(k-1) .. s(k+2) never reach outside it while |CODE_RATE| <= 512.
module resampler (
  input  logic               clk,
  input  logic               rst_n,

  // block parameters, valid with blk_start and blk_freq held until the next one
  input  logic               blk_start,
  input  logic               abort,
  input  logic        [5:0]  blk_index,
  input  logic        [15:0] blk_mu0,
  input  logic        [31:0] blk_phase,
  input  logic        [31:0] blk_freq,
  input  logic signed [9:0]  code_rate,

  // record read port
  output logic               rec_men,
  output logic               rec_ren,
  output logic        [9:0]  rec_addr,
  input  logic        [63:0] rec_dout,
  output logic               first_read,

  // transform input
  output logic               fwd_valid,
  output logic signed [11:0] fwd_i,
  output logic signed [11:0] fwd_q
);

  // block schedule
  // count is the cycle from the read of word 0 at Pb-16, so count = t + 16 at cycle Pb+t.
  // The taps of output n are loaded at count n+5 and sample n leaves at count n+16.
  logic       active;
  logic [7:0] count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      count  <= '0;
    end else if (abort) begin
      active <= 1'b0;
    end else if (blk_start) begin
      active <= 1'b1;
      count  <= '0;
    end else if (active) begin
      count  <= count + 8'd1;
      active <= count != 8'd139;
    end
  end

  // record reads
  // Word 0 is read at count 0 and word w at count 8w-1, three cycles before s(8w) enters.
  logic next_read;

  assign next_read = active && count[2:0] == 3'd6 && count <= 8'd118;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rec_men    <= 1'b0;
      rec_addr   <= '0;
      first_read <= 1'b0;
    end else begin
      rec_men    <= (blk_start || next_read) && !abort;
      first_read <= blk_start && !abort;
      if (blk_start) begin
        rec_addr <= {blk_index, 4'd0};
      end else if (next_read) begin
        rec_addr[3:0] <= rec_addr[3:0] + 4'd1;
      end
    end
  end

  assign rec_ren = rec_men;

  // read data, two cycles after the read
  logic        read_1;
  logic        read_2;
  logic [63:0] word_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_1    <= 1'b0;
      read_2    <= 1'b0;
      word_data <= '0;
    end else begin
      read_1 <= rec_men;
      read_2 <= read_1;
      if (read_2) begin
        word_data <= rec_dout;
      end
    end
  end

  // load controls, one cycle ahead of the load
  // Samples 0 to 3 enter together at count 5, then sample m at count m+2. Taps beyond
  // the block enter as zero.
  logic       load;
  logic       load_first;
  logic       load_zero;
  logic [7:0] load_byte;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load       <= 1'b0;
      load_first <= 1'b0;
      load_zero  <= 1'b0;
      load_byte  <= '0;
    end else begin
      load       <= active && count >= 8'd4 && count <= 8'd131 && !abort;
      load_first <= count == 8'd4;
      load_zero  <= count >= 8'd129;
      load_byte  <= 8'd1 << (count[2:0] + 3'd7);
    end
  end

  // code position d(n) = mu0 + n*CODE_RATE while the taps of output n are loaded
  // offset marks the window slot of the first tap s(k-1), which is d(n)/65536 + 1.
  logic signed [17:0] position;
  logic signed [17:0] position_next;
  logic        [1:0]  slot_next;
  logic        [2:0]  offset;

  assign position_next = position + 18'(code_rate);
  assign slot_next     = position_next[17:16] + 2'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      position <= '0;
      offset   <= '0;
    end else if (blk_start) begin
      position <= {2'b00, blk_mu0};
      offset   <= 3'b010;
    end else if (load) begin
      position <= position_next;
      offset   <= 3'(1 << slot_next);
    end
  end

  // sample window and taps
  // Slot j of window_next holds s(n-2+j) while the taps of output n are loaded. Slot 0 is
  // shifted out at once, so the window keeps slots 1 to 5.
  logic [7:0]  entering;
  logic [47:8] window;
  logic [47:0] window_next;
  logic [31:0] taps_next;
  logic [31:0] taps;
  logic        taps_valid;

  always_comb begin
    entering = '0;
    for (int j = 0; j < 8; j++) begin
      if (load_byte[j] && !load_zero) begin
        entering = entering | word_data[8*j +: 8];
      end
    end
    if (load_first) begin
      window_next = {entering, word_data[23:0], 16'd0};
    end else begin
      window_next = {entering, window[47:8]};
    end
    taps_next = '0;
    for (int j = 0; j < 3; j++) begin
      if (offset[j]) begin
        taps_next = taps_next | window_next[8*j +: 32];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window     <= '0;
      taps       <= '0;
      taps_valid <= 1'b0;
    end else begin
      if (load) begin
        window <= window_next[47:8];
        taps   <= taps_next;
      end
      taps_valid <= load && !abort;
    end
  end

  // carrier phase phi(n) = phase + n*freq, one cycle ahead of y for output n
  logic [31:0] phase;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= '0;
    end else if (blk_start) begin
      phase <= blk_phase;
    end else if (active && count >= 8'd11 && count <= 8'd137) begin
      phase <= phase + blk_freq;
    end
  end

  // interpolation and rotation
  logic signed [12:0] y_i;
  logic signed [12:0] y_q;
  logic signed [11:0] x_i;
  logic signed [11:0] x_q;

  farrow u_farrow (
    .clk    (clk),
    .rst_n  (rst_n),
    .taps   (taps),
    .mu     (position[15:6]),
    .y_i    (y_i),
    .y_q    (y_q)
  );

  carrier_rotator u_rotator (
    .clk   (clk),
    .rst_n (rst_n),
    .angle (phase[31:22]),
    .y_i   (y_i),
    .y_q   (y_q),
    .x_i   (x_i),
    .x_q   (x_q)
  );

  // sample valid alongside the nine arithmetic stages
  logic [8:0] valid_pipe;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_pipe <= '0;
    end else if (abort) begin
      valid_pipe <= '0;
    end else begin
      valid_pipe <= {valid_pipe[7:0], taps_valid};
    end
  end

  // transform input
  // A plain register, so that the wire to the first butterfly has the whole cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fwd_valid <= 1'b0;
      fwd_i     <= '0;
      fwd_q     <= '0;
    end else begin
      fwd_valid <= valid_pipe[8] && !abort;
      fwd_i     <= x_i;
      fwd_q     <= x_q;
    end
  end

endmodule
