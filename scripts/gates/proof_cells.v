// Clock gate cells of the gate proof: the gate under proof open, every other one a latch and an AND
module gate_open (
  output GCLK,
  input  GATE,
  input  CLK,
  input  SCE
);
  assign GCLK = CLK;
endmodule

module gate_latch (
  output GCLK,
  input  GATE,
  input  CLK,
  input  SCE
);
  reg latched;

  always @* begin
    if (!CLK) begin
      latched = GATE | SCE;
    end
  end

  assign GCLK = CLK & latched;
endmodule
