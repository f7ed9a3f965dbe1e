// Bank of one clock gate against the gate's latched enable, sampled just after each clk edge
module gate_monitor #(
  parameter string NAME  = "",
  parameter string KIND  = "",
  parameter int    WIDTH = 1
) (
  input logic             clk,
  input logic             gclk,
  input logic             latched,
  input logic             reset,
  input logic [WIDTH-1:0] bank
);

  longint unsigned edges = 0;
  longint unsigned closed = 0;
  longint unsigned changes = 0;
  longint unsigned pulses = 0;
  logic             sampled = 1'b0;
  logic             reset_seen = 1'b0;
  logic [WIDTH-1:0] last;

  function automatic int highest(input logic [WIDTH-1:0] bits);
    highest = -1;
    for (int i = 0; i < WIDTH; i++) begin
      if (bits[i]) begin
        highest = i;
      end
    end
  endfunction

  // A reset between two samples changes the bank without an edge, so that edge is not judged.
  always @(posedge reset) begin
    reset_seen = 1'b1;
  end

  always @(posedge gclk) begin
    pulses++;
  end

  // The latch holds while clk is high and the bank settles in the edge's own time step,
  // so one sample 0.1 ns after the edge sees both.
  always @(posedge clk) begin
    edges++;
    #0.1;
    if (sampled && !reset && !reset_seen && !latched) begin
      closed++;
      if (bank !== last) begin
        changes++;
        if (changes <= 3) begin
          $display("GATE CHANGE %s at %0.3f ns: %0d bits, highest %0d", NAME, $realtime,
                   $countones(bank ^ last), highest(bank ^ last));
        end
      end
    end
    last = bank;
    sampled = 1'b1;
    reset_seen = 1'b0;
  end

  final begin
    $display("GATE %s %s bits %0d edges %0d closed %0d changes %0d pulses %0d", NAME, KIND, WIDTH, edges,
             closed, changes, pulses);
  end

endmodule
