// Replica intake: takes exactly 256 samples over the valid/ready port and stages sample j
// at address j of the product buffer. The port is registered on both sides, so we see a
// transfer one cycle late and lower ready early enough never to take a 257th sample.
module replica_in (
  input  logic        clk,
  input  logic        rst_n,

  // replica port
  input  logic        replica_valid,
  input  logic [3:0]  replica_i,
  input  logic [3:0]  replica_q,
  output logic        replica_ready,

  // command
  input  logic        start,
  input  logic        abort,
  output logic        done,

  // staging writes into the product buffer, port A
  output logic        stg_men,
  output logic        stg_wen,
  output logic [7:0]  stg_addr,
  output logic [31:0] stg_din
);

  // port registers
  logic       offered;
  logic       ready_seen;
  logic [7:0] sample;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      offered    <= 1'b0;
      ready_seen <= 1'b0;
      sample     <= '0;
    end else begin
      offered    <= replica_valid;
      ready_seen <= replica_ready;
      sample     <= {replica_q, replica_i};
    end
  end

  // transfer count
  // A transfer in the previous cycle shows up as take. Ready stays high only while the
  // samples taken, plus the one that may be on the port now, are fewer than 256.
  logic       busy;
  logic       take;
  logic [8:0] count;
  logic [8:0] taken;

  assign take  = busy && offered && ready_seen;
  assign taken = count + 9'(take);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy          <= 1'b0;
      count         <= '0;
      replica_ready <= 1'b0;
    end else if (abort) begin
      busy          <= 1'b0;
      replica_ready <= 1'b0;
    end else if (start) begin
      busy          <= 1'b1;
      count         <= '0;
      replica_ready <= 1'b1;
    end else if (busy) begin
      busy          <= !taken[8];
      count         <= taken;
      replica_ready <= taken + 9'(replica_ready) < 9'd256;
    end
  end

  // staging write
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stg_men  <= 1'b0;
      stg_addr <= '0;
      stg_din  <= '0;
      done     <= 1'b0;
    end else begin
      stg_men <= take && !abort;
      done    <= stg_men && stg_addr == 8'd255 && !abort;
      if (take) begin
        stg_addr <= count[7:0];
        stg_din  <= {24'd0, sample};
      end
    end
  end

  assign stg_wen = stg_men;

endmodule
