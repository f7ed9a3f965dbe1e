// Unit bench for peak_sort: the model vectors, then the candidate port at full rate.
`timescale 1ns / 1ps

module peak_sort_tb;

  logic clk = 1'b1;
  always #5 clk = ~clk;

  logic         rst_n;
  logic         fft_valid;
  logic [1:0]   fft_kind;
  logic [5:0]   fft_frame;
  logic [7:0]   fft_pos;
  logic [11:0]  fft_i;
  logic [11:0]  fft_q;
  logic [16:0]  inv_base;
  logic [16:0]  code_period;
  logic [31:0]  threshold;
  logic         mode;
  logic [135:0] zoom_phase;
  logic [3:0]   pass_tag;
  logic         list_clear;
  logic         copy_req;
  logic         abort;
  logic         copy_done;
  logic [3:0]   list_count;
  logic         queue_empty;
  logic [69:0]  cand_data;
  logic         cand_valid;
  logic         cand_ready;

  peak_sort dut (.*);

  string  folder;
  integer stim_file;
  integer event_file;
  integer cycle;
  integer fields;
  logic   waiting;
  logic [69:0] waiting_data;
  logic   file_done;
  logic   rate_phase;

  initial begin
    if (!$value$plusargs("dir=%s", folder)) begin
      folder = ".";
    end
    stim_file = $fopen({folder, "/stim.txt"}, "r");
    event_file = $fopen({folder, "/events.txt"}, "w");
    if (stim_file == 0 || event_file == 0) begin
      $fatal(1, "cannot open the vector files in %s", folder);
    end
    cycle = 0;
    waiting = 1'b0;
    file_done = 1'b0;
    rate_phase = 1'b0;
  end

  // model vectors
  always @(negedge clk) begin
    if (!file_done) begin
      fields = $fscanf(stim_file, "%h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h\n",
                       rst_n, fft_valid, fft_kind, fft_frame, fft_pos, fft_i, fft_q, inv_base,
                       code_period, threshold, mode, zoom_phase, pass_tag, list_clear, copy_req,
                       abort, cand_ready);
      if (fields != 17) begin
        file_done = 1'b1;
      end
    end
  end

  // rate cases
  // Short zoom passes follow each other so that every copy meets a draining queue. The bench
  // builds each list itself, and cand_ready follows one pattern per case.
  integer      ready_pattern;
  logic [69:0] expected [$];
  logic [69:0] pending [$];
  logic        pending_valid;
  logic [3:0]  pending_count;
  logic        more_due;
  logic        first_due;
  integer      words_seen;
  integer      valid_cycles;
  integer      passes_sent;
  integer      passes_aborted;
  integer      resets_sent;
  integer      case_words;
  integer      errors;

  function automatic logic [5:0] bitrev6(input logic [5:0] value);
    for (int k = 0; k < 6; k++) begin
      bitrev6[k] = value[5 - k];
    end
  endfunction

  task automatic report_error(input string text);
    $display("rate error at cycle %0d: %s", cycle, text);
    $fdisplay(event_file, "error %0d", cycle);
    errors = errors + 1;
  endtask

  always @(negedge clk) begin
    if (rate_phase) begin
      case (ready_pattern)
        0: cand_ready = 1'b1;
        1: cand_ready = !cand_ready;
        2: cand_ready = ($urandom_range(1) == 0);
        3: cand_ready = ($urandom_range(9) != 0);
        4: cand_ready = ($urandom_range(9) == 0);
        default: cand_ready = ($urandom_range(15) == 0) ? !cand_ready : cand_ready;
      endcase
    end
  end

  task automatic rate_pass(input logic [3:0] tag, input int count, input int gap,
                           input bit abort_it);
    logic [22:0] list_power [8];
    logic [69:0] list_word [8];
    logic [2:0]  order [8];
    logic [16:0] phases [8];
    int          entries;
    int          position;
    int          value_i;
    int          value_q;
    logic [5:0]  bin;
    logic [22:0] power;
    logic [69:0] word;
    logic [2:0]  swap;
    int          other;
    int          timeout;

    // candidates in random order, code phases at random
    for (int c = 0; c < 8; c++) begin
      order[c] = 3'(c);
      phases[c] = 17'($urandom);
    end
    for (int c = 7; c > 0; c--) begin
      other = $urandom_range(c);
      swap = order[c];
      order[c] = order[other];
      order[other] = swap;
    end

    // start of pass
    mode = 1'b1;
    pass_tag = tag;
    threshold = '0;
    zoom_phase = {phases[7], phases[6], phases[5], phases[4],
                  phases[3], phases[2], phases[1], phases[0]};
    list_clear = 1'b1;
    @(negedge clk);
    list_clear = 1'b0;

    // one zoom bin per candidate, with ties of power 25 mixed in
    entries = 0;
    for (int k = 0; k < count; k++) begin
      if ($urandom_range(3) == 0) begin
        value_i = ($urandom_range(1) == 0) ? 3 : -4;
        value_q = ($urandom_range(1) == 0) ? 4 : 3;
        if (value_i == -4 && value_q == 4) begin
          value_i = 0;
          value_q = -5;
        end
      end else begin
        value_i = $urandom_range(4094) - 2047;
        value_q = $urandom_range(4094) - 2047;
      end
      bin = 6'($urandom);
      power = 23'(value_i * value_i + value_q * value_q);
      fft_valid = 1'b1;
      fft_kind = 2'd3;
      fft_frame = {3'd0, order[k]};
      fft_pos = {2'd0, bin};
      fft_i = 12'(value_i);
      fft_q = 12'(value_q);
      word = '0;
      word[68] = 1'b1;
      word[67:64] = tag;
      word[63:41] = power;
      word[40:24] = phases[order[k]];
      word[15:10] = bitrev6(bin);
      word[9:7] = order[k];

      // insert after every entry of equal or larger power
      position = entries;
      while (position > 0 && list_power[position - 1] < power) begin
        list_power[position] = list_power[position - 1];
        list_word[position] = list_word[position - 1];
        position = position - 1;
      end
      list_power[position] = power;
      list_word[position] = word;
      entries = entries + 1;
      @(negedge clk);
    end
    fft_valid = 1'b0;
    fft_kind = 2'd0;

    pending.delete();
    for (int r = 0; r < entries; r++) begin
      word = list_word[r];
      word[69] = (r == entries - 1);
      word[6:4] = 3'(r);
      word[3:0] = 4'(entries);
      pending.push_back(word);
    end
    pending_count = 4'(entries);
    pending_valid = 1'b1;
    passes_sent = passes_sent + 1;

    // copy request once the last value is in the list
    repeat (2 + gap) @(negedge clk);
    copy_req = 1'b1;
    @(negedge clk);
    copy_req = 1'b0;

    if (abort_it) begin
      repeat ($urandom_range(2)) @(negedge clk);
      abort = 1'b1;
      @(negedge clk);
      abort = 1'b0;
      repeat (2) @(negedge clk);
      if (pending_valid) begin
        pending_valid = 1'b0;
        passes_aborted = passes_aborted + 1;
      end
    end

    timeout = 0;
    while (pending_valid && timeout < 2000) begin
      @(negedge clk);
      timeout = timeout + 1;
    end
    if (pending_valid) begin
      report_error("copy never came");
      pending_valid = 1'b0;
    end
  endtask

  task automatic rate_case(input int pattern, input int passes, input bit with_reset);
    int timeout;
    int count;

    ready_pattern = pattern;
    case_words = words_seen;
    for (int n = 0; n < passes; n++) begin
      count = ($urandom_range(4) == 0) ? $urandom_range(2) : $urandom_range(8);
      rate_pass(4'(n), count, ($urandom_range(3) == 0) ? $urandom_range(20) : 0,
                ($urandom_range(7) == 0));

      // a core reset while the queue drains
      if (with_reset && ($urandom_range(5) == 0)) begin
        repeat ($urandom_range(6)) @(negedge clk);
        rst_n = 1'b0;
        repeat (3) @(negedge clk);
        rst_n = 1'b1;
        resets_sent = resets_sent + 1;
      end
    end

    // drain
    timeout = 0;
    while ((expected.size() != 0 || cand_valid) && timeout < 2000) begin
      @(negedge clk);
      timeout = timeout + 1;
    end
    if (expected.size() != 0) begin
      report_error("words still expected after the drain");
      expected.delete();
    end
    $display("rate case %0d: %0d words taken in %0d cycles with cand_valid high",
             pattern, words_seen - case_words, valid_cycles);
    valid_cycles = 0;
  endtask

  initial begin
    ready_pattern = 0;
    pending_valid = 1'b0;
    pending_count = '0;
    more_due = 1'b0;
    first_due = 1'b0;
    words_seen = 0;
    valid_cycles = 0;
    passes_sent = 0;
    passes_aborted = 0;
    resets_sent = 0;
    errors = 0;
    void'($urandom(32'hE5AC));

    wait (file_done);
    @(negedge clk);
    rst_n = 1'b0;
    fft_valid = 1'b0;
    fft_kind = 2'd0;
    list_clear = 1'b0;
    copy_req = 1'b0;
    abort = 1'b0;
    cand_ready = 1'b0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    rate_phase = 1'b1;

    // ready high, toggling, random, sparse, then in bursts with core resets
    rate_case(0, 60, 1'b0);
    rate_case(1, 60, 1'b0);
    rate_case(2, 80, 1'b0);
    rate_case(3, 60, 1'b0);
    rate_case(4, 30, 1'b0);
    rate_case(5, 80, 1'b1);

    if (words_seen < 1000 || passes_aborted == 0 || resets_sent == 0) begin
      report_error("rate cases too thin");
    end
    $display("rate cases: %0d passes, %0d aborted, %0d resets, %0d words, %0d errors",
             passes_sent, passes_aborted, resets_sent, words_seen, errors);
    $fclose(event_file);
    $finish;
  end

  // checks
  always @(posedge clk) begin
    if (rst_n) begin
      // a word must hold until it is taken
      if (waiting && (!cand_valid || (cand_data != waiting_data))) begin
        $fdisplay(event_file, "error %0d", cycle);
      end
      if (!rate_phase && cand_valid && cand_ready) begin
        $fdisplay(event_file, "word %0d", cand_data);
      end
      if (!rate_phase && copy_done) begin
        $fdisplay(event_file, "copy %0d", list_count);
      end
      waiting = cand_valid && !cand_ready;
      waiting_data = cand_data;
    end else begin
      waiting = 1'b0;
    end

    if (rate_phase && !rst_n) begin
      // a reset empties the queue and drops the words not yet taken
      if (cand_valid) begin
        report_error("cand_valid high in reset");
      end
      expected.delete();
      more_due = 1'b0;
      first_due = 1'b0;
    end else if (rate_phase) begin
      // no gap inside a list, and the first word in the cycle after the copy
      if (more_due && !cand_valid) begin
        report_error("gap inside a list");
      end
      if (first_due && !cand_valid) begin
        report_error("first word late after the copy");
      end
      first_due = 1'b0;

      if (cand_valid) begin
        valid_cycles = valid_cycles + 1;
      end
      if (cand_valid && cand_ready) begin
        words_seen = words_seen + 1;
        if (expected.size() == 0) begin
          report_error("word not expected");
        end else if (cand_data != expected[0]) begin
          report_error($sformatf("word %h, expected %h", cand_data, expected[0]));
          void'(expected.pop_front());
        end else begin
          void'(expected.pop_front());
        end
      end
      more_due = cand_valid && cand_ready && !cand_data[69];

      if (copy_done) begin
        if (!pending_valid) begin
          report_error("copy without a pass");
        end else if (list_count != pending_count) begin
          report_error("copy count");
        end
        while (pending.size() != 0) begin
          expected.push_back(pending.pop_front());
        end
        first_due = pending_valid && (pending_count != 0);
        pending_valid = 1'b0;
      end
    end
    cycle = cycle + 1;
  end

endmodule
