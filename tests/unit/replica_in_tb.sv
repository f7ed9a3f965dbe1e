// Unit bench of replica_in: intake of exactly 256 samples, staging writes, abort and reset
`timescale 1ns / 1ps

module replica_in_tb;

  logic clk = 1'b0;
  logic rst_n = 1'b1;

  always #5 clk = ~clk;

  logic        replica_valid = 1'b0;
  logic [3:0]  replica_i = '0;
  logic [3:0]  replica_q = '0;
  logic        replica_ready;
  logic        start = 1'b0;
  logic        abort = 1'b0;
  logic        done;
  logic        stg_men;
  logic        stg_wen;
  logic [7:0]  stg_addr;
  logic [31:0] stg_din;

  replica_in u_replica_in (
    .clk           (clk),
    .rst_n         (rst_n),
    .replica_valid (replica_valid),
    .replica_i     (replica_i),
    .replica_q     (replica_q),
    .replica_ready (replica_ready),
    .start         (start),
    .abort         (abort),
    .done          (done),
    .stg_men       (stg_men),
    .stg_wen       (stg_wen),
    .stg_addr      (stg_addr),
    .stg_din       (stg_din)
  );

  int cycle = 0;
  int errors = 0;
  int checks = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endtask

  // port monitor: transfers, writes and done
  logic [7:0] sent [$];
  int transfers = 0;
  int writes = 0;
  int dones = 0;
  int last_write_cycle = -1;
  int done_cycle = -1;

  always @(posedge clk) begin
    if (!rst_n) begin
      checks++;
      if (replica_ready !== 1'b0) begin
        fail("replica_ready not low in reset");
      end
    end else begin
      if (replica_valid && replica_ready) begin
        sent.push_back({replica_q, replica_i});
        transfers++;
      end
      if (stg_men) begin
        checks++;
        if (!stg_wen || sent.size() == 0 || stg_addr != 8'(writes) ||
            stg_din != {24'd0, sent[0]}) begin
          fail($sformatf("staging write %0d: addr %0d data %h", writes, stg_addr, stg_din));
        end
        if (sent.size() != 0) begin
          void'(sent.pop_front());
        end
        writes++;
        last_write_cycle = cycle;
      end
      if (done) begin
        dones++;
        done_cycle = cycle;
      end
    end
    cycle <= cycle + 1;
  end

  // source: offers samples with probability valid_percent, keeping or dropping an
  // untaken offer as hold_offer says
  int  valid_percent = 100;
  bit  hold_offer = 1'b1;
  bit  source_on = 1'b0;

  always @(negedge clk) begin
    if (!source_on) begin
      replica_valid <= 1'b0;
    end else if (!(replica_valid && hold_offer) || replica_ready_taken) begin
      replica_valid <= $urandom_range(0, 99) < valid_percent;
      {replica_q, replica_i} <= 8'($urandom);
    end
  end

  logic replica_ready_taken;

  always @(posedge clk) begin
    replica_ready_taken <= replica_valid && replica_ready;
  end

  task automatic pulse_start();
    start = 1'b1;
    @(negedge clk);
    start = 1'b0;
  endtask

  task automatic clear_counts();
    transfers = 0;
    writes = 0;
    dones = 0;
    done_cycle = -1;
    last_write_cycle = -1;
    sent.delete();
  endtask

  task automatic load(input int percent, input bit hold, input string name);
    int started;
    clear_counts();
    valid_percent = percent;
    hold_offer = hold;
    source_on = 1'b1;
    started = cycle;
    pulse_start();
    while (dones == 0 && cycle < started + 5000) begin
      @(negedge clk);
    end
    repeat (40) @(negedge clk);
    source_on = 1'b0;
    checks++;
    if (transfers != 256 || writes != 256 || dones != 1 || done_cycle != last_write_cycle + 1) begin
      fail($sformatf("%s: %0d transfers, %0d writes, %0d done pulses, done at %0d, last write at %0d",
                     name, transfers, writes, dones, done_cycle, last_write_cycle));
    end
    $display("replica load (%s): 256 samples in %0d cycles", name, done_cycle - started);
  endtask

  initial begin
    // ready stays low in reset and while idle, whatever the port offers
    #1 rst_n = 1'b0;
    source_on = 1'b1;
    repeat (10) @(negedge clk);
    rst_n = 1'b1;
    repeat (30) @(negedge clk);
    source_on = 1'b0;
    checks++;
    if (transfers != 0 || writes != 0) begin
      fail("transfers while idle");
    end

    load(100, 1'b1, "valid every cycle");
    load(60, 1'b1, "random valid, offers held");
    load(30, 1'b0, "random valid, offers dropped");
    load(95, 1'b0, "valid nearly every cycle");

    // abort in mid-load
    clear_counts();
    valid_percent = 80;
    source_on = 1'b1;
    pulse_start();
    repeat (100) @(negedge clk);
    abort = 1'b1;
    @(negedge clk);
    abort = 1'b0;
    begin
      int taken;
      int written;
      taken = transfers;
      written = writes;
      repeat (300) @(negedge clk);
      checks++;
      if (transfers > taken + 1 || writes > written + 1 || dones != 0 || replica_ready) begin
        fail($sformatf("abort: %0d transfers and %0d writes after abort, %0d done pulses",
                       transfers - taken, writes - written, dones));
      end
    end
    source_on = 1'b0;

    // a full load after the abort
    load(70, 1'b1, "after abort");

    // core reset in mid-load, then a full load in the first cycle after reset
    clear_counts();
    valid_percent = 100;
    source_on = 1'b1;
    pulse_start();
    repeat (77) @(negedge clk);
    rst_n = 1'b0;
    begin
      int written;
      written = writes;
      repeat (20) @(negedge clk);
      checks++;
      if (writes != written) begin
        fail("staging write during reset");
      end
    end
    clear_counts();
    rst_n = 1'b1;
    checks++;
    if (replica_ready) begin
      fail("replica_ready high after reset");
    end
    repeat (20) @(negedge clk);
    checks++;
    if (transfers != 0 || writes != 0 || dones != 0) begin
      fail("activity after reset without start");
    end
    source_on = 1'b0;
    load(100, 1'b1, "after reset");

    // a start in the first cycle after a reset
    rst_n = 1'b0;
    repeat (20) @(negedge clk);
    rst_n = 1'b1;
    load(50, 1'b0, "first cycle after reset");

    $display("replica_in_tb: %0d checks, %0d errors", checks, errors);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL");
    end
    $finish;
  end

endmodule
