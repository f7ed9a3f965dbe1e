// Read register rule of one SRAM wrapper port

module e5_acq_wrapper_checks #(
    parameter string NAME  = "",
    parameter int    WIDTH = 64
) (
    input logic             armed,
    input logic             clk,
    input logic             rst_n,
    input logic             bist_en,
    input logic             men,
    input logic             ren,
    input logic             bist_men,
    input logic             bist_ren,
    input logic [WIDTH-1:0] dout
);

    int error_count = 0;
    logic read_presented = 1'b0;
    logic load_due = 1'b0;
    realtime edge_time = -1.0;
    logic [WIDTH-1:0] last_dout;
    logic was_armed = 1'b0;

    task automatic report(input string text);
        error_count++;
        $display("ERROR %0.3f ns: %s %s", $realtime, NAME, text);
    endtask

    // Read of the cycle that this edge ends, and the load it allows at the next edge
    always @(posedge clk) begin
        load_due = read_presented;
        edge_time = $realtime;
        if (bist_en)
            read_presented = bist_men && bist_ren;
        else
            read_presented = men && ren;
        if (!armed)
            last_dout = dout;
        else if (!was_armed && rst_n === 1'b0 && dout !== '0)
            report($sformatf("read data is %h in reset as the checks are armed", dout));
        was_armed = armed;
    end

    // The reset clears the register as it falls. We look 1 ps later, because a check at a
    // clock edge would race with a reset that falls at that edge.
    always @(negedge rst_n) begin
        #1ps;
        if (armed && rst_n === 1'b0 && dout !== '0)
            report($sformatf("read data is %h after rst_n fell", dout));
    end

    // Every change of the output, at an edge or between edges. An unknown value is an error
    // except as the data of a load, because a word that was never written holds an arbitrary
    // value.
    always @(dout) begin
        if (armed && dout !== last_dout) begin
            if (rst_n !== 1'b1) begin
                if (dout !== '0)
                    report($sformatf("read data changed from %h to %h while rst_n is low", last_dout, dout));
            end else if (edge_time != $realtime) begin
                report($sformatf("read data changed from %h to %h between clk edges", last_dout, dout));
            end else if (load_due !== 1'b1) begin
                report($sformatf("read data changed from %h to %h at a clk edge that follows no read",
                                 last_dout, dout));
            end
        end
        last_dout = dout;
    end

endmodule
