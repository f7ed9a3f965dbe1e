// Formal check that a bank keeps its value at every clk edge where its gate is closed
module bank_hold_check #(
  parameter int WIDTH = 1
) (
  input logic             clk,
  input logic             enable,
  input logic             scan_en,
  input logic             reset,
  input logic [WIDTH-1:0] bank
);

  logic             closed;
  logic [WIDTH-1:0] last;
  logic             quiet = 1'b0;

  always_ff @(posedge clk) begin
    closed <= !enable && !scan_en;
    last <= bank;
  end

  // Cleared by any reset since the last edge, which may change the bank between edges
  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      quiet <= 1'b0;
    end else begin
      quiet <= 1'b1;
    end
  end

  always_comb begin
    if (quiet && closed) begin
      assert (bank == last);
    end
  end

endmodule
