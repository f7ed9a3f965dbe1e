// Unit bench for zoom_store.
`timescale 1ns / 1ps

module zoom_store_tb;

  logic clk = 1'b1;
  always #5 clk = ~clk;

  logic         rst_n;
  logic         enable;
  logic [16:0]  inv_base;
  logic [16:0]  code_period;
  logic [135:0] zoom_phase;
  logic         fft_valid;
  logic [1:0]   fft_kind;
  logic [5:0]   fft_frame;
  logic [7:0]   fft_pos;
  logic [11:0]  fft_i;
  logic [11:0]  fft_q;
  logic         zw_men;
  logic         zw_wen;
  logic [8:0]   zw_addr;
  logic [31:0]  zw_din;

  zoom_store dut (.*);

  string  folder;
  integer stim_file;
  integer event_file;
  integer cycle;
  integer fields;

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
  end

  always @(negedge clk) begin
    fields = $fscanf(stim_file, "%h %h %h %h %h %h %h %h %h %h %h\n",
                     rst_n, enable, inv_base, code_period, zoom_phase, fft_valid, fft_kind,
                     fft_frame, fft_pos, fft_i, fft_q);
    if (fields != 11) begin
      $fclose(event_file);
      $finish;
    end
  end

  always @(posedge clk) begin
    if (rst_n && zw_men) begin
      if (zw_wen) begin
        $fdisplay(event_file, "zw %0d %0d %0d", cycle, zw_addr, zw_din);
      end else begin
        $fdisplay(event_file, "error %0d", cycle);
      end
    end
    cycle = cycle + 1;
  end

endmodule
