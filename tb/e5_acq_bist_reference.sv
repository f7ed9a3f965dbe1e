// Reference contents of the macros as seen through the BIST port

module e5_acq_bist_reference (
    input logic        armed,
    input logic        clk,
    input logic        rst_n,
    input logic [3:0]  bist_sel,
    input logic [8:0]  bist_addr,
    input logic [63:0] bist_wdata,
    input logic [63:0] bist_mask,
    input logic        bist_men,
    input logic        bist_wen,
    input logic        bist_ren,
    input logic [63:0] bist_rdata
);

    localparam int READ_LATENCY = 6;

    int error_count = 0;
    int checked_reads [0:8];
    int writes_seen [0:8];

    // Macros whose words outlast the next session start, set by the bench where no
    // function command may have written them in between
    logic [7:0] retained = 8'h0;

    // Known words of the eight macros, 512 entries each
    logic [63:0] word_data [0:4095];
    logic [63:0] word_known [0:4095];
    int word_generation [0:4095];
    int generation [0:7];
    logic was_armed = 1'b0;

    // Reads in flight
    logic        pending_valid [0:READ_LATENCY-1];
    int          pending_select [0:READ_LATENCY-1];
    logic [8:0]  pending_address [0:READ_LATENCY-1];
    logic [63:0] pending_data [0:READ_LATENCY-1];
    logic [63:0] pending_known [0:READ_LATENCY-1];
    logic [63:0] pending_width [0:READ_LATENCY-1];

    initial begin
        for (int i = 0; i < 4096; i++) begin
            word_data[i] = '0;
            word_known[i] = '0;
            word_generation[i] = 0;
        end
        for (int i = 0; i < READ_LATENCY; i++) begin
            pending_valid[i] = 1'b0;
            pending_select[i] = 0;
            pending_address[i] = '0;
            pending_data[i] = '0;
            pending_known[i] = '0;
            pending_width[i] = '0;
        end
        for (int i = 0; i < 9; i++) begin
            checked_reads[i] = 0;
            writes_seen[i] = 0;
        end
        for (int m = 0; m < 8; m++)
            generation[m] = 1;
    end

    // Port B of u_product (select 6) shares the array of port A
    function automatic int macro_of(input int select);
        case (select)
            0, 1, 2, 3, 4, 5: return select;
            6: return 5;
            7: return 6;
            8: return 7;
            default: return -1;
        endcase
    endfunction

    function automatic int depth_of(input int macro);
        case (macro)
            2, 3: return 64;
            4, 5: return 256;
            default: return 512;
        endcase
    endfunction

    function automatic logic [63:0] width_mask_of(input int macro);
        return macro < 4 ? {64{1'b1}} : {32'h0, {32{1'b1}}};
    endfunction

    always @(posedge clk) begin
        int macro;
        int index;
        logic [63:0] width;
        logic [63:0] known;

        // Forget the words when a session starts, since the function may have written them
        if (armed && !was_armed)
            for (int m = 0; m < 8; m++)
                if (!retained[m])
                    generation[m]++;
        was_armed = armed;

        // Data due in this cycle
        if (pending_valid[READ_LATENCY-1]) begin
            width = pending_width[READ_LATENCY-1];
            known = pending_known[READ_LATENCY-1];
            if ((bist_rdata & ~width) != 64'h0)
                report($sformatf("bist_rdata %h of select %0d has bits set above the macro width",
                                 bist_rdata, pending_select[READ_LATENCY-1]));
            if ((bist_rdata & known) != (pending_data[READ_LATENCY-1] & known))
                report($sformatf("bist read of select %0d address %0d: expected %h (known bits %h), seen %h",
                                 pending_select[READ_LATENCY-1], pending_address[READ_LATENCY-1],
                                 pending_data[READ_LATENCY-1] & known, known, bist_rdata));
            else if (known != 64'h0)
                checked_reads[pending_select[READ_LATENCY-1]]++;
        end
        for (int i = READ_LATENCY - 1; i > 0; i--) begin
            pending_valid[i] = pending_valid[i-1];
            pending_select[i] = pending_select[i-1];
            pending_address[i] = pending_address[i-1];
            pending_data[i] = pending_data[i-1];
            pending_known[i] = pending_known[i-1];
            pending_width[i] = pending_width[i-1];
        end
        pending_valid[0] = 1'b0;

        // A core reset loses the reads in flight and ignores requests
        if (!rst_n)
            for (int i = 0; i < READ_LATENCY; i++)
                pending_valid[i] = 1'b0;

        // Request of the cycle that just ended
        macro = macro_of(int'(bist_sel));
        if (armed && rst_n && bist_men && macro >= 0) begin
            index = macro * 512 + int'(bist_addr) % depth_of(macro);
            width = width_mask_of(macro);
            if (word_generation[index] != generation[macro]) begin
                word_known[index] = '0;
                word_generation[index] = generation[macro];
            end
            if (bist_wen && !bist_ren) begin
                word_data[index] = (word_data[index] & ~(bist_mask & width)) | (bist_wdata & bist_mask & width);
                word_known[index] = word_known[index] | (bist_mask & width);
                writes_seen[bist_sel]++;
            end else if (bist_ren && !bist_wen) begin
                pending_valid[0] = 1'b1;
                pending_select[0] = int'(bist_sel);
                pending_address[0] = bist_addr;
                pending_data[0] = word_data[index];
                pending_known[0] = word_known[index];
                pending_width[0] = width;
            end
        end
    end

    task automatic report(input string text);
        error_count++;
        $display("ERROR %0.3f ns: %s", $realtime, text);
    endtask

endmodule
