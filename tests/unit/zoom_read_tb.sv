// Unit bench for zoom_read, with the zoom bank loaded from bank.hex.
`timescale 1ns / 1ps

module zoom_read_tb;

  logic clk = 1'b1;
  always #5 clk = ~clk;

  logic        rst_n;
  logic        start;
  logic        abort;
  logic [63:0] sign;
  logic [31:0] dechirp_step;
  logic [31:0] dechirp_accel;
  logic        zr_men;
  logic        zr_ren;
  logic [8:0]  zr_addr;
  logic [31:0] zr_dout;
  logic        z_sof;
  logic [2:0]  z_frame;
  logic        z_valid;
  logic [11:0] z_i;
  logic [11:0] z_q;
  logic        done;

  zoom_read dut (.*);

  // bank with the macro read register and the wrapper register
  logic [31:0] bank [512];
  logic [31:0] bank_read;

  always @(posedge clk) begin
    if (zr_men && zr_ren) begin
      bank_read <= bank[zr_addr];
    end
    zr_dout <= bank_read;
  end

  string  folder;
  integer stim_file;
  integer event_file;
  integer cycle;
  integer fields;

  initial begin
    if (!$value$plusargs("dir=%s", folder)) begin
      folder = ".";
    end
    $readmemh({folder, "/bank.hex"}, bank);
    stim_file = $fopen({folder, "/stim.txt"}, "r");
    event_file = $fopen({folder, "/events.txt"}, "w");
    if (stim_file == 0 || event_file == 0) begin
      $fatal(1, "cannot open the vector files in %s", folder);
    end
    cycle = 0;
  end

  always @(negedge clk) begin
    fields = $fscanf(stim_file, "%h %h %h %h %h %h\n",
                     rst_n, start, abort, sign, dechirp_step, dechirp_accel);
    if (fields != 6) begin
      $fclose(event_file);
      $finish;
    end
  end

  always @(posedge clk) begin
    if (rst_n) begin
      if (z_valid) begin
        $fdisplay(event_file, "z %0d %0d %0d %0d %0d", cycle, z_sof, z_frame, z_i, z_q);
      end else if (z_sof) begin
        $fdisplay(event_file, "error %0d", cycle);
      end
      if (done) begin
        $fdisplay(event_file, "done %0d", cycle);
      end
    end
    cycle = cycle + 1;
  end

endmodule
