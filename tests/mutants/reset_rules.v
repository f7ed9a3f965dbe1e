// Reset rules of the specification, as assumptions on the inputs of a proof scope.
// Each reset pin stays low over at least 8 pclk and 19 clk rising edges (160 ns), and
// test_mode is 0 in function. Edges are counted on the proof's global clock.
module reset_rules (
  input clk,
  input pclk,
  input rst_n,
  input presetn,
  input test_mode
);

  reg clk_last = 1'b0;
  reg pclk_last = 1'b0;
  reg rst_n_last = 1'b0;
  reg presetn_last = 1'b0;
  reg [4:0] core_clk_edges = 5'd0;
  reg [3:0] core_pclk_edges = 4'd0;
  reg [4:0] apb_clk_edges = 5'd0;
  reg [3:0] apb_pclk_edges = 4'd0;

  wire clk_rise = clk && !clk_last;
  wire pclk_rise = pclk && !pclk_last;

  always @($global_clock) begin
    clk_last <= clk;
    pclk_last <= pclk;
    rst_n_last <= rst_n;
    presetn_last <= presetn;

    if (rst_n) begin
      core_clk_edges <= 5'd0;
      core_pclk_edges <= 4'd0;
    end else begin
      if (clk_rise && core_clk_edges != 5'd31)
        core_clk_edges <= core_clk_edges + 5'd1;
      if (pclk_rise && core_pclk_edges != 4'd15)
        core_pclk_edges <= core_pclk_edges + 4'd1;
    end

    if (presetn) begin
      apb_clk_edges <= 5'd0;
      apb_pclk_edges <= 4'd0;
    end else begin
      if (clk_rise && apb_clk_edges != 5'd31)
        apb_clk_edges <= apb_clk_edges + 5'd1;
      if (pclk_rise && apb_pclk_edges != 4'd15)
        apb_pclk_edges <= apb_pclk_edges + 4'd1;
    end
  end

  // A release counts only the edges seen before it
  always @* begin
    assume (!test_mode);
    if (rst_n && !rst_n_last)
      assume (core_clk_edges >= 5'd19 && core_pclk_edges >= 4'd8);
    if (presetn && !presetn_last)
      assume (apb_clk_edges >= 5'd19 && apb_pclk_edges >= 4'd8);
  end

endmodule
