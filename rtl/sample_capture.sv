// Sample capture: takes 128 strobes out of every BLOCK_INTERVAL for 64 blocks and packs
// eight samples into each 64-bit record word. Strobes are counted from the first one
// after start, and those between blocks are counted but not stored.
module sample_capture (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // sample port
  input  logic        sample_valid,
  input  logic [3:0]  sample_i,
  input  logic [3:0]  sample_q,

  // command
  input  logic        start,
  input  logic        abort,
  input  logic [16:0] interval,
  output logic        busy,
  output logic        done,

  // record write port, word g = 16*block + word
  output logic        rec_men,
  output logic        rec_wen,
  output logic [9:0]  rec_addr,
  output logic [63:0] rec_din
);

  // port registers
  logic       strobe;
  logic [7:0] sample;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      strobe <= 1'b0;
      sample <= '0;
    end else begin
      strobe <= sample_valid;
      sample <= {sample_q, sample_i};
    end
  end

  // strobe position in the block interval
  logic        counting;
  logic [16:0] offset;
  logic [5:0]  block;
  logic        take;
  logic        last_sample;

  assign counting    = busy && strobe;
  assign take        = counting && offset[16:7] == '0;
  assign last_sample = take && block == 6'd63 && offset[6:0] == 7'd127;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy   <= 1'b0;
      offset <= '0;
      block  <= '0;
    end else if (abort) begin
      busy <= 1'b0;
    end else if (start) begin
      busy   <= 1'b1;
      offset <= '0;
      block  <= '0;
    end else if (counting) begin
      if (offset == interval - 17'd1) begin
        offset <= '0;
        block  <= block + 6'd1;
      end else begin
        offset <= offset + 17'd1;
      end
      if (last_sample) begin
        busy <= 1'b0;
      end
    end
  end

  // word assembly, sample j of a word in bits [8j+7:8j]
  // The partial word takes each stored strobe and the record word every eighth, which are
  // their gates' enables.
  logic [55:0] partial;
  logic        word_end;
  logic        partial_clk;
  logic        word_clk;

  assign word_end = take && offset[2:0] == 3'd7;

  clock_gate u_partial_gate (
    .clk     (clk),
    .enable  (take || !rst_n),
    .scan_en (scan_en),
    .gclk    (partial_clk)
  );

  clock_gate u_word_gate (
    .clk     (clk),
    .enable  (word_end || !rst_n),
    .scan_en (scan_en),
    .gclk    (word_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rec_men <= 1'b0;
      done    <= 1'b0;
    end else begin
      rec_men <= word_end && !abort;
      done    <= rec_men && rec_addr == 10'd1023 && !abort;
    end
  end

  always_ff @(posedge partial_clk or negedge rst_n) begin
    if (!rst_n) begin
      partial <= '0;
    end else begin
      partial <= {sample, partial[55:8]};
    end
  end

  always_ff @(posedge word_clk or negedge rst_n) begin
    if (!rst_n) begin
      rec_din  <= '0;
      rec_addr <= '0;
    end else begin
      rec_din  <= {sample, partial};
      rec_addr <= {block, offset[6:3]};
    end
  end

  assign rec_wen = rec_men;

endmodule
