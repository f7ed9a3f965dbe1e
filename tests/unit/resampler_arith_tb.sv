// Sweep of the interpolator over every tap combination and of the rotator over every
// angle, against the formulas of the specification written out in integers
`timescale 1ns / 1ps

module resampler_arith_tb;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = ~clk;

  function automatic longint rne(input longint x, input int shift);
    longint quotient;
    longint remainder;
    quotient = x >>> shift;
    remainder = x - (quotient <<< shift);
    if (remainder > (64'sd1 <<< (shift - 1)) ||
        (remainder == (64'sd1 <<< (shift - 1)) && quotient[0])) begin
      quotient++;
    end
    return quotient;
  endfunction

  function automatic longint sat(input longint x, input int width);
    longint top;
    top = (64'sd1 <<< (width - 1)) - 1;
    if (x > top) begin
      return top;
    end
    if (x < -top - 1) begin
      return -top - 1;
    end
    return x;
  endfunction

  function automatic longint farrow_ref(input longint tm1, input longint t0, input longint t1,
                                        input longint t2, input longint mu);
    longint c3;
    longint c2;
    longint c1;
    longint v2;
    longint v1;
    c3 = (t2 - tm1) + 3 * (t0 - t1);
    c2 = 3 * (t1 + tm1) - 6 * t0;
    c1 = 6 * t1 - t2 - 3 * t0 - 2 * tm1;
    v2 = 64 * c2 + rne(mu * 64 * c3, 10);
    v1 = 64 * c1 + rne(mu * v2, 10);
    return sat(384 * t0 + rne(mu * v1, 10), 14);
  endfunction

  // interpolator
  // mu leads its taps by one cycle.
  logic        [31:0] taps = '0;
  logic        [9:0]  mu = '0;
  logic        [31:0] pending_taps = '0;
  longint             pending_reference [2];
  bit                 pending = 1'b0;
  logic signed [12:0] y_i;
  logic signed [12:0] y_q;

  farrow u_farrow (
    .clk    (clk),
    .rst_n  (rst_n),
    .taps   (taps),
    .mu     (mu),
    .y_i    (y_i),
    .y_q    (y_q)
  );

  // rotator
  logic        [9:0]  angle = '0;
  logic signed [12:0] rot_i = '0;
  logic signed [12:0] rot_q = '0;
  logic signed [11:0] x_i;
  logic signed [11:0] x_q;
  logic signed [9:0]  cos_q;
  logic signed [9:0]  sin_q;

  carrier_rotator u_rotator (
    .clk   (clk),
    .rst_n (rst_n),
    .angle (angle),
    .y_i   (rot_i),
    .y_q   (rot_q),
    .x_i   (x_i),
    .x_q   (x_q)
  );

  sincos_rom u_table (
    .t     (angle),
    .cos_q (cos_q),
    .sin_q (sin_q)
  );

  // expected values, by the cycle they are due
  longint farrow_due [int][2];
  longint rotator_due [int][2];
  int     cycle = 0;
  int     errors = 0;
  int     farrow_checks = 0;
  int     rotator_checks = 0;
  longint extreme_low = 0;
  longint extreme_high = 0;
  bit     sweeping = 1'b0;

  always @(posedge clk) begin
    if (rst_n && farrow_due.exists(cycle)) begin
      farrow_checks++;
      if (y_i != farrow_due[cycle][0] || y_q != farrow_due[cycle][1]) begin
        errors++;
        if (errors < 10) begin
          $display("ERROR farrow cycle %0d: %0d %0d, expected %0d %0d", cycle, y_i, y_q,
                   farrow_due[cycle][0], farrow_due[cycle][1]);
        end
      end
      farrow_due.delete(cycle);
    end
    if (rst_n && rotator_due.exists(cycle)) begin
      rotator_checks++;
      if (x_i != rotator_due[cycle][0] || x_q != rotator_due[cycle][1]) begin
        errors++;
        if (errors < 10) begin
          $display("ERROR rotator cycle %0d: %0d %0d, expected %0d %0d", cycle, x_i, x_q,
                   rotator_due[cycle][0], rotator_due[cycle][1]);
        end
      end
      rotator_due.delete(cycle);
    end
    cycle <= cycle + 1;
  end

  int mu_list [16] = '{0, 1, 2, 31, 32, 33, 255, 256, 511, 512, 513, 767, 1021, 1022, 1023, 0};

  initial begin
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);
    sweeping = 1'b1;

    // every tap combination of I, with Q on a shuffled combination, at 16 fractions
    for (int combo = 0; combo < 65536; combo++) begin
      for (int m = 0; m < 16; m++) begin
        logic [15:0] q_combo;
        logic signed [3:0] taps_i [4];
        logic signed [3:0] taps_q [4];
        longint reference [2];
        q_combo = 16'(combo * 40503 + m * 7919);
        for (int j = 0; j < 4; j++) begin
          taps_i[j] = 4'(combo >> (4 * j));
          taps_q[j] = 4'(q_combo >> (4 * j));
        end
        mu = (m == 15) ? 10'($urandom) : 10'(mu_list[m]);
        taps = pending_taps;
        if (pending) begin
          farrow_due[cycle + 6] = pending_reference;
        end
        for (int j = 0; j < 4; j++) begin
          pending_taps[8 * j +: 8] = {taps_q[j], taps_i[j]};
        end
        reference[0] = farrow_ref(taps_i[0], taps_i[1], taps_i[2], taps_i[3], mu);
        reference[1] = farrow_ref(taps_q[0], taps_q[1], taps_q[2], taps_q[3], mu);
        pending_reference = reference;
        pending = 1'b1;
        if (reference[0] < extreme_low) extreme_low = reference[0];
        if (reference[0] > extreme_high) extreme_high = reference[0];

        // rotator: every angle with random samples over the full 13-bit range
        angle = 10'(combo * 16 + m);
        rot_i = 13'($urandom);
        rot_q = 13'($urandom);
        if (combo % 64 == 0) begin
          rot_i = (m < 8) ? -13'sd4096 : 13'sd4095;
          rot_q = (m % 2 == 0) ? -13'sd4096 : 13'sd4095;
        end
        @(posedge clk);
        #1;
      end
    end
    sweeping = 1'b0;
    taps = pending_taps;
    farrow_due[cycle + 6] = pending_reference;
    repeat (10) @(negedge clk);

    $display("resampler_arith_tb: %0d interpolator and %0d rotator checks, %0d errors, y from %0d to %0d",
             farrow_checks, rotator_checks, errors, extreme_low, extreme_high);
    if (errors == 0 && farrow_due.num() == 0 && rotator_due.num() == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL");
    end
    $finish;
  end

  // rotator reference, taken when the angle and the sample are presented
  // The angle leads the sample by one cycle, so the bench pairs each sample with the
  // angle of the cycle before.
  logic        [9:0]  angle_before;
  logic signed [9:0]  cos_before;
  logic signed [9:0]  sin_before;

  always @(posedge clk) begin
    if (rst_n) begin
      longint zr;
      longint zi;
      longint reference [2];
      zr = longint'(rot_i) * cos_before + longint'(rot_q) * sin_before;
      zi = longint'(rot_q) * cos_before - longint'(rot_i) * sin_before;
      reference[0] = sat(rne(zr, 10), 12);
      reference[1] = sat(rne(zi, 10), 12);
      if (sweeping) begin
        rotator_due[cycle + 3] = reference;
      end
    end
    angle_before <= angle;
    cos_before <= cos_q;
    sin_before <= sin_q;
  end

endmodule
