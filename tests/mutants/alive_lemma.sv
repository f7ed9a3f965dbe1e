// When the core side has not yet seen the APB side alive but its reset view of presetn is
// already released, the core is idle or draining and no command toggle edge is pending.
// The core then behaves the same whether the alive flag is set or not. Checked on the
// design with LEMMA_CHECK, assumed otherwise.
module alive_lemma (
  input logic       synced,
  input logic       up,
  input logic       full,
  input logic       delayed,
  input logic       seen,
  input logic [2:0] state
);

  localparam logic [2:0] IDLE  = 3'd0;
  localparam logic [2:0] DRAIN = 3'd7;

  logic harmless;

  assign harmless = synced || !up || ((state == IDLE || state == DRAIN) && (!full || delayed == seen));

`ifdef LEMMA_CHECK
  always_comb assert (harmless);
`else
  always_comb assume (harmless);
`endif

endmodule

bind e5_acq alive_lemma u_alive_lemma (
  .synced  (u_cdc.apb_alive_synced),
  .up      (core_apb_up),
  .full    (u_cdc.core_fill[4]),
  .delayed (u_cdc.command_delay[1]),
  .seen    (u_cdc.command_seen),
  .state   (u_seq.state)
);
