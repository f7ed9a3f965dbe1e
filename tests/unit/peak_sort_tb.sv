// Unit bench for peak_sort.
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
  end

  always @(negedge clk) begin
    fields = $fscanf(stim_file, "%h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h\n",
                     rst_n, fft_valid, fft_kind, fft_frame, fft_pos, fft_i, fft_q, inv_base,
                     code_period, threshold, mode, zoom_phase, pass_tag, list_clear, copy_req,
                     abort, cand_ready);
    if (fields != 17) begin
      $fclose(event_file);
      $finish;
    end
  end

  always @(posedge clk) begin
    if (rst_n) begin
      // a word must hold until it is taken
      if (waiting && (!cand_valid || (cand_data != waiting_data))) begin
        $fdisplay(event_file, "error %0d", cycle);
      end
      if (cand_valid && cand_ready) begin
        $fdisplay(event_file, "word %0d", cand_data);
      end
      if (copy_done) begin
        $fdisplay(event_file, "copy %0d", list_count);
      end
      waiting = cand_valid && !cand_ready;
      waiting_data = cand_data;
    end
    cycle = cycle + 1;
  end

endmodule
