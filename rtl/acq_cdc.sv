// Command and completion crossings between the pclk and clk domains.
// A command flips a toggle in the pclk domain and the core takes the configuration,
// which the APB side holds while busy, when it sees the synchronized edge. A completion
// crosses back the same way with the status words held by the core. Each side watches
// the other's reset state and swallows toggle edges while the other side is in reset and
// until its own synchronizers have filled, so a reset of one side alone never looks like
// a command or a completion. Each side learns of the other's reset only through the
// synchronized alive flag, never from the other reset pin directly, because a reset that
// is asserted between two edges would otherwise reach the flops that read it at different
// edges.
module acq_cdc (
  input  logic pclk,
  input  logic presetn,
  input  logic apb_command,
  output logic apb_done,
  output logic apb_core_reset,
  output logic apb_record_valid,
  output logic apb_replica_valid,
  output logic apb_waiting,

  input  logic clk,
  input  logic rst_n,
  input  logic core_ready,
  output logic core_command,
  output logic core_apb_reset,
  input  logic core_done,
  input  logic core_record_valid,
  input  logic core_replica_valid,
  input  logic core_waiting
);

  // pclk side sources
  logic apb_alive;
  logic command_toggle;

  always_ff @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
      apb_alive      <= 1'b0;
      command_toggle <= 1'b0;
    end else begin
      apb_alive <= 1'b1;
      if (apb_command) begin
        command_toggle <= ~command_toggle;
      end
    end
  end

  // clk side sources
  logic core_alive;
  logic done_toggle;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_alive  <= 1'b0;
      done_toggle <= 1'b0;
    end else begin
      core_alive <= 1'b1;
      if (core_done) begin
        done_toggle <= ~done_toggle;
      end
    end
  end

  // Command toggle into clk
  logic       apb_alive_synced;
  logic       command_synced;
  logic [1:0] command_delay;
  logic       command_seen;
  logic [4:0] core_fill;
  logic       core_listen;

  sync_2ff u_apb_alive_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (apb_alive),
    .q     (apb_alive_synced)
  );

  sync_2ff u_command_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (command_toggle),
    .q     (command_synced)
  );

  // The toggle runs two stages behind the alive flag, so a toggle that a pclk reset
  // clears always arrives after that reset is seen.
  assign core_listen  = apb_alive_synced & core_fill[4];
  assign core_command = core_listen & core_ready & (command_delay[1] ^ command_seen);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      command_delay <= 2'b00;
      command_seen  <= 1'b0;
      core_fill     <= 5'b00000;
    end else begin
      command_delay <= {command_delay[0], command_synced};
      core_fill     <= {core_fill[3:0], 1'b1};
      if (!core_listen || core_command) begin
        command_seen <= command_delay[1];
      end
    end
  end

  assign core_apb_reset = ~apb_alive_synced;

  // Done toggle into pclk
  logic       core_alive_synced;
  logic       done_synced;
  logic [1:0] done_delay;
  logic       done_seen;
  logic [4:0] apb_fill;
  logic       apb_listen;

  sync_2ff u_core_alive_sync (
    .clk   (pclk),
    .rst_n (presetn),
    .d     (core_alive),
    .q     (core_alive_synced)
  );

  sync_2ff u_done_sync (
    .clk   (pclk),
    .rst_n (presetn),
    .d     (done_toggle),
    .q     (done_synced)
  );

  assign apb_listen = core_alive_synced & apb_fill[4];
  assign apb_done   = apb_listen & (done_delay[1] ^ done_seen);

  always_ff @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
      done_delay <= 2'b00;
      done_seen  <= 1'b0;
      apb_fill   <= 5'b00000;
    end else begin
      done_delay <= {done_delay[0], done_synced};
      done_seen  <= done_delay[1];
      apb_fill   <= {apb_fill[3:0], 1'b1};
    end
  end

  assign apb_core_reset = ~core_alive_synced;

  // Live status flags
  sync_2ff u_record_valid_sync (
    .clk   (pclk),
    .rst_n (presetn),
    .d     (core_record_valid),
    .q     (apb_record_valid)
  );

  sync_2ff u_replica_valid_sync (
    .clk   (pclk),
    .rst_n (presetn),
    .d     (core_replica_valid),
    .q     (apb_replica_valid)
  );

  sync_2ff u_waiting_sync (
    .clk   (pclk),
    .rst_n (presetn),
    .d     (core_waiting),
    .q     (apb_waiting)
  );

endmodule
