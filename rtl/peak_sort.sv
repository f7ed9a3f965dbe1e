// Peak sort and candidate queue.
// Inverse outputs of valid lags (search) or zoom outputs (zoom) get their power and key in
// two pipeline steps and are then offered to a sorted list of eight, one value per cycle.
// At the end of a pass the list is copied whole into the candidate queue, but only once the
// queue has drained, and the queue feeds the candidate port through two output registers.

module peak_sort (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         fft_valid,
  input  logic [1:0]   fft_kind,
  input  logic [5:0]   fft_frame,
  input  logic [7:0]   fft_pos,
  input  logic [11:0]  fft_i,
  input  logic [11:0]  fft_q,

  input  logic [16:0]  inv_base,
  input  logic [16:0]  code_period,
  input  logic [31:0]  threshold,
  input  logic         mode,
  input  logic [135:0] zoom_phase,
  input  logic [3:0]   pass_tag,

  input  logic         list_clear,
  input  logic         copy_req,
  input  logic         copy_allowed,
  input  logic         abort,
  output logic         copy_done,
  output logic [3:0]   list_count,
  output logic         queue_empty,

  output logic [69:0]  cand_data,
  output logic         cand_valid,
  input  logic         cand_ready
);

  localparam logic [1:0] KIND_INVERSE = 2'd1;
  localparam logic [1:0] KIND_ZOOM = 2'd3;

  function automatic logic [7:0] bitrev8(input logic [7:0] value);
    for (int k = 0; k < 8; k++) begin
      bitrev8[k] = value[7 - k];
    end
  endfunction

  function automatic logic [5:0] bitrev6(input logic [5:0] value);
    for (int k = 0; k < 6; k++) begin
      bitrev6[k] = value[5 - k];
    end
  endfunction

  // pass mode and tag, taken when the list is cleared at the start of a pass
  logic       list_mode;
  logic [3:0] list_tag;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      list_mode <= 1'b0;
      list_tag <= '0;
    end else if (list_clear) begin
      list_mode <= mode;
      list_tag <= pass_tag;
    end
  end

  // squares, lag and bin
  // Inverse position p carries lag (256 - bitrev8(p)) mod 256, and lags 0 to 128 are valid.
  logic signed [11:0] out_re;
  logic signed [11:0] out_im;
  logic [22:0]        out_re_square;
  logic [22:0]        out_im_square;
  logic [7:0]         out_lag;
  logic               search_offer;
  logic               zoom_offer;

  assign out_re = fft_i;
  assign out_im = fft_q;
  assign out_re_square = out_re * out_re;
  assign out_im_square = out_im * out_im;

  assign out_lag = 8'd0 - bitrev8(fft_pos);
  assign search_offer = !list_mode && (fft_kind == KIND_INVERSE) && (out_lag <= 8'd128);
  assign zoom_offer = list_mode && (fft_kind == KIND_ZOOM);

  logic        square_offer;
  logic [22:0] square_re;
  logic [22:0] square_im;
  logic [7:0]  square_lag;
  logic [5:0]  square_block;
  logic [2:0]  square_cand;
  logic [16:0] square_zoom;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      square_offer <= 1'b0;
      square_re <= '0;
      square_im <= '0;
      square_lag <= '0;
      square_block <= '0;
      square_cand <= '0;
      square_zoom <= '0;
    end else begin
      square_offer <= fft_valid && (search_offer || zoom_offer);
      square_re <= out_re_square;
      square_im <= out_im_square;
      square_lag <= list_mode ? 8'd0 : out_lag;
      square_block <= list_mode ? bitrev6(fft_pos[5:0]) : fft_frame;
      square_cand <= list_mode ? fft_frame[2:0] : 3'd0;
      square_zoom <= zoom_phase[17 * fft_frame[2:0] +: 17];
    end
  end

  // power and key
  // The search key is L + base(b), less P when that reaches P, and both sums are formed
  // side by side. The zoom key is the candidate, and its code phase rides along.
  logic [17:0]        phase_sum;
  logic signed [18:0] phase_wrap;

  assign phase_sum = 18'(square_lag) + 18'(inv_base);
  assign phase_wrap = $signed({1'b0, phase_sum}) - $signed({2'b0, code_period});

  // A zoom bin of -2048 - 2048j has the power 2^23, so the power saturates to 23 bits
  // before it is compared.
  logic [23:0] power_sum;

  assign power_sum = 24'(square_re) + 24'(square_im);

  logic        offer;
  logic [23:0] offer_power;
  logic [16:0] offer_phase;
  logic [7:0]  offer_lag;
  logic [5:0]  offer_block;
  logic [2:0]  offer_cand;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      offer <= 1'b0;
      offer_power <= '0;
      offer_phase <= '0;
      offer_lag <= '0;
      offer_block <= '0;
      offer_cand <= '0;
    end else begin
      offer <= square_offer;
      offer_power <= power_sum[23] ? 24'h7FFFFF : power_sum;
      if (list_mode) begin
        offer_phase <= square_zoom;
      end else if (phase_wrap < 0) begin
        offer_phase <= phase_sum[16:0];
      end else begin
        offer_phase <= phase_wrap[16:0];
      end
      offer_lag <= square_lag;
      offer_block <= square_block;
      offer_cand <= square_cand;
    end
  end

  // sorted list, strongest first, valid entries packed from entry 0
  logic        list_valid [8];
  logic [23:0] list_power [8];
  logic [16:0] list_phase [8];
  logic [7:0]  list_lag [8];
  logic [5:0]  list_block [8];
  logic [2:0]  list_cand [8];

  // The offer goes ahead of entry i when it is stronger or the entry is empty. Its key
  // matches at most one entry, and that entry is dropped when the offer is stronger.
  logic [7:0] ahead;
  logic [7:0] same_key;
  logic [7:0] match_at_or_below;
  logic       above_threshold;
  logic       insert;
  logic [7:0] take_offer;
  logic [7:0] take_previous;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      ahead[i] = !list_valid[i] || (offer_power > list_power[i]);
      same_key[i] = list_valid[i] && (list_phase[i] == offer_phase) && (list_cand[i] == offer_cand);
    end
    for (int i = 0; i < 8; i++) begin
      match_at_or_below[i] = |(same_key >> i);
    end
  end

  assign above_threshold = {8'd0, offer_power} >= threshold;
  assign insert = offer && above_threshold && ((same_key != 8'd0) ? ((same_key & ahead) != 8'd0) : ahead[7]);

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      if (i == 0) begin
        take_offer[i] = ahead[i];
        take_previous[i] = 1'b0;
      end else begin
        take_offer[i] = ahead[i] && !ahead[i - 1];
        take_previous[i] = ahead[i - 1] && ((same_key == 8'd0) || match_at_or_below[i]);
      end
    end
  end

  // The list changes only on a clear or an insert, which is rare, so its clock is gated by
  // their OR. Each entry still chooses between the offer, its neighbour and itself.
  logic list_clk;

  clock_gate u_list_gate (
    .clk     (clk),
    .enable  (insert || list_clear || !rst_n),
    .scan_en (scan_en),
    .gclk    (list_clk)
  );

  always_ff @(posedge list_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 8; i++) begin
        list_valid[i] <= 1'b0;
        list_power[i] <= '0;
        list_phase[i] <= '0;
        list_lag[i] <= '0;
        list_block[i] <= '0;
        list_cand[i] <= '0;
      end
    end else if (list_clear) begin
      for (int i = 0; i < 8; i++) begin
        list_valid[i] <= 1'b0;
      end
    end else if (insert) begin
      for (int i = 0; i < 8; i++) begin
        if (take_offer[i]) begin
          list_valid[i] <= 1'b1;
          list_power[i] <= offer_power;
          list_phase[i] <= offer_phase;
          list_lag[i] <= offer_lag;
          list_block[i] <= offer_block;
          list_cand[i] <= offer_cand;
        end else if (take_previous[i]) begin
          list_valid[i] <= list_valid[i - 1];
          list_power[i] <= list_power[i - 1];
          list_phase[i] <= list_phase[i - 1];
          list_lag[i] <= list_lag[i - 1];
          list_block[i] <= list_block[i - 1];
          list_cand[i] <= list_cand[i - 1];
        end
      end
    end
  end

  always_comb begin
    list_count = 4'd0;
    for (int i = 0; i < 8; i++) begin
      list_count = list_count + {3'd0, list_valid[i]};
    end
  end

  // candidate queue, loaded whole and only when empty
  logic        copy_pending;
  logic        copy;
  logic [22:0] queue_power [8];
  logic [16:0] queue_phase [8];
  logic [7:0]  queue_lag [8];
  logic [5:0]  queue_block [8];
  logic [2:0]  queue_cand [8];
  logic [3:0]  queue_count;
  logic [3:0]  queue_tag;
  logic        queue_mode;
  logic [3:0]  read_pointer;
  logic        queue_more;

  assign queue_more = (read_pointer != queue_count);
  assign queue_empty = !cand_valid && !queue_more;
  assign copy = (copy_pending || copy_req) && queue_empty && copy_allowed;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      copy_pending <= 1'b0;
      copy_done <= 1'b0;
    end else begin
      copy_pending <= (copy_pending || copy_req) && !copy && !abort;
      copy_done <= copy;
    end
  end

  // Queue entries load on a copy alone. Count, tag and mode drive cand_data directly, so
  // they stay on the free-running clock with the other port registers.
  logic queue_clk;

  clock_gate u_queue_gate (
    .clk     (clk),
    .enable  (copy || !rst_n),
    .scan_en (scan_en),
    .gclk    (queue_clk)
  );

  always_ff @(posedge queue_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 8; i++) begin
        queue_power[i] <= '0;
        queue_phase[i] <= '0;
        queue_lag[i] <= '0;
        queue_block[i] <= '0;
        queue_cand[i] <= '0;
      end
    end else begin
      for (int i = 0; i < 8; i++) begin
        queue_power[i] <= list_power[i][22:0];
        queue_phase[i] <= list_phase[i];
        queue_lag[i] <= list_lag[i];
        queue_block[i] <= list_block[i];
        queue_cand[i] <= list_cand[i];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_count <= '0;
      queue_tag <= '0;
      queue_mode <= 1'b0;
    end else if (copy) begin
      queue_count <= list_count;
      queue_tag <= list_tag;
      queue_mode <= list_mode;
    end
  end

  // output registers
  // cand_ready comes in late, so it only reaches the valid flags and the show_b copies. The
  // port shows word A or word B through a mux, and a register is refilled from the queue in
  // the cycle after its word was taken, which keeps back-to-back transfers at full rate.
  logic [2:0]  read_index;
  logic [60:0] next_word;
  logic [60:0] word_a;
  logic [60:0] word_b;
  logic [60:0] word_shown;
  logic        word_a_valid;
  logic        word_b_valid;
  logic [3:0]  show_b;
  logic        taken;
  logic        load_a;
  logic        load_b;

  assign read_index = read_pointer[2:0];

  assign next_word = {
    (read_pointer + 4'd1 == queue_count),
    queue_power[read_index],
    queue_phase[read_index],
    queue_lag[read_index],
    queue_block[read_index],
    queue_cand[read_index],
    read_index
  };

  // The hidden register holds a word only behind a valid word at the port, so cand_valid
  // is the OR of the flags and does not wait for the mux select. Mode, tag and count are
  // the same for every word of a list and are taken from the queue registers, which only
  // change on a copy, while both output registers are empty.
  assign cand_valid = word_a_valid || word_b_valid;

  // The four show_b flops always hold the same value. Each one selects only 16 bits, so the
  // select needs no buffer tree and cand_data stays well inside its 2.8 ns output budget.
  always_comb begin
    for (int k = 0; k < 61; k++) begin
      word_shown[k] = show_b[k / 16] ? word_b[k] : word_a[k];
    end
  end

  assign cand_data = {word_shown[60], queue_mode, queue_tag, word_shown[59:0], queue_count};
  assign taken = cand_valid && cand_ready;

  // refill the shown register when both are empty, else the hidden one
  assign load_a = queue_more && !word_a_valid && (!show_b[0] || word_b_valid);
  assign load_b = queue_more && !word_b_valid && (show_b[0] || word_a_valid);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pointer <= '0;
    end else if (copy) begin
      read_pointer <= '0;
    end else if (load_a || load_b) begin
      read_pointer <= read_pointer + 4'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      show_b <= '0;
      word_a_valid <= 1'b0;
      word_b_valid <= 1'b0;
    end else begin
      show_b <= show_b ^ {4{taken}};
      word_a_valid <= load_a || (word_a_valid && !(taken && !show_b[0]));
      word_b_valid <= load_b || (word_b_valid && !(taken && show_b[0]));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_a <= '0;
      word_b <= '0;
    end else begin
      if (load_a) begin
        word_a <= next_word;
      end
      if (load_b) begin
        word_b <= next_word;
      end
    end
  end

endmodule
