// Scan clock gate for the gate checks, with a switch that keeps GCLK following CLK
module sg13g2_slgcp_1 (
  output GCLK,
  input  GATE,
  input  CLK,
  input  SCE
);

  logic latched;

  // Set only by the observer top, which writes it for every instance at time zero
  logic open;

  always_latch begin
    if (!CLK) begin
      latched = GATE | SCE;
    end
  end

  assign GCLK = CLK & (latched | open);

endmodule
