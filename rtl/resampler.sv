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
  // count is the index of the sample entering the window. It starts at -5 with the read
  // of word 0 at Pb-16, so word 0 waits five cycles in word_data and sample n leaves at
  // Pb+n. The arithmetic needs only seven of the sixteen cycles that the schedule fixes.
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
      count  <= 8'hFB;
    end else if (active) begin
      count  <= count + 8'd1;
      active <= count != 8'd132;
    end
  end

  // record reads
  // Word 0 is read at Pb-16 and word w at count 8w-3, so that it reaches word_data
  // just before s(8w) enters the window.
  logic next_read;

  assign next_read = active && count[2:0] == 3'd4 && count <= 8'd116;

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

  // sample window
  // Slot j holds s(n-2+j) for output n. Samples 0 to 127 enter at counts 3 to 130, the
  // first four at once, and taps beyond the block enter as zero.
  logic        window_load;
  logic [7:0]  entering;
  logic [47:0] window;
  logic [47:0] window_next;
  logic        window_valid;

  assign window_load = active && count >= 8'd3 && count <= 8'd130;
  assign entering    = count[7] ? 8'd0 : word_data[8*count[2:0] +: 8];

  assign window_next = !window_load   ? window :
                       count == 8'd3 ? {entering, word_data[23:0], 16'd0} :
                                       {entering, window[47:8]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window       <= '0;
      window_valid <= 1'b0;
    end else begin
      window       <= window_next;
      window_valid <= window_load && !abort;
    end
  end

  // code position d(n) = mu0 + n*CODE_RATE, as sample n+3 enters
  logic signed [17:0] position;
  logic        [1:0]  offset;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      position <= '0;
    end else if (blk_start) begin
      position <= {2'b00, blk_mu0};
    end else if (window_load) begin
      position <= position + 18'(code_rate);
    end
  end

  assign offset = position[17:16] + 2'd1;

  // carrier phase phi(n) = phase + n*freq, three cycles after position d(n)
  logic [31:0] phase;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= '0;
    end else if (blk_start) begin
      phase <= blk_phase;
    end else if (active && count >= 8'd6 && count <= 8'd132) begin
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
    .window (window_next),
    .offset (offset),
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

  // sample valid alongside the six arithmetic stages
  logic [5:0] valid_pipe;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_pipe <= '0;
    end else if (abort) begin
      valid_pipe <= '0;
    end else begin
      valid_pipe <= {valid_pipe[4:0], window_valid};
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
      fwd_valid <= valid_pipe[5] && !abort;
      fwd_i     <= x_i;
      fwd_q     <= x_q;
    end
  end

endmodule
