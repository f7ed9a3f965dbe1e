// Port rules of e5_acq that hold in every run

module e5_acq_port_checks (
    input logic        armed,
    input logic        clk,
    input logic        rst_n,
    input logic        pclk,
    input logic        presetn,
    input logic        replica_valid,
    input logic        replica_ready,
    input logic [69:0] cand_data,
    input logic        cand_valid,
    input logic        cand_ready,
    input logic        apb_psel,
    input logic        apb_penable,
    input logic [31:0] apb_prdata,
    input logic        apb_pready,
    input logic        apb_pslverr,
    input logic [63:0] bist_rdata
);

    int error_count = 0;
    int core_run_cycles = 0;
    logic offer_held = 1'b0;
    logic [69:0] held_word = '0;

    task automatic report(input string text);
        error_count++;
        $display("ERROR %0.3f ns: %s", $realtime, text);
    endtask

    // Candidate and replica ports
    always @(posedge clk) begin
        if (!armed) begin
            offer_held = 1'b0;
            core_run_cycles = 0;
        end else if (!rst_n) begin
            if (cand_valid !== 1'b0)
                report("cand_valid is high while rst_n is low");
            if (replica_ready !== 1'b0)
                report("replica_ready is high while rst_n is low");
            if (bist_rdata !== 64'h0)
                report($sformatf("bist_rdata is %h while rst_n is low", bist_rdata));
            offer_held = 1'b0;
            core_run_cycles = 0;
        end else begin
            if (core_run_cycles < 4) begin
                core_run_cycles++;
            end else begin
                if ($isunknown({cand_valid, replica_ready}))
                    report($sformatf("unknown control output: cand_valid %b replica_ready %b", cand_valid, replica_ready));
                if (cand_valid === 1'b1 && $isunknown(cand_data))
                    report("cand_data is unknown while cand_valid is high");
            end
            if (offer_held && (cand_valid !== 1'b1 || cand_data !== held_word))
                report($sformatf("candidate changed before it was taken: held %h, now valid %b data %h",
                                 held_word, cand_valid, cand_data));
            offer_held = cand_valid === 1'b1 && cand_ready === 1'b0;
            held_word = cand_data;
        end
    end

    // APB access phase
    always @(posedge pclk) begin
        if (armed && presetn && apb_psel && apb_penable) begin
            if (apb_pready !== 1'b1)
                report("apb_pready is not high in an access phase");
            if ($isunknown({apb_pslverr, apb_prdata}))
                report("unknown apb_pslverr or apb_prdata in an access phase");
        end
    end

endmodule
