// Self-checking top-level testbench of e5_acq
`timescale 1ns/1ps

module e5_acq_tb;

    // Register map
    localparam logic [11:0] ADDR_ID             = 12'h000;
    localparam logic [11:0] ADDR_COMMAND        = 12'h004;
    localparam logic [11:0] ADDR_STATUS         = 12'h008;
    localparam logic [11:0] ADDR_BLOCK_INTERVAL = 12'h00C;
    localparam logic [11:0] ADDR_CODE_PERIOD    = 12'h010;
    localparam logic [11:0] ADDR_THRESHOLD      = 12'h014;
    localparam logic [11:0] ADDR_BLOCK_CYCLES   = 12'h050;
    localparam logic [11:0] ADDR_LATENCY        = 12'h054;
    localparam logic [11:0] ADDR_ZOOM_PHASE0    = 12'h080;

    // ID fields of release 1.2
    localparam logic [15:0] ID_BLOCK          = 16'hE5AC;
    localparam logic [7:0]  ID_MAJOR          = 8'd1;
    localparam logic [3:0]  ID_MINOR          = 4'd2;
    localparam logic [3:0]  ID_METAL_REVISION = 4'd0;

    // Commands and results
    localparam int OP_CAPTURE = 1;
    localparam int OP_REPLICA = 2;
    localparam int OP_SEARCH  = 3;
    localparam int OP_ZOOM    = 4;

    localparam int RESULT_NONE       = 0;
    localparam int RESULT_DONE       = 1;
    localparam int RESULT_BIST       = 2;
    localparam int RESULT_REFUSED    = 3;
    localparam int RESULT_CORE_RESET = 6;

    // Schedule figures from the specification
    localparam int LATENCY_CYCLES = 294;
    localparam int LATENCY_LIMIT  = 296;
    localparam int BLOCK_PERIOD   = 512;

    // Abort timing from the interface
    localparam int DRAIN_CYCLES         = 1024;
    localparam int BIST_ABORT_CYCLES    = 1050;
    localparam int BIST_ABORT_TOLERANCE = 50;

    localparam logic [43:0] REGISTER_LIST_END = 44'hFFF00000000;
    localparam logic [43:0] REGISTER_FILL     = 44'hEEEEEEEEEEE;
    localparam logic [71:0] WORD_FILL         = 72'h7F0000000000000000;

    // Time after rst_n rises in which a refused COMMAND write is retried
    localparam real COMMAND_REFUSAL_NS = 400.0;

    localparam int RESET_CORE = 0;
    localparam int RESET_APB  = 1;
    localparam int RESET_BOTH = 2;

    // Run settings
    string test_name = "";
    string case_name = "";
    int seed = 1;
    int max_errors = 1;
    real clk_period_ns = 8.696;
    real pclk_period_ns = 20.0;
    real pclk_phase_ns = 3.1;
    real watchdog_ns = 6.0e6;
    logic watchdog_given = 1'b0;
    logic settings_ready = 1'b0;
    logic checks_armed = 1'b0;
    logic finished = 1'b0;

    // Ports
    logic        clk = 1'b0;
    logic        rst_n = 1'b1;
    logic        pclk = 1'b0;
    logic        presetn = 1'b1;
    logic        scan_en = 1'b0;
    logic        test_mode = 1'b0;
    logic [7:0]  scan_in = 8'h0;
    wire  [7:0]  scan_out;
    logic        sample_valid = 1'b0;
    logic [3:0]  sample_i = 4'h0;
    logic [3:0]  sample_q = 4'h0;
    logic        replica_valid = 1'b0;
    logic [3:0]  replica_i = 4'h0;
    logic [3:0]  replica_q = 4'h0;
    wire         replica_ready;
    wire  [69:0] cand_data;
    wire         cand_valid;
    logic        cand_ready = 1'b0;
    logic        apb_psel = 1'b0;
    logic        apb_penable = 1'b0;
    logic        apb_pwrite = 1'b0;
    logic [11:0] apb_paddr = 12'h0;
    logic [31:0] apb_pwdata = 32'h0;
    wire  [31:0] apb_prdata;
    wire         apb_pready;
    wire         apb_pslverr;
    logic        bist_en = 1'b0;
    logic [3:0]  bist_sel = 4'h0;
    logic [8:0]  bist_addr = 9'h0;
    logic [63:0] bist_wdata = 64'h0;
    logic [63:0] bist_mask = 64'h0;
    logic        bist_men = 1'b0;
    logic        bist_wen = 1'b0;
    logic        bist_ren = 1'b0;
    wire  [63:0] bist_rdata;

    e5_acq dut (
        .clk           (clk),
        .rst_n         (rst_n),
        .pclk          (pclk),
        .presetn       (presetn),
        .scan_en       (scan_en),
        .test_mode     (test_mode),
        .scan_in       (scan_in),
        .scan_out      (scan_out),
        .sample_valid  (sample_valid),
        .sample_i      (sample_i),
        .sample_q      (sample_q),
        .replica_valid (replica_valid),
        .replica_i     (replica_i),
        .replica_q     (replica_q),
        .replica_ready (replica_ready),
        .cand_data     (cand_data),
        .cand_valid    (cand_valid),
        .cand_ready    (cand_ready),
        .apb_psel      (apb_psel),
        .apb_penable   (apb_penable),
        .apb_pwrite    (apb_pwrite),
        .apb_paddr     (apb_paddr),
        .apb_pwdata    (apb_pwdata),
        .apb_prdata    (apb_prdata),
        .apb_pready    (apb_pready),
        .apb_pslverr   (apb_pslverr),
        .bist_en       (bist_en),
        .bist_sel      (bist_sel),
        .bist_addr     (bist_addr),
        .bist_wdata    (bist_wdata),
        .bist_mask     (bist_mask),
        .bist_men      (bist_men),
        .bist_wen      (bist_wen),
        .bist_ren      (bist_ren),
        .bist_rdata    (bist_rdata)
    );

    e5_acq_port_checks port_checks (
        .armed         (checks_armed),
        .clk           (clk),
        .rst_n         (rst_n),
        .pclk          (pclk),
        .presetn       (presetn),
        .replica_valid (replica_valid),
        .replica_ready (replica_ready),
        .cand_data     (cand_data),
        .cand_valid    (cand_valid),
        .cand_ready    (cand_ready),
        .apb_psel      (apb_psel),
        .apb_penable   (apb_penable),
        .apb_prdata    (apb_prdata),
        .apb_pready    (apb_pready),
        .apb_pslverr   (apb_pslverr),
        .bist_rdata    (bist_rdata)
    );

    logic bist_checking = 1'b0;

    e5_acq_bist_reference bist_reference (
        .armed      (bist_checking),
        .clk        (clk),
        .rst_n      (rst_n),
        .bist_sel   (bist_sel),
        .bist_addr  (bist_addr),
        .bist_wdata (bist_wdata),
        .bist_mask  (bist_mask),
        .bist_men   (bist_men),
        .bist_wen   (bist_wen),
        .bist_ren   (bist_ren),
        .bist_rdata (bist_rdata)
    );

    // Random numbers, one stream per process
    function automatic logic [31:0] next_random(input logic [31:0] state);
        logic [31:0] x;
        x = state;
        x = x ^ (x << 13);
        x = x ^ (x >> 17);
        x = x ^ (x << 5);
        return x;
    endfunction

    logic [31:0] main_state = 32'h1;

    function automatic int random_below(input int limit);
        main_state = next_random(main_state);
        return int'(main_state % limit);
    endfunction

    function automatic real random_fraction();
        return random_below(1000) / 1000.0;
    endfunction

    function automatic logic [31:0] random_word();
        main_state = next_random(main_state);
        return main_state;
    endfunction

    // Errors and end of run
    int errors = 0;
    longint cycle = 0;
    real clk_edge_ns = 0.0;

    function automatic int total_errors();
        return errors + port_checks.error_count + bist_reference.error_count;
    endfunction

    task automatic fail(input string text);
        errors++;
        $display("ERROR %0.3f ns, cycle %0d: %s", $realtime, cycle, text);
    endtask

    // Text choice without the padding that ?: gives string literals of unequal length
    function automatic string pick(input logic condition, input string chosen, input string other);
        if (condition)
            return chosen;
        return other;
    endfunction

    task automatic stop_with_failure();
        if (!finished) begin
            finished = 1'b1;
            $display("BENCH FAIL (%0d errors in run %s)", total_errors(), test_name);
            $finish;
        end
    endtask

    always @(posedge clk) begin
        cycle++;
        clk_edge_ns = $realtime;
        if (total_errors() >= max_errors)
            stop_with_failure();
    end

    // Random streams and pclk phase of a seed, set at the start of the run and again at
    // each fresh power-on within it
    task automatic seed_streams(input int stream_seed);
        int phase_step;
        main_state = 32'h9E3779B9 ^ (32'(stream_seed) * 32'h01000193);
        if (main_state == 0)
            main_state = 32'h1;
        sample_state = next_random(main_state ^ 32'h5A5A0001);
        replica_state = next_random(main_state ^ 32'h5A5A0002);
        ready_state = next_random(main_state ^ 32'h5A5A0003);

        // pclk phase is a non-integer number of ns and moves with the seed
        phase_step = random_below(97);
        pclk_phase_ns = 1.37 + 0.1873 * phase_step;
    endtask

    // Settings and clocks
    logic clocks_on = 1'b0;

    initial begin
        void'($value$plusargs("test=%s", test_name));
        void'($value$plusargs("seed=%d", seed));
        void'($value$plusargs("max_errors=%d", max_errors));
        void'($value$plusargs("period_ns=%f", clk_period_ns));
        watchdog_given = $value$plusargs("watchdog_ns=%f", watchdog_ns);
        if (!$value$plusargs("case=%s", case_name))
            case_name = "";
        seed_streams(seed);
        clocks_on = 1'b1;
        settings_ready = 1'b1;
    end

    // Both clocks start when clocks_on rises, clk at its first half period and pclk after its
    // phase. When clocks_on falls each clock stops low at its next edge.
    initial forever begin
        wait (clocks_on);
        while (clocks_on) begin
            #(clk_period_ns / 2.0);
            clk = clocks_on ? ~clk : 1'b0;
        end
    end

    initial forever begin
        wait (clocks_on);
        #(pclk_phase_ns);
        while (clocks_on) begin
            #(pclk_period_ns / 2.0);
            pclk = clocks_on ? ~pclk : 1'b0;
        end
    end

    // The watchdog counts from the start of the run and again from that of each further part
    real part_start_ns = 0.0;

    initial begin
        wait (settings_ready);
        while ($realtime < part_start_ns + watchdog_ns)
            wait_until(part_start_ns + watchdog_ns);
        fail($sformatf("watchdog expired %0.0f ns after the start of the part", watchdog_ns));
        stop_with_failure();
    end

    task automatic wait_until(input real time_ns);
        if (time_ns > $realtime)
            #(time_ns - $realtime);
    endtask

    task automatic clk_cycles(input int count);
        repeat (count) @(posedge clk);
    endtask

    // Number of clk edges up to and including time_ns, read less than a clk period later
    function automatic longint edges_until(input real time_ns);
        return clk_edge_ns > time_ns ? cycle - 1 : cycle;
    endfunction

    task automatic pclk_cycles(input int count);
        repeat (count) @(posedge pclk);
    endtask

    // Tasks change synchronous inputs 1 ns after the clock edge, never at it. Verilator
    // turns a nonblocking assignment in a resumed task into a plain write, so an input
    // written at the edge can reach some flops at that edge and others one edge later.
    localparam real DRIVE_DELAY_NS = 1.0;

    task automatic after_clk_edge();
        @(posedge clk);
        #(DRIVE_DELAY_NS);
    endtask

    // A change of an asynchronous input lands inside a clk cycle, never on an edge
    task automatic mid_clk_cycle();
        @(posedge clk);
        #(clk_period_ns * (0.2 + 0.6 * random_fraction()));
    endtask

    // ------------------------------------------------------------------
    // Case files
    // ------------------------------------------------------------------

    logic [43:0] registers_search [0:127];
    logic [43:0] registers_zoom [0:127];
    logic [8:0]  record_samples [0:8191];
    logic [8:0]  replica_samples [0:255];
    logic [71:0] words_search [0:15];
    logic [71:0] words_zoom [0:15];
    int search_count = 0;
    int zoom_count = 0;
    logic case_has_zoom = 1'b0;
    int case_interval = 128;
    string loaded_case = "";

    function automatic logic file_exists(input string path);
        int handle;
        handle = $fopen(path, "r");
        if (handle == 0)
            return 1'b0;
        $fclose(handle);
        return 1'b1;
    endfunction

    task automatic read_register_list(input string path, input logic zoom);
        int count;
        logic [43:0] entry;
        for (int i = 0; i < 128; i++) begin
            if (zoom)
                registers_zoom[i] = REGISTER_FILL;
            else
                registers_search[i] = REGISTER_FILL;
        end
        if (zoom)
            $readmemh(path, registers_zoom);
        else
            $readmemh(path, registers_search);
        count = -1;
        for (int i = 0; i < 128; i++) begin
            entry = zoom ? registers_zoom[i] : registers_search[i];
            if (entry == REGISTER_LIST_END)
                count = i;
            if (entry == REGISTER_LIST_END || entry == REGISTER_FILL)
                break;
        end
        if (count < 0)
            fail($sformatf("%s has no end line %h", path, REGISTER_LIST_END));
    endtask

    task automatic read_word_list(input string path, input logic zoom, output int count);
        logic [71:0] entry;
        for (int i = 0; i < 16; i++) begin
            if (zoom)
                words_zoom[i] = WORD_FILL;
            else
                words_search[i] = WORD_FILL;
        end
        if (zoom)
            $readmemh(path, words_zoom);
        else
            $readmemh(path, words_search);
        count = -1;
        for (int i = 0; i < 16; i++) begin
            entry = zoom ? words_zoom[i] : words_search[i];
            if (entry[71])
                count = i;
            if (entry[71] || entry[70])
                break;
        end
        if (count < 0) begin
            fail($sformatf("%s has no end line", path));
            count = 0;
        end else if (count > 8) begin
            fail($sformatf("%s lists %0d words, a list holds at most 8", path, count));
        end
    endtask

    task automatic load_case(input string name);
        string folder;
        folder = {"tests/cases/", name, "/"};
        for (int i = 0; i < 8192; i++)
            record_samples[i] = 9'h100;
        for (int i = 0; i < 256; i++)
            replica_samples[i] = 9'h100;
        zoom_count = 0;
        search_count = 0;
        case_has_zoom = 1'b0;

        if (!file_exists({folder, "regs.hex"}) || !file_exists({folder, "samples.hex"}) ||
            !file_exists({folder, "replica.hex"}) || !file_exists({folder, "search.hex"})) begin
            fail($sformatf("case %s is incomplete: regs.hex, samples.hex, replica.hex and search.hex are needed", name));
            stop_with_failure();
            return;
        end
        read_register_list({folder, "regs.hex"}, 1'b0);
        $readmemh({folder, "samples.hex"}, record_samples);
        $readmemh({folder, "replica.hex"}, replica_samples);
        read_word_list({folder, "search.hex"}, 1'b0, search_count);
        if (file_exists({folder, "zoom.hex"}) && file_exists({folder, "zoom_regs.hex"})) begin
            case_has_zoom = 1'b1;
            read_register_list({folder, "zoom_regs.hex"}, 1'b1);
            read_word_list({folder, "zoom.hex"}, 1'b1, zoom_count);
        end
        for (int i = 0; i < 8192; i++)
            if (record_samples[i][8]) begin
                fail($sformatf("case %s: samples.hex is short, sample %0d missing", name, i));
                break;
            end
        for (int i = 0; i < 256; i++)
            if (replica_samples[i][8]) begin
                fail($sformatf("case %s: replica.hex is short, sample %0d missing", name, i));
                break;
            end

        case_interval = 128;
        for (int i = 0; i < 128 && registers_search[i] != REGISTER_LIST_END; i++)
            if (registers_search[i][43:32] == ADDR_BLOCK_INTERVAL)
                case_interval = int'(registers_search[i][16:0]);
        if (case_interval < 128 || case_interval > 1024)
            fail($sformatf("case %s: block interval %0d is outside 128 to 1024", name, case_interval));
        loaded_case = name;
        $display("case %s: interval %0d, %0d search words, %0d zoom words%s", name, case_interval,
                 search_count, zoom_count, pick(case_has_zoom, "", ", no zoom pass"));
    endtask

    // ------------------------------------------------------------------
    // APB master
    // ------------------------------------------------------------------

    real setup_edge_ns = 0.0;
    real access_edge_ns = 0.0;

    // With start_now the setup phase begins at once, in the middle of a pclk cycle
    task automatic apb_transfer(input logic write, input logic [11:0] address, input logic [31:0] data,
                                input logic start_now, output logic [31:0] read_data, output logic error);
        logic [31:0] filler;
        filler = random_word();
        if (start_now) begin
            apb_psel = 1'b1;
            apb_penable = 1'b0;
            apb_pwrite = write;
            apb_paddr = address;
            apb_pwdata = write ? data : filler;
        end else begin
            @(posedge pclk);
            #(DRIVE_DELAY_NS);
            apb_psel <= 1'b1;
            apb_penable <= 1'b0;
            apb_pwrite <= write;
            apb_paddr <= address;
            apb_pwdata <= write ? data : filler;
        end
        @(posedge pclk);
        setup_edge_ns = $realtime;
        #(DRIVE_DELAY_NS);
        apb_penable <= 1'b1;
        @(posedge pclk);
        access_edge_ns = $realtime;
        read_data = apb_prdata;
        error = apb_pslverr;
        #(DRIVE_DELAY_NS);
        apb_psel <= 1'b0;
        apb_penable <= 1'b0;
        apb_pwrite <= 1'b0;
    endtask

    task automatic apb_write(input logic [11:0] address, input logic [31:0] data, output logic error);
        logic [31:0] ignored;
        apb_transfer(1'b1, address, data, 1'b0, ignored, error);
    endtask

    task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
        logic error;
        apb_transfer(1'b0, address, 32'h0, 1'b0, data, error);
        if (error)
            fail($sformatf("read of 0x%03h got apb_pslverr", address));
    endtask

    task automatic write_expect(input logic [11:0] address, input logic [31:0] data,
                                input logic refused, input string what);
        logic error;
        apb_write(address, data, error);
        if (error !== refused)
            fail($sformatf("%s: write of 0x%08h to 0x%03h %s", what, data, address,
                           pick(refused, "was taken, apb_pslverr expected", "got apb_pslverr")));
    endtask

    task automatic read_expect(input logic [11:0] address, input logic [31:0] expected, input string what);
        logic [31:0] data;
        apb_read(address, data);
        if (data !== expected)
            fail($sformatf("%s: 0x%03h reads 0x%08h, expected 0x%08h", what, address, data, expected));
    endtask

    // ------------------------------------------------------------------
    // STATUS
    // ------------------------------------------------------------------

    function automatic string status_text(input logic [31:0] status);
        return $sformatf("STATUS 0x%08h (busy %0d core_reset %0d record %0d replica %0d waiting %0d result %0d tag %0d count %0d)",
                         status, status[0], status[1], status[2], status[3], status[4],
                         status[11:8], status[15:12], status[19:16]);
    endfunction

    task automatic read_status(output logic [31:0] status);
        apb_read(ADDR_STATUS, status);
        if ((status & ~32'h000FFF1F) != 0)
            fail($sformatf("unused STATUS bits set: %s", status_text(status)));
    endtask

    task automatic expect_status(input logic [31:0] status, input int busy, input int core_reset,
                                 input int record, input int replica, input int result, input string what);
        if ((busy >= 0 && status[0] != busy[0]) || (core_reset >= 0 && status[1] != core_reset[0]) ||
            (record >= 0 && status[2] != record[0]) || (replica >= 0 && status[3] != replica[0]) ||
            (result >= 0 && int'(status[11:8]) != result))
            fail($sformatf("%s: %s, expected busy %0d core_reset %0d record %0d replica %0d result %0d (-1 is any)",
                           what, status_text(status), busy, core_reset, record, replica, result));
    endtask

    task automatic wait_idle(input int max_cycles, input string what, output logic [31:0] status);
        longint limit;
        limit = cycle + max_cycles;
        forever begin
            read_status(status);
            if (!status[0])
                return;
            if (cycle > limit) begin
                fail($sformatf("%s did not complete within %0d cycles: %s", what, max_cycles, status_text(status)));
                return;
            end
            pclk_cycles(8);
        end
    endtask

    // ------------------------------------------------------------------
    // Sample port
    // ------------------------------------------------------------------

    typedef enum int {SAMPLES_OFF, SAMPLES_NOISE, SAMPLES_RECORD, SAMPLES_STEADY, SAMPLES_HELD} sample_mode_t;

    sample_mode_t sample_mode = SAMPLES_OFF;
    int sample_gap_percent = 0;
    int strobe_count = 0;

    // The driver counts clk edges itself, so a record can start at an exact edge. It also
    // notes the edge that samples the last strobe of the record.
    longint sample_edges = 0;
    longint record_start_edge = 0;
    longint record_last_edge = 0;

    // A burst of strobes with noise, sent ahead of any other mode
    int burst_strobes = 0;
    logic [31:0] sample_state = 32'h1;

    // Strobes between blocks carry noise, which the capture must not store
    function automatic logic [7:0] strobe_value(input int strobe, input logic [7:0] filler);
        int block;
        int offset;
        block = strobe / case_interval;
        offset = strobe % case_interval;
        if (block < 64 && offset < 128)
            return record_samples[128 * block + offset][7:0];
        return filler;
    endfunction

    always @(posedge clk) begin
        sample_state = next_random(sample_state);
        sample_edges++;
        if (sample_mode == SAMPLES_HELD && sample_edges >= record_start_edge)
            sample_mode = SAMPLES_RECORD;
        if (burst_strobes > 0) begin
            sample_valid <= 1'b1;
            {sample_q, sample_i} <= sample_state[15:8];
            burst_strobes--;
        end else case (sample_mode)
            SAMPLES_STEADY: begin
                sample_valid <= 1'b1;
                {sample_q, sample_i} <= sample_state[15:8];
            end
            SAMPLES_NOISE: begin
                sample_valid <= sample_state[0];
                {sample_q, sample_i} <= sample_state[15:8];
            end
            SAMPLES_RECORD: begin
                if (int'(sample_state[31:16] % 100) < sample_gap_percent) begin
                    sample_valid <= 1'b0;
                    {sample_q, sample_i} <= sample_state[15:8];
                end else begin
                    sample_valid <= 1'b1;
                    {sample_q, sample_i} <= strobe_value(strobe_count, sample_state[15:8]);
                    strobe_count++;
                    if (strobe_count == 63 * case_interval + 128)
                        record_last_edge = sample_edges + 1;
                end
            end
            default: begin
                sample_valid <= 1'b0;
                {sample_q, sample_i} <= 8'h0;
            end
        endcase
    end

    // ------------------------------------------------------------------
    // Replica port
    // ------------------------------------------------------------------

    logic replica_offer = 1'b0;
    logic replica_noise = 1'b0;
    logic replica_allowed = 1'b0;
    int replica_stall_percent = 0;
    int replica_taken = 0;
    logic replica_ready_reported = 1'b0;
    logic [31:0] replica_state = 32'h1;

    // A switch between offer and noise passes through a cycle with both off
    always @(posedge clk) begin
        replica_state = next_random(replica_state);
        if (checks_armed && rst_n && replica_ready === 1'b1 && !(replica_allowed && replica_taken < 256)) begin
            if (!replica_ready_reported)
                fail($sformatf("replica_ready is high with %0s", pick(replica_allowed, "256 samples taken",
                                                                       "no replica load running")));
            replica_ready_reported = 1'b1;
        end else begin
            replica_ready_reported = 1'b0;
        end
        if (checks_armed && rst_n && replica_valid && replica_ready) begin
            if (!replica_allowed)
                fail("replica sample taken while no replica load runs");
            else if (replica_taken >= 256)
                fail("replica port took more than 256 samples");
            replica_taken++;
        end

        if (replica_valid && !replica_ready && (replica_offer || replica_noise)) begin
            // held until taken
        end else if (replica_offer && replica_taken < 256) begin
            if (int'(replica_state[31:16] % 100) < replica_stall_percent) begin
                replica_valid <= 1'b0;
                {replica_q, replica_i} <= replica_state[15:8];
            end else begin
                replica_valid <= 1'b1;
                {replica_q, replica_i} <= replica_samples[replica_taken][7:0];
            end
        end else if (replica_offer || replica_noise) begin
            replica_valid <= replica_state[0];
            {replica_q, replica_i} <= replica_state[15:8];
        end else begin
            replica_valid <= 1'b0;
        end
    end

    task automatic replica_stop();
        replica_offer = 1'b0;
        replica_noise = 1'b0;
        clk_cycles(3);
    endtask

    task automatic replica_start_offer();
        replica_stop();
        replica_taken = 0;
        replica_allowed = 1'b1;
        replica_offer = 1'b1;
    endtask

    // ------------------------------------------------------------------
    // Candidate port
    // ------------------------------------------------------------------

    typedef enum int {READY_LOW, READY_HIGH, READY_RANDOM, READY_POP} ready_mode_t;

    ready_mode_t ready_mode = READY_HIGH;
    int ready_percent = 70;
    logic [31:0] ready_state = 32'h1;

    logic [69:0] expected_words [0:1023];
    logic        expected_free_tag [0:1023];
    int expected_head = 0;
    int expected_tail = 0;
    int words_received = 0;
    int free_tag_seen = -1;
    int pop_remaining = 0;
    logic stray_reported = 1'b0;

    task automatic take_candidate(input logic [69:0] word);
        logic [69:0] expected;
        logic [69:0] compare_mask;
        expected = expected_words[expected_head % 1024];
        compare_mask = {70{1'b1}};
        if (expected_free_tag[expected_head % 1024]) begin
            compare_mask[67:64] = 4'h0;
            free_tag_seen = int'(word[67:64]);
        end
        if ((word & compare_mask) !== (expected & compare_mask))
            fail($sformatf("candidate %0d: expected %h, seen %h (tag %0d, rank %0d, power %0d, K %0d, lag/bin %0d/%0d)",
                           words_received, expected, word, word[67:64], word[6:4], word[63:41],
                           word[40:24], word[23:16], word[15:10]));
        expected_head++;
        words_received++;
        if (pop_remaining > 0)
            pop_remaining--;
    endtask

    always @(posedge clk) begin
        ready_state = next_random(ready_state);
        if (checks_armed && rst_n) begin
            if (cand_valid && expected_head == expected_tail) begin
                if (!stray_reported)
                    fail($sformatf("cand_valid with no candidate expected, cand_data %h", cand_data));
                stray_reported = 1'b1;
            end else if (cand_valid && cand_ready) begin
                take_candidate(cand_data);
            end
            if (!cand_valid)
                stray_reported = 1'b0;
        end
        case (ready_mode)
            READY_LOW:    cand_ready <= 1'b0;
            READY_RANDOM: cand_ready <= int'(ready_state[31:16] % 100) < ready_percent;
            READY_POP:    cand_ready <= pop_remaining > 0;
            default:      cand_ready <= 1'b1;
        endcase
    end

    // Clk edges and times at which words are taken, counted like cycle. Runs that time an
    // input against a word clear take_first_edge before the pass.
    longint take_edges = 0;
    longint take_first_edge = -1;
    longint take_last_edge = -1;
    real take_first_ns = 0.0;

    always @(posedge clk) begin
        take_edges++;
        if (rst_n && cand_valid === 1'b1 && cand_ready === 1'b1) begin
            if (take_first_edge < 0) begin
                take_first_edge = take_edges;
                take_first_ns = $realtime;
            end
            take_last_edge = take_edges;
        end
    end

    task automatic expect_words(input logic zoom, input int tag, input logic tag_free);
        int count;
        logic [69:0] word;
        count = zoom ? zoom_count : search_count;
        for (int i = 0; i < count; i++) begin
            word = zoom ? words_zoom[i][69:0] : words_search[i][69:0];
            word[67:64] = 4'(tag);
            expected_words[expected_tail % 1024] = word;
            expected_free_tag[expected_tail % 1024] = tag_free;
            expected_tail++;
        end
    endtask

    task automatic wait_drained(input int max_cycles, input string what);
        longint limit;
        limit = cycle + max_cycles;
        while (expected_head != expected_tail && cycle < limit)
            @(posedge clk);
        if (expected_head != expected_tail)
            fail($sformatf("%s: %0d candidate words did not arrive within %0d cycles",
                           what, expected_tail - expected_head, max_cycles));
    endtask

    task automatic pop_words(input int count);
        longint limit;
        limit = cycle + 1000;
        pop_remaining = count;
        ready_mode = READY_POP;
        while (pop_remaining > 0 && cycle < limit)
            @(posedge clk);
        if (pop_remaining > 0)
            fail($sformatf("%0d of %0d words could not be taken", pop_remaining, count));
        pop_remaining = 0;
        ready_mode = READY_LOW;
        clk_cycles(2);
    endtask

    // ------------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------------

    int next_tag = 0;
    logic tag_known = 1'b1;
    longint reset_fall_cycle = 0;

    // Set where the bench aborts a running command with presetn or bist_en
    longint abort_cycle = -100000;

    task automatic assert_resets(input int kind);
        if (kind != RESET_APB) begin
            rst_n = 1'b0;
            replica_allowed = 1'b0;
            expected_head = expected_tail;
            next_tag = 0;
            tag_known = 1'b1;
        end
        if (kind != RESET_CORE)
            presetn = 1'b0;
        reset_fall_cycle = cycle;
    endtask

    task automatic release_resets(input int kind);
        if (kind != RESET_APB)
            rst_n = 1'b1;
        if (kind != RESET_CORE)
            presetn = 1'b1;
        if (kind == RESET_APB)
            replica_allowed = 1'b0;
    endtask

    task automatic reset_pulse(input int kind, input real length_ns);
        mid_clk_cycle();
        assert_resets(kind);
        #(length_ns);
        release_resets(kind);
    endtask

    // Both sides are given time to fill their synchronizers before the next command
    task automatic settle();
        pclk_cycles(40);
    endtask

    task automatic power_on();
        #1;
        rst_n = 1'b0;
        presetn = 1'b0;
        #100;
        checks_armed = 1'b1;
        #(150.0 + 10.0 * random_fraction());
        rst_n = 1'b1;
        #(3.7 * random_fraction());
        presetn = 1'b1;
        settle();
    endtask

    // ------------------------------------------------------------------
    // Commands
    // ------------------------------------------------------------------

    task automatic apply_registers(input logic zoom);
        logic [43:0] entry;
        for (int i = 0; i < 128; i++) begin
            entry = zoom ? registers_zoom[i] : registers_search[i];
            if (entry == REGISTER_LIST_END || entry == REGISTER_FILL)
                break;
            write_expect(entry[43:32], entry[31:0], 1'b0, $sformatf("case %s register", loaded_case));
        end
    endtask

    // Command write and completion seen in STATUS, the marks of the power window
    real capture_start_ns = 0.0;
    real capture_end_ns = 0.0;
    real replica_start_ns = 0.0;
    real replica_end_ns = 0.0;

    // Strobes are numbered from the first one after the core takes the command, which is
    // within 10 cycles of the write. A command written during the drain after an abort is
    // taken 1,024 cycles after the abort instead. We then keep noise strobes going until four
    // cycles before that and start the record 16 cycles after it, so a command taken early or
    // late shifts the record.
    task automatic capture_begin();
        longint drain_end;
        drain_end = abort_cycle + DRAIN_CYCLES;
        sample_mode = SAMPLES_NOISE;
        clk_cycles(40);
        if (cycle + 40 < drain_end) begin
            write_expect(ADDR_COMMAND, OP_CAPTURE, 1'b0, "capture command after an abort");
            capture_start_ns = $realtime;
            while (cycle < drain_end - 4)
                @(posedge clk);
            sample_mode = SAMPLES_OFF;
        end else begin
            sample_mode = SAMPLES_OFF;
            clk_cycles(4);
            write_expect(ADDR_COMMAND, OP_CAPTURE, 1'b0, "capture command");
            capture_start_ns = $realtime;
            clk_cycles(16);
        end
        while (cycle < drain_end + 16)
            @(posedge clk);
        strobe_count = 0;
        sample_mode = SAMPLES_RECORD;
    endtask

    task automatic capture_end();
        logic [31:0] status;
        int needed;
        needed = 63 * case_interval + 128;
        wait_idle(needed * 100 / (100 - sample_gap_percent) + 4000, "capture", status);
        capture_end_ns = $realtime;
        sample_mode = SAMPLES_NOISE;
        if (strobe_count < needed)
            fail($sformatf("capture completed after %0d strobes, the record needs %0d", strobe_count, needed));
        expect_status(status, 0, 0, 1, -1, RESULT_DONE, "capture end");
        clk_cycles(16);
        sample_mode = SAMPLES_OFF;
    endtask

    task automatic capture_record();
        capture_begin();
        capture_end();
    endtask

    // During the drain after an abort the port carries noise until shortly before the core
    // may take the command, so a load that starts early takes a sample nobody offered.
    task automatic replica_begin();
        longint drain_end;
        drain_end = abort_cycle + DRAIN_CYCLES;
        replica_stop();
        replica_noise = 1'b1;
        clk_cycles(24);
        if (cycle + 40 < drain_end) begin
            write_expect(ADDR_COMMAND, OP_REPLICA, 1'b0, "replica command after an abort");
            replica_start_ns = $realtime;
            while (cycle < drain_end - 7)
                @(posedge clk);
            replica_start_offer();
        end else begin
            replica_start_offer();
            write_expect(ADDR_COMMAND, OP_REPLICA, 1'b0, "replica command");
            replica_start_ns = $realtime;
        end
    endtask

    task automatic replica_end();
        logic [31:0] status;
        wait_idle(20000, "replica load", status);
        replica_end_ns = $realtime;
        if (replica_taken != 256)
            fail($sformatf("replica load completed after %0d samples, 256 expected", replica_taken));
        expect_status(status, 0, 0, -1, 1, RESULT_DONE, "replica load end");
        replica_stop();
        replica_allowed = 1'b0;
    endtask

    task automatic load_replica();
        replica_begin();
        replica_end();
    endtask

    // Pass bookkeeping
    int pass_tag = 0;
    logic pass_tag_free = 1'b0;
    int pass_count = 0;
    int passes_done = 0;
    int latency_least = 1 << 30;
    int latency_largest = -1;
    int block_cycles_largest = -1;
    real pass_start_ns = 0.0;
    real pass_end_ns = 0.0;

    task automatic start_pass(input int opcode);
        write_expect(ADDR_COMMAND, opcode, 1'b0, pick(opcode == OP_ZOOM, "zoom command", "search command"));
        note_pass_start(opcode);
    endtask

    task automatic note_pass_start(input int opcode);
        logic zoom;
        zoom = opcode == OP_ZOOM;
        pass_start_ns = $realtime;
        pass_count = zoom ? zoom_count : search_count;
        pass_tag = next_tag;
        pass_tag_free = !tag_known;
        free_tag_seen = -1;
        expect_words(zoom, next_tag, !tag_known);
        next_tag = (next_tag + 1) % 16;
    endtask

    // A pass that the bench lets run without expecting its words
    task automatic start_pass_unchecked(input int opcode);
        write_expect(ADDR_COMMAND, opcode, 1'b0, "pass command");
        next_tag = (next_tag + 1) % 16;
    endtask

    task automatic check_schedule_registers();
        logic [31:0] latency;
        logic [31:0] block_cycles;
        int least;
        int largest;
        apb_read(ADDR_LATENCY, latency);
        apb_read(ADDR_BLOCK_CYCLES, block_cycles);
        least = int'(latency[8:0]);
        largest = int'(latency[24:16]);
        if ((latency & ~32'h01FF01FF) != 0)
            fail($sformatf("LATENCY 0x%08h has unused bits set", latency));
        if (least != largest)
            fail($sformatf("LATENCY varies between blocks: least %0d, largest %0d", least, largest));
        if (largest > LATENCY_LIMIT || least != LATENCY_CYCLES)
            fail($sformatf("LATENCY least %0d largest %0d, the schedule fixes %0d (limit %0d)",
                           least, largest, LATENCY_CYCLES, LATENCY_LIMIT));
        if ((block_cycles & ~32'h0000FFFF) != 0 || int'(block_cycles) != BLOCK_PERIOD)
            fail($sformatf("BLOCK_CYCLES 0x%08h, %0d expected", block_cycles, BLOCK_PERIOD));
        if (least < latency_least)
            latency_least = least;
        if (largest > latency_largest)
            latency_largest = largest;
        if (int'(block_cycles[15:0]) > block_cycles_largest)
            block_cycles_largest = int'(block_cycles[15:0]);
    endtask

    task automatic check_pass_status(input logic [31:0] status);
        expect_status(status, 0, 0, 1, 1, RESULT_DONE, "pass end");
        if (status[4])
            fail($sformatf("waiting still set at the end of a pass: %s", status_text(status)));
        if (int'(status[19:16]) != pass_count)
            fail($sformatf("STATUS count %0d, the list holds %0d", status[19:16], pass_count));
        if (!pass_tag_free && int'(status[15:12]) != pass_tag)
            fail($sformatf("STATUS pass tag %0d, expected %0d", status[15:12], pass_tag));
        if (pass_tag_free) begin
            pass_tag = int'(status[15:12]);
            next_tag = (pass_tag + 1) % 16;
            tag_known = 1'b1;
        end
        check_schedule_registers();
        passes_done++;
    endtask

    task automatic finish_pass(input logic drain);
        logic [31:0] status;
        wait_idle(45000, "pass", status);
        pass_end_ns = $realtime;
        check_pass_status(status);
        if (drain) begin
            wait_drained(4000, "pass end");
            if (pass_tag_free && free_tag_seen >= 0 && free_tag_seen != pass_tag)
                fail($sformatf("words carry tag %0d, STATUS shows %0d", free_tag_seen, pass_tag));
        end
    endtask

    task automatic run_case(input string name, input logic with_zoom);
        load_case(name);
        apply_registers(1'b0);
        capture_record();
        load_replica();
        start_pass(OP_SEARCH);
        finish_pass(1'b1);
        if (with_zoom && case_has_zoom) begin
            apply_registers(1'b1);
            start_pass(OP_ZOOM);
            finish_pass(1'b1);
        end
    endtask

    // ------------------------------------------------------------------
    // Commands at the earliest cycle, and status between completions
    // ------------------------------------------------------------------

    localparam logic [31:0] LATENCY_OF_A_PASS = {7'd0, 9'(LATENCY_CYCLES), 7'd0, 9'(LATENCY_CYCLES)};

    // What the last completed command left in STATUS, LATENCY and BLOCK_CYCLES. The APB
    // side takes them from the core only when a command completes.
    logic [31:0] held_status = 32'h0;
    logic [31:0] held_latency = 32'h0;
    logic [31:0] held_block_cycles = 32'h0;

    task automatic note_held_status();
        read_status(held_status);
        apb_read(ADDR_LATENCY, held_latency);
        apb_read(ADDR_BLOCK_CYCLES, held_block_cycles);
    endtask

    // While a command runs, result, tag and count are those of the last completed one. While
    // the core is idle, every bit of STATUS holds.
    task automatic check_held_status(input string what, input logic running);
        logic [31:0] status;
        read_status(status);
        if (running && !status[0])
            fail($sformatf("%s: %s, busy expected", what, status_text(status)));
        if (running && status[19:8] !== held_status[19:8])
            fail($sformatf("%s: %s, result %0d tag %0d count %0d of the last completed command expected", what,
                           status_text(status), held_status[11:8], held_status[15:12], held_status[19:16]));
        if (!running && status !== held_status)
            fail($sformatf("%s: %s, expected it to hold at 0x%08h", what, status_text(status), held_status));
        read_expect(ADDR_LATENCY, held_latency, what);
        read_expect(ADDR_BLOCK_CYCLES, held_block_cycles, what);
    endtask

    task automatic hold_completed_pass(input int tag, input int count);
        held_status[11:8] = 4'(RESULT_DONE);
        held_status[15:12] = 4'(tag);
        held_status[19:16] = 4'(count);
        held_latency = LATENCY_OF_A_PASS;
        held_block_cycles = 32'(BLOCK_PERIOD);
    endtask

    // A COMMAND write repeated until the APB side takes it, which is the first transfer
    // after the previous command has completed
    task automatic command_at_once(input int opcode, input string what);
        logic [31:0] ignored;
        logic error;
        longint limit;
        limit = cycle + 80000;
        do
            apb_transfer(1'b1, ADDR_COMMAND, opcode, 1'b0, ignored, error);
        while (error && cycle < limit);
        if (error)
            fail($sformatf("%s: COMMAND still refused after 80000 cycles", what));
    endtask

    // Strobes stay low at the ten clk edges after the access edge of the capture command
    // and the record starts at the eleventh, the first at which the core must count them
    task automatic start_record(input real access_ns);
        strobe_count = 0;
        record_last_edge = 0;
        record_start_edge = edges_until(access_ns) + 10;
        sample_mode = SAMPLES_HELD;
    endtask

    // The strobes of the previous command run on until STATUS shows the core idle, so the
    // capture unit last saw a strobe in its final cycle
    task automatic capture_at_once(input string what);
        logic [31:0] status;
        longint limit;
        limit = cycle + 80000;
        do
            read_status(status);
        while (status[0] && cycle < limit);
        if (status[0])
            fail($sformatf("%s: the core stayed busy for 80000 cycles", what));
        sample_mode = SAMPLES_OFF;
        write_expect(ADDR_COMMAND, OP_CAPTURE, 1'b0, what);
        start_record(access_edge_ns);
    endtask

    // Samples are offered before the command is written, and replica_ready must stay low
    // until the core has taken it
    task automatic replica_at_once(input string what);
        replica_stop();
        replica_taken = 0;
        replica_allowed = 1'b0;
        replica_offer = 1'b1;
        command_at_once(OP_REPLICA, what);
        replica_allowed = 1'b1;
    endtask

    task automatic pass_at_once(input int opcode, input string what);
        command_at_once(opcode, what);
        note_pass_start(opcode);
    endtask

    // Two captures, the replica load, a search, a zoom and a second search, each written in
    // the first transfer that the APB side takes. Strobes and replica samples keep coming
    // while the units that take them are idle, and the second search must still give the
    // case's words. The registers of both passes are set before the first capture.
    task automatic back_to_back();
        int tag;
        int count;
        for (int i = 0; i < 128 && registers_zoom[i] != REGISTER_LIST_END && case_has_zoom; i++)
            if (registers_zoom[i][43:32] < ADDR_ZOOM_PHASE0) begin
                fail($sformatf("case %s: commands at once need zoom registers that set ZOOM_PHASE alone", loaded_case));
                return;
            end
        note_held_status();
        sample_mode = SAMPLES_STEADY;
        clk_cycles(200);

        capture_at_once("capture command");
        check_held_status("first capture running", 1'b1);
        capture_at_once("capture right after a capture");
        check_held_status("second capture running", 1'b1);

        replica_at_once("replica load right after a capture");
        check_held_status("replica load running", 1'b1);

        pass_at_once(OP_SEARCH, "search right after a replica load");
        if (replica_taken != 256)
            fail($sformatf("replica load completed after %0d samples, 256 expected", replica_taken));
        check_held_status("search running", 1'b1);
        tag = pass_tag;
        count = pass_count;

        if (case_has_zoom) begin
            pass_at_once(OP_ZOOM, "zoom right after a search");
            hold_completed_pass(tag, count);
            check_held_status("zoom running", 1'b1);
            tag = pass_tag;
            count = pass_count;
        end

        pass_at_once(OP_SEARCH, "search right after a pass");
        hold_completed_pass(tag, count);
        check_held_status("second search running", 1'b1);
        finish_pass(1'b1);
        sample_mode = SAMPLES_OFF;
        replica_stop();
        replica_allowed = 1'b0;
    endtask

    // The core idles for length cycles with strobes and replica samples offered, and the
    // status of the last command must hold throughout
    task automatic idle_gap(input int length, input string what);
        longint limit;
        note_held_status();
        sample_mode = SAMPLES_STEADY;
        replica_noise = 1'b1;
        limit = cycle + length;
        while (cycle < limit) begin
            pclk_cycles(200);
            check_held_status(what, 1'b0);
        end
        sample_mode = SAMPLES_OFF;
        replica_stop();
    endtask

    // Capture, replica load, search and zoom of a case, each after an idle gap. The search
    // words wait at the port through a gap longer than 2^16 cycles and are then taken one
    // at a time, with a gap after each.
    task automatic run_case_with_gaps(input string name);
        ready_mode = READY_RANDOM;
        load_case(name);
        apply_registers(1'b0);
        idle_gap(20000, "idle before a capture");
        capture_record();
        idle_gap(3000, "idle after a capture");
        load_replica();
        idle_gap(3000, "idle after a replica load");

        ready_mode = READY_LOW;
        start_pass(OP_SEARCH);
        sample_mode = SAMPLES_STEADY;
        replica_noise = 1'b1;
        finish_pass(1'b0);
        idle_gap(70000, "idle with the search words queued");
        for (int i = 0; i < search_count; i++) begin
            pop_words(1);
            idle_gap(1500, "idle between single words");
        end

        if (case_has_zoom) begin
            apply_registers(1'b1);
            idle_gap(3000, "idle before a zoom pass");
            ready_mode = READY_RANDOM;
            start_pass(OP_ZOOM);
            finish_pass(1'b1);
        end
    endtask

    // ------------------------------------------------------------------
    // BIST
    // ------------------------------------------------------------------

    longint bist_rise_cycle = 0;

    // The first request goes out in the eighth cycle after the first one with bist_en high
    task automatic bist_raise();
        after_clk_edge();
        bist_en <= 1'b1;
        bist_men <= 1'b0;
        bist_rise_cycle = cycle;
        clk_cycles(7);
        bist_checking = 1'b1;
    endtask

    task automatic bist_drop();
        clk_cycles(8);
        bist_checking = 1'b0;
        after_clk_edge();
        bist_en <= 1'b0;
        bist_men <= 1'b0;
        bist_wen <= 1'b0;
        bist_ren <= 1'b0;
        clk_cycles(10);
    endtask

    task automatic bist_request(input int select, input logic [8:0] address, input logic write,
                                input logic [63:0] data, input logic [63:0] mask);
        after_clk_edge();
        bist_sel <= 4'(select);
        bist_addr <= address;
        bist_wdata <= data;
        bist_mask <= mask;
        bist_men <= 1'b1;
        bist_wen <= write;
        bist_ren <= !write;
    endtask

    task automatic bist_idle();
        after_clk_edge();
        bist_men <= 1'b0;
        bist_wen <= 1'b0;
        bist_ren <= 1'b0;
        bist_wdata <= {random_word(), random_word()};
    endtask

    function automatic logic [8:0] unused_address_bits(input int select);
        case (select)
            2, 3:    return 9'h1C0;
            4, 5, 6: return 9'h100;
            default: return 9'h000;
        endcase
    endfunction

    // Addresses that the last session used on each port
    logic [8:0] bist_home [0:8];

    // Every port is written and read back, then random traffic follows
    task automatic bist_session(input int random_requests);
        int reads_before [0:8];
        int select;
        int previous;
        for (int s = 0; s < 9; s++) begin
            bist_home[s] = 9'(random_below(512));
            reads_before[s] = bist_reference.checked_reads[s];
        end
        for (int s = 0; s < 9; s++)
            bist_request(s, bist_home[s], 1'b1, {random_word(), random_word()}, {64{1'b1}});
        for (int s = 0; s < 9; s++)
            bist_request(s, bist_home[s] ^ unused_address_bits(s), 1'b0, 64'h0, 64'h0);
        bist_request(5, bist_home[6], 1'b0, 64'h0, 64'h0);
        bist_request(6, bist_home[5], 1'b0, 64'h0, 64'h0);
        for (int s = 0; s < 9; s++)
            bist_request(s, bist_home[s], 1'b1, {random_word(), random_word()}, {random_word(), random_word()});
        bist_request(9 + random_below(7), bist_home[0], 1'b1, {random_word(), random_word()}, {64{1'b1}});
        for (int s = 0; s < 9; s++)
            bist_request(s, bist_home[s], 1'b0, 64'h0, 64'h0);

        // Reads and writes of one port back to back, and reads followed by idle cycles
        for (int s = 0; s < 9; s++) begin
            bist_request(s, bist_home[s] ^ 9'h1, 1'b1, {random_word(), random_word()}, {64{1'b1}});
            bist_request(s, bist_home[s], 1'b0, 64'h0, 64'h0);
            bist_request(s, bist_home[s], 1'b1, {random_word(), random_word()}, {64{1'b1}});
            bist_request(s, bist_home[s] ^ 9'h1, 1'b0, 64'h0, 64'h0);
            bist_request(s, bist_home[s] ^ 9'h1, 1'b1, {random_word(), random_word()}, {64{1'b1}});
            bist_request(s, bist_home[s], 1'b0, 64'h0, 64'h0);
            bist_request(s, bist_home[s] ^ 9'h1, 1'b0, 64'h0, 64'h0);
            bist_idle();
            bist_request(s, bist_home[s], 1'b0, 64'h0, 64'h0);
            repeat (1 + random_below(7))
                bist_idle();
        end

        // Half of the random requests go to the port of the previous one
        previous = 0;
        for (int i = 0; i < random_requests; i++) begin
            select = random_below(10);
            if (select == 9)
                select = 9 + random_below(7);
            if (random_below(2) == 0)
                select = previous;
            previous = select;
            case (random_below(10))
                0, 1, 2, 3:
                    bist_request(select, bist_home[select % 9] ^ 9'(random_below(4)), 1'b1,
                                 {random_word(), random_word()},
                                 random_below(3) == 0 ? {random_word(), random_word()} : {64{1'b1}});
                4, 5, 6, 7, 8:
                    bist_request(select, bist_home[select % 9] ^ 9'(random_below(4)), 1'b0, 64'h0, 64'h0);
                default:
                    bist_idle();
            endcase
        end
        bist_idle();
        clk_cycles(8);
        for (int s = 0; s < 9; s++)
            if (bist_reference.checked_reads[s] == reads_before[s])
                fail($sformatf("bist select %0d returned no checked read", s));
    endtask

    // ------------------------------------------------------------------
    // Reset sweeps across a command crossing
    // ------------------------------------------------------------------

    // The reset falls k clk cycles after the access edge of a replica COMMAND write, for
    // k from -6 to 12. That runs from before the setup phase through the toggle crossing to
    // the start of the load. A core reset starts at k = -14 instead, where the setup phase
    // ends at the fifth pclk edge after rst_n falls. After an APB reset the core
    // drains an aborted load for 1,024 cycles, so those steps wait longer.
    task automatic sweep_resets(input int kind);
        logic [31:0] status_before;
        logic [31:0] status_after;
        logic [31:0] ignored;
        logic [31:0] first_status;
        logic write_error;
        logic read_error;
        real fall_delay;
        real fall_ns;
        real write_setup_ns;
        int setup_edge;
        string what;
        for (int step = kind == RESET_CORE ? -14 : -6; step <= 12; step++) begin
            what = $sformatf("%s reset %0d clk cycles after a replica command",
                             pick(kind == RESET_CORE, "core", pick(kind == RESET_APB, "APB", "double")), step);
            if (kind == RESET_APB)
                write_expect(ADDR_THRESHOLD, 32'h00000100 | 32'(random_below(256)), 1'b0, "THRESHOLD");
            read_status(status_before);
            replica_start_offer();
            fall_delay = 140.0 + (step + 0.1 + 0.8 * random_fraction()) * clk_period_ns;
            @(posedge pclk);
            fork
                begin
                    pclk_cycles(4);
                    apb_transfer(1'b1, ADDR_COMMAND, OP_REPLICA, 1'b0, ignored, write_error);
                    write_setup_ns = setup_edge_ns;
                end
                begin
                    #(fall_delay);
                    assert_resets(kind);
                    fall_ns = $realtime;
                    #(160.0);
                    release_resets(kind);
                    apb_transfer(1'b0, ADDR_STATUS, 32'h0, 1'b1, first_status, read_error);
                end
            join

            // The APB side sees rst_n through a two-stage synchronizer, so a COMMAND write
            // whose setup phase ends at one of the first three pclk edges after the fall, or
            // earlier, may still be taken. It must then end with result 6.
            if (kind == RESET_CORE) begin
                setup_edge = write_setup_ns > fall_ns ? int'($floor((write_setup_ns - fall_ns) / pclk_period_ns)) + 1 : 0;
                $display("%s: setup phase ends at pclk edge %0d after rst_n falls, COMMAND %s", what, setup_edge,
                         pick(write_error, "refused", "taken"));
                if (setup_edge >= 4 && !write_error)
                    fail($sformatf("%s: COMMAND write with its setup phase ending at %0.3f ns, pclk edge %0d after rst_n fell at %0.3f ns, was taken",
                                   what, write_setup_ns, setup_edge, fall_ns));
            end

            // First pclk edge after the release
            if (kind == RESET_CORE && read_error)
                fail($sformatf("%s: read in the first cycle after the reset got apb_pslverr", what));
            if (kind != RESET_CORE && (read_error !== 1'b1 || first_status !== 32'h0))
                fail($sformatf("%s: read in the first cycle after presetn %s and returned 0x%08h, apb_pslverr and 0 expected",
                               what, pick(read_error, "got apb_pslverr", "was taken"), first_status));
            clk_cycles(kind == RESET_APB ? 1100 : 300);
            replica_allowed = 1'b0;
            read_status(status_after);
            case (kind)
                RESET_CORE:
                    expect_status(status_after, 0, 0, 0, 0, write_error ? int'(status_before[11:8]) : RESULT_CORE_RESET, what);
                RESET_APB: begin
                    expect_status(status_after, 0, 0, int'(status_before[2]), -1, RESULT_NONE, what);
                    read_expect(ADDR_THRESHOLD, 32'h0, what);
                end
                default:
                    if (status_after != 32'h0)
                        fail($sformatf("%s: %s, all zero expected", what, status_text(status_after)));
            endcase
            replica_stop();
        end
    endtask

    // A STATUS read, a THRESHOLD write and a COMMAND write, each with its setup phase ending
    // at one pclk edge after presetn rises. At edges 1 and 2 every transfer gets apb_pslverr
    // and does nothing. At edges 3 and 4 STATUS shows core_reset alone and a COMMAND write is
    // refused. Edge 5 is checked after presetn alone only, since after both resets the core's
    // own release decides what it shows.
    task automatic sweep_release(input int kind);
        logic [31:0] status_before;
        logic [31:0] status;
        logic [31:0] data;
        logic [31:0] threshold;
        logic error;
        logic refused;
        int last_edge;
        string what;
        last_edge = kind == RESET_APB ? 5 : 4;
        for (int edge_index = 1; edge_index <= last_edge; edge_index++) begin
            for (int probe = 0; probe < 3; probe++) begin
                what = $sformatf("%s at pclk edge %0d after %s",
                                 pick(probe == 0, "STATUS read", pick(probe == 1, "THRESHOLD write", "COMMAND write")),
                                 edge_index, pick(kind == RESET_APB, "presetn", "both resets"));
                read_status(status_before);
                threshold = 32'h00000100 | 32'(random_below(256));
                refused = edge_index <= 2 || (probe == 2 && edge_index <= 4);
                if (probe == 2) begin
                    replica_stop();
                    replica_noise = refused;
                end

                reset_pulse(kind, 160.0);

                // A load that may start is offered samples from the release on
                if (probe == 2 && !refused) begin
                    replica_taken = 0;
                    replica_allowed = 1'b1;
                    replica_offer = 1'b1;
                end
                if (edge_index > 1)
                    pclk_cycles(edge_index - 2);
                case (probe)
                    0:       apb_transfer(1'b0, ADDR_STATUS, 32'h0, edge_index == 1, data, error);
                    1:       apb_transfer(1'b1, ADDR_THRESHOLD, threshold, edge_index == 1, data, error);
                    default: apb_transfer(1'b1, ADDR_COMMAND, OP_REPLICA, edge_index == 1, data, error);
                endcase

                if (error !== refused)
                    fail($sformatf("%s: %s", what, pick(refused, "taken, apb_pslverr expected", "got apb_pslverr")));
                if (probe == 0 && edge_index <= 2 && data !== 32'h0)
                    fail($sformatf("%s: returned 0x%08h, 0 expected", what, data));
                if (probe == 0 && edge_index > 2 && edge_index <= 4 && (data & 32'h00000F1F) !== 32'h2)
                    fail($sformatf("%s: %s, core_reset alone expected", what, status_text(data)));
                if (probe == 0 && edge_index > 4)
                    expect_status(data, 0, 0, int'(status_before[2]), int'(status_before[3]), RESULT_NONE, what);

                // What the transfer left behind
                settle();
                if (probe == 1)
                    read_expect(ADDR_THRESHOLD, refused ? 32'h0 : threshold, what);
                if (probe == 2 && refused) begin
                    read_status(status);
                    expect_status(status, 0, 0, kind == RESET_APB ? int'(status_before[2]) : 0,
                                  kind == RESET_APB ? int'(status_before[3]) : 0, RESULT_NONE, what);
                    replica_stop();
                end else if (probe == 2) begin
                    replica_end();
                end
            end
        end
    endtask

    // ------------------------------------------------------------------
    // Register table
    // ------------------------------------------------------------------

    typedef struct {
        logic [11:0] address;
        logic [31:0] mask;
        logic [31:0] reset;
    } register_t;

    register_t writable [0:22];

    initial begin
        writable[0] = '{12'h00C, 32'h0001FFFF, 32'd128};
        writable[1] = '{12'h010, 32'h0001FFFF, 32'd61380};
        writable[2] = '{12'h014, 32'hFFFFFFFF, 32'h0};
        writable[3] = '{12'h018, 32'hFFFFFFFF, 32'h0};
        writable[4] = '{12'h01C, 32'hFFFFFFFF, 32'h0};
        writable[5] = '{12'h020, 32'hFFFFFFFF, 32'h0};
        writable[6] = '{12'h024, 32'hFFFFFFFF, 32'h0};
        writable[7] = '{12'h028, 32'hFFFFFFFF, 32'h0};
        writable[8] = '{12'h02C, 32'hFFFFFFFF, 32'h0};
        writable[9] = '{12'h030, 32'hFFFFFFFF, 32'h0};
        writable[10] = '{12'h034, 32'h000003FF, 32'h0};
        writable[11] = '{12'h038, 32'hFFFFFFFF, 32'h0};
        writable[12] = '{12'h03C, 32'hFFFFFFFF, 32'h0};
        writable[13] = '{12'h040, 32'hFFFFFFFF, 32'h0};
        writable[14] = '{12'h044, 32'hFFFFFFFF, 32'h0};
        for (int c = 0; c < 8; c++)
            writable[15 + c] = '{12'(12'h080 + 4 * c), 32'h0001FFFF, 32'h0};
    end

    localparam int WRITABLE_COUNT = 23;

    // A value that every register takes: interval and period stay in range
    function automatic logic [31:0] legal_value(input int index);
        logic [31:0] value;
        value = random_word();
        if (index == 0 || index == 1)
            value[16] = 1'b1;
        return value;
    endfunction

    task automatic check_id(input string what);
        logic [31:0] id;
        apb_read(ADDR_ID, id);
        if (id[31:16] !== ID_BLOCK)
            fail($sformatf("%s: ID 0x%08h has block code 0x%04h, expected 0x%04h", what, id, id[31:16], ID_BLOCK));
        if (id[15:8] !== ID_MAJOR)
            fail($sformatf("%s: ID 0x%08h has major release %0d, expected %0d", what, id, id[15:8], ID_MAJOR));
        if (id[7:4] !== ID_MINOR)
            fail($sformatf("%s: ID 0x%08h has minor release %0d, expected %0d", what, id, id[7:4], ID_MINOR));
        if (id[3:0] !== ID_METAL_REVISION)
            fail($sformatf("%s: ID 0x%08h has metal revision %0d, expected %0d", what, id, id[3:0], ID_METAL_REVISION));
    endtask

    task automatic check_reset_values(input string what, input logic skip_threshold);
        for (int i = 0; i < WRITABLE_COUNT; i++)
            if (!(skip_threshold && writable[i].address == ADDR_THRESHOLD))
                read_expect(writable[i].address, writable[i].reset, what);
        check_id(what);
    endtask

    // ------------------------------------------------------------------
    // Runs
    // ------------------------------------------------------------------

    function automatic string run_case_name(input string fallback);
        return case_name != "" ? case_name : fallback;
    endfunction

    task automatic test_workload();
        real search_start_ns;
        real search_end_ns;
        real zoom_start_ns = 0.0;
        real zoom_end_ns = 0.0;
        ready_mode = READY_RANDOM;
        ready_percent = 75;
        replica_stall_percent = 20;
        power_on();
        load_case(run_case_name("workload"));
        apply_registers(1'b0);
        capture_record();
        load_replica();
        start_pass(OP_SEARCH);
        search_start_ns = pass_start_ns;
        finish_pass(1'b1);
        search_end_ns = pass_end_ns;
        if (case_has_zoom) begin
            apply_registers(1'b1);
            start_pass(OP_ZOOM);
            zoom_start_ns = pass_start_ns;
            finish_pass(1'b1);
            zoom_end_ns = pass_end_ns;
        end
        $display("FIGURE search_start_ns %0d", longint'(search_start_ns));
        $display("FIGURE search_end_ns %0d", longint'(search_end_ns));
        $display("FIGURE capture_start_ns %0d", longint'(capture_start_ns));
        $display("FIGURE capture_end_ns %0d", longint'(capture_end_ns));
        $display("FIGURE replica_start_ns %0d", longint'(replica_start_ns));
        $display("FIGURE replica_end_ns %0d", longint'(replica_end_ns));
        if (case_has_zoom) begin
            $display("FIGURE zoom_start_ns %0d", longint'(zoom_start_ns));
            $display("FIGURE zoom_end_ns %0d", longint'(zoom_end_ns));
        end
    endtask

    task automatic test_single_case(input string fallback, input int gap_percent, input int ready_chance);
        sample_gap_percent = gap_percent;
        ready_mode = ready_chance >= 100 ? READY_HIGH : READY_RANDOM;
        ready_percent = ready_chance;
        replica_stall_percent = random_below(40);
        power_on();
        run_case(run_case_name(fallback), 1'b1);
    endtask

    // The case as usual, then again with every command written at once
    task automatic test_equal_lags();
        test_single_case("equal_lags", 0, 50);
        back_to_back();
    endtask

    // A search pass with CODE_START raised by twice the code period. The last step of the
    // code-phase base then brings every base back to that of the case, or to P where the
    // case has 0, which gives the same code phases and so the case's own words.
    task automatic drift_above_period();
        logic [31:0] code_start;
        logic [31:0] code_step;
        int period;
        code_start = 32'h0;
        code_step = 32'h0;
        period = 61380;
        for (int i = 0; i < 128 && registers_search[i] != REGISTER_LIST_END; i++)
            case (registers_search[i][43:32])
                12'h02C: code_start = registers_search[i][31:0];
                12'h030: code_step = registers_search[i][31:0];
                ADDR_CODE_PERIOD: period = int'(registers_search[i][16:0]);
                default: ;
            endcase
        if (code_start[31:16] != 16'h0 || code_step != 32'h0 || 2 * period > 32767) begin
            fail($sformatf("case %s: a drift above the period needs a whole drift of 0, no drift step and a period below 16384",
                           loaded_case));
            return;
        end
        write_expect(12'h02C, {16'(2 * period), code_start[15:0]}, 1'b0, "CODE_START above the period");
        start_pass(OP_SEARCH);
        finish_pass(1'b1);
    endtask

    task automatic test_replica_offsets();
        test_single_case("replica_offsets", 10, 60);
        drift_above_period();
    endtask

    // The second case follows without a reset, so its zoom pass writes and reads the other bank
    task automatic test_satellite();
        sample_gap_percent = 0;
        ready_mode = READY_RANDOM;
        ready_percent = 80;
        replica_stall_percent = random_below(40);
        power_on();
        run_case(run_case_name("satellite"), 1'b1);
        run_case_with_gaps("code_base");
    endtask

    task automatic test_code_doppler();
        ready_mode = READY_RANDOM;
        ready_percent = 60;
        replica_stall_percent = 10;
        power_on();
        run_case("code_doppler_max", 1'b1);
        reset_pulse(RESET_BOTH, 160.0);
        settle();
        run_case("code_doppler_min", 1'b1);
    endtask

    // Two passes back to back with cand_ready low through the second
    task automatic test_queue();
        logic [31:0] status;
        longint limit;
        int first_words;
        power_on();
        load_case(run_case_name("code_doppler_max"));
        if (!case_has_zoom || search_count < 4 || zoom_count < 1)
            fail($sformatf("case %s needs a zoom pass and at least four search words for the queue run", loaded_case));
        apply_registers(1'b0);
        capture_record();
        load_replica();

        ready_mode = READY_LOW;
        start_pass(OP_SEARCH);
        finish_pass(1'b0);
        first_words = search_count;
        pop_words(3);

        apply_registers(1'b1);
        start_pass(OP_ZOOM);
        limit = cycle + 45000;
        do begin
            pclk_cycles(16);
            read_status(status);
        end while (!status[4] && cycle < limit);
        if (!status[4])
            fail($sformatf("second pass never showed waiting: %s", status_text(status)));
        expect_status(status, 1, 0, 1, 1, -1, "second pass waiting for the queue");
        write_expect(ADDR_COMMAND, OP_SEARCH, 1'b1, "command while waiting");
        write_expect(ADDR_THRESHOLD, 32'h1, 1'b1, "configuration while waiting");
        clk_cycles(2000);
        read_status(status);
        if (!status[4] || !status[0])
            fail($sformatf("waiting ended with the queue still full: %s", status_text(status)));
        if (words_received != 3)
            fail($sformatf("%0d words taken while cand_ready was low, 3 expected", words_received));

        ready_mode = READY_RANDOM;
        ready_percent = 50;
        finish_pass(1'b1);
        if (words_received != first_words + zoom_count)
            fail($sformatf("%0d words received, %0d expected", words_received, first_words + zoom_count));
    endtask

    task automatic test_apb();
        logic [31:0] status;
        logic [31:0] values [0:22];
        logic [11:0] unmapped [0:7];
        power_on();

        // Reset values
        read_status(status);
        if (status != 32'h0)
            fail($sformatf("after reset %s, all zero expected", status_text(status)));
        check_reset_values("reset value", 1'b0);
        read_expect(ADDR_BLOCK_CYCLES, 32'h0, "reset value");
        read_expect(ADDR_LATENCY, 32'h0, "reset value");
        unmapped = '{12'h048, 12'h04C, 12'h058, 12'h07C, 12'h0A0, 12'h100, 12'h800, 12'hFFC};
        foreach (unmapped[i])
            read_expect(unmapped[i], 32'h0, "unmapped read");

        // Read back, with the byte offset ignored
        for (int i = 0; i < WRITABLE_COUNT; i++) begin
            values[i] = legal_value(i);
            write_expect(writable[i].address | 12'(random_below(4)), values[i], 1'b0, "register write");
        end
        for (int i = 0; i < WRITABLE_COUNT; i++)
            read_expect(writable[i].address | 12'(random_below(4)), values[i] & writable[i].mask, "read back");

        // Range limits
        write_expect(ADDR_BLOCK_INTERVAL, 32'd128, 1'b0, "BLOCK_INTERVAL 128");
        write_expect(ADDR_BLOCK_INTERVAL, 32'd127, 1'b1, "BLOCK_INTERVAL 127");
        write_expect(ADDR_BLOCK_INTERVAL, 32'd0, 1'b1, "BLOCK_INTERVAL 0");
        write_expect(ADDR_BLOCK_INTERVAL, 32'h00020000, 1'b1, "BLOCK_INTERVAL with only unused bits set");
        read_expect(ADDR_BLOCK_INTERVAL, 32'd128, "BLOCK_INTERVAL after refused writes");
        write_expect(ADDR_BLOCK_INTERVAL, 32'hFFFE0081, 1'b0, "BLOCK_INTERVAL 129 with unused bits set");
        read_expect(ADDR_BLOCK_INTERVAL, 32'd129, "BLOCK_INTERVAL unused bits");
        write_expect(ADDR_BLOCK_INTERVAL, 32'd131071, 1'b0, "BLOCK_INTERVAL 131071");
        write_expect(ADDR_CODE_PERIOD, 32'd256, 1'b0, "CODE_PERIOD 256");
        write_expect(ADDR_CODE_PERIOD, 32'd255, 1'b1, "CODE_PERIOD 255");
        write_expect(ADDR_CODE_PERIOD, 32'h000200FF, 1'b1, "CODE_PERIOD 255 with unused bits set");
        read_expect(ADDR_CODE_PERIOD, 32'd256, "CODE_PERIOD after refused writes");
        write_expect(ADDR_CODE_PERIOD, 32'd131071, 1'b0, "CODE_PERIOD 131071");
        read_expect(ADDR_CODE_PERIOD, 32'd131071, "CODE_PERIOD maximum");

        // Read-only and unmapped writes
        write_expect(ADDR_ID, 32'h0, 1'b1, "write to ID");
        write_expect(ADDR_STATUS, 32'hFFFFFFFF, 1'b1, "write to STATUS");
        write_expect(ADDR_BLOCK_CYCLES, 32'hFFFF, 1'b1, "write to BLOCK_CYCLES");
        write_expect(ADDR_LATENCY, 32'h01FF01FF, 1'b1, "write to LATENCY");
        foreach (unmapped[i])
            write_expect(unmapped[i], random_word(), 1'b1, "unmapped write");
        check_id("ID after a write");
        read_expect(ADDR_BLOCK_CYCLES, 32'h0, "BLOCK_CYCLES after a write");
        read_expect(ADDR_LATENCY, 32'h0, "LATENCY after a write");
        foreach (unmapped[i])
            read_expect(unmapped[i], 32'h0, "unmapped read after a write");

        // Refused commands
        write_expect(ADDR_COMMAND, 32'd0, 1'b1, "opcode 0");
        write_expect(ADDR_COMMAND, 32'd5, 1'b1, "opcode 5");
        write_expect(ADDR_COMMAND, 32'd6, 1'b1, "opcode 6");
        write_expect(ADDR_COMMAND, 32'd7, 1'b1, "opcode 7");
        write_expect(ADDR_COMMAND, OP_SEARCH, 1'b1, "search without record or replica");
        write_expect(ADDR_COMMAND, OP_ZOOM, 1'b1, "zoom without record or replica");
        read_status(status);
        if (status != 32'h0)
            fail($sformatf("refused commands changed %s", status_text(status)));

        // Writes while a capture is busy
        load_case(run_case_name("replica_offsets"));
        for (int i = 0; i < WRITABLE_COUNT; i++)
            write_expect(writable[i].address, writable[i].reset, 1'b0, "restore reset value");
        apply_registers(1'b0);
        for (int i = 0; i < WRITABLE_COUNT; i++)
            apb_read(writable[i].address, values[i]);
        capture_begin();
        read_status(status);
        expect_status(status, 1, 0, 0, 0, -1, "right after the capture command");
        for (int i = 0; i < WRITABLE_COUNT; i++)
            write_expect(writable[i].address, legal_value(i), 1'b1, "configuration while busy");
        for (int op = 1; op <= 4; op++)
            write_expect(ADDR_COMMAND, op, 1'b1, "command while busy");
        for (int i = 0; i < WRITABLE_COUNT; i++)
            read_expect(writable[i].address, values[i], "configuration after refused writes");
        read_expect(12'h048, 32'h0, "unmapped read while busy");
        capture_end();

        // Record valid, replica not
        write_expect(ADDR_COMMAND, OP_SEARCH, 1'b1, "search without replica");
        write_expect(ADDR_COMMAND, OP_ZOOM, 1'b1, "zoom without replica");
        read_status(status);
        expect_status(status, 0, 0, 1, 0, RESULT_DONE, "after refused passes");

        // Writes while a replica load is busy
        replica_begin();
        read_status(status);
        expect_status(status, 1, 0, 1, 0, -1, "right after the replica command");
        write_expect(ADDR_ZOOM_PHASE0 + 12'h1C, 32'h5, 1'b1, "ZOOM_PHASE7 while busy");
        write_expect(ADDR_COMMAND, OP_CAPTURE, 1'b1, "capture while busy");
        replica_end();
        read_expect(ADDR_ZOOM_PHASE0 + 12'h1C, values[22], "ZOOM_PHASE7 after a refused write");
    endtask

    // A reset of random length while a capture or replica load runs
    task automatic reset_in_traffic(input int kind, input int record, input int replica, input string what);
        logic [31:0] status;
        reset_pulse(kind, 160.0 + 240.0 * random_fraction());
        if (kind == RESET_APB)
            abort_cycle = reset_fall_cycle;
        settle();
        read_status(status);
        expect_status(status, 0, 0, record, replica, kind == RESET_CORE ? RESULT_CORE_RESET : RESULT_NONE, what);
        sample_mode = SAMPLES_OFF;
        replica_stop();
        replica_allowed = 1'b0;
    endtask

    // Core reset in a capture, a replica load and a pass, in each cycle of a command
    // crossing, and with words in the queue
    task automatic test_reset_core();
        logic [31:0] status;
        logic [31:0] threshold;
        logic [31:0] ignored;
        logic error;
        real fall_ns;
        power_on();
        load_case(run_case_name("replica_offsets"));
        apply_registers(1'b0);
        capture_begin();
        clk_cycles(random_below(8000));
        reset_in_traffic(RESET_CORE, 0, 0, "core reset in a capture");
        capture_record();
        replica_begin();
        clk_cycles(random_below(400));
        reset_in_traffic(RESET_CORE, 0, 0, "core reset in a replica load");
        capture_record();
        load_replica();

        start_pass_unchecked(OP_SEARCH);
        clk_cycles(200 + random_below(32000));
        mid_clk_cycle();
        sample_mode = SAMPLES_NOISE;
        assert_resets(RESET_CORE);
        fall_ns = $realtime;
        #80;
        read_status(status);
        expect_status(status, -1, 1, -1, -1, -1, "during a core reset");
        write_expect(ADDR_COMMAND, OP_CAPTURE, 1'b1, "command during a core reset");
        wait_until(fall_ns + 420.0);
        read_status(status);
        expect_status(status, 0, 1, 0, 0, RESULT_CORE_RESET, "late in a core reset");
        apb_read(ADDR_THRESHOLD, threshold);
        write_expect(ADDR_THRESHOLD, threshold, 1'b0, "configuration during a core reset");
        wait_until(fall_ns + 800.0 + 5.0 * random_fraction());

        // First cycle after the reset: replica samples offered, strobes, and a command
        replica_start_offer();
        ready_mode = READY_HIGH;
        release_resets(RESET_CORE);
        apb_transfer(1'b1, ADDR_COMMAND, OP_REPLICA, 1'b1, ignored, error);
        $display("replica command in the first pclk cycle after rst_n: %s", pick(error, "refused", "taken"));
        if (error) begin
            clk_cycles(400);
            if (replica_taken != 0)
                fail($sformatf("%0d replica samples taken after a refused command", replica_taken));
            read_status(status);
            expect_status(status, 0, 0, 0, 0, RESULT_CORE_RESET, "after the core reset");
            replica_stop();
            replica_allowed = 1'b0;
        end else begin
            replica_end();
        end
        sample_mode = SAMPLES_OFF;

        sweep_resets(RESET_CORE);

        // Core reset with words in the queue
        capture_record();
        load_replica();
        ready_mode = READY_LOW;
        start_pass(OP_SEARCH);
        finish_pass(1'b0);
        pop_words(search_count > 2 ? 2 : 0);
        clk_cycles(random_below(50));
        reset_pulse(RESET_CORE, 160.0);
        ready_mode = READY_HIGH;
        clk_cycles(500);
        read_status(status);
        expect_status(status, 0, 0, 0, 0, RESULT_DONE, "core reset with a full queue");
    endtask

    // APB reset in a capture, a replica load and a pass, with words in the queue, and in
    // each cycle of a command crossing
    task automatic test_reset_apb();
        logic [31:0] status;
        logic [31:0] ignored;
        logic error;
        real fall_ns;
        power_on();
        load_case(run_case_name("replica_offsets"));
        apply_registers(1'b0);
        capture_begin();
        clk_cycles(random_below(8000));
        reset_in_traffic(RESET_APB, 0, 0, "APB reset in a capture");
        apply_registers(1'b0);
        capture_record();
        // The load must be running, so the reset falls after the core has taken the command
        replica_begin();
        clk_cycles(16 + random_below(400));
        reset_in_traffic(RESET_APB, 1, 0, "APB reset in a replica load");
        apply_registers(1'b0);
        load_replica();

        start_pass_unchecked(OP_SEARCH);
        clk_cycles(200 + random_below(32000));
        mid_clk_cycle();
        assert_resets(RESET_APB);
        abort_cycle = reset_fall_cycle;
        fall_ns = $realtime;
        #100;
        apb_write(ADDR_COMMAND, OP_SEARCH, error);
        wait_until(fall_ns + 500.0 + 5.0 * random_fraction());
        release_resets(RESET_APB);
        apb_transfer(1'b1, ADDR_COMMAND, OP_SEARCH, 1'b1, ignored, error);
        if (!error)
            fail("COMMAND write in the first pclk cycle after presetn was taken");
        settle();
        read_status(status);
        expect_status(status, 0, 0, 1, 1, RESULT_NONE, "after an APB reset in a pass");
        check_reset_values("after an APB reset", 1'b0);

        // The next pass follows at once and takes tag 1, since the aborted one sends nothing
        apply_registers(1'b0);
        ready_mode = READY_LOW;
        start_pass(OP_SEARCH);
        finish_pass(1'b0);
        pop_words(search_count > 1 ? 1 : 0);
        reset_pulse(RESET_APB, 160.0);
        settle();
        ready_mode = READY_RANDOM;
        ready_percent = 50;
        wait_drained(2000, "words queued before an APB reset");
        read_status(status);
        expect_status(status, 0, 0, 1, 1, RESULT_NONE, "APB reset with a full queue");

        sweep_resets(RESET_APB);
        sweep_release(RESET_APB);
        load_replica();
    endtask

    // Both resets at the minimum length from a random state, then a full sequence
    task automatic test_reset_both();
        logic [31:0] status;
        int stage;
        power_on();
        load_case(run_case_name("replica_offsets"));
        apply_registers(1'b0);
        stage = random_below(4);
        $display("double reset during %s", pick(stage == 0, "a capture", pick(stage == 1, "a replica load",
                 pick(stage == 2, "a search pass", "a pass that waits for the queue"))));
        if (stage == 0) begin
            capture_begin();
            clk_cycles(random_below(8000));
        end else begin
            capture_record();
            if (stage == 1) begin
                replica_begin();
                clk_cycles(random_below(600));
            end else begin
                load_replica();
                if (stage == 2) begin
                    start_pass_unchecked(OP_SEARCH);
                    clk_cycles(random_below(33000));
                end else begin
                    ready_mode = READY_LOW;
                    start_pass(OP_SEARCH);
                    finish_pass(1'b0);
                    start_pass_unchecked(OP_SEARCH);
                    clk_cycles(34000 + random_below(500));
                end
            end
        end
        reset_pulse(RESET_BOTH, 160.0);
        sample_mode = SAMPLES_OFF;
        replica_stop();
        ready_mode = READY_HIGH;
        settle();
        read_status(status);
        if (status != 32'h0)
            fail($sformatf("after both resets %s, all zero expected", status_text(status)));
        check_reset_values("after both resets", 1'b0);
        read_expect(ADDR_BLOCK_CYCLES, 32'h0, "after both resets");
        read_expect(ADDR_LATENCY, 32'h0, "after both resets");

        sweep_resets(RESET_BOTH);
        sweep_release(RESET_BOTH);

        ready_mode = READY_RANDOM;
        ready_percent = 70;
        run_case(loaded_case, 1'b1);
    endtask

    // A core reset in a memory test loses the read in flight and ignores requests
    task automatic bist_core_reset();
        logic [8:0] address;
        logic [63:0] data;
        real fall_ns;
        address = 9'(random_below(512));
        data = {random_word(), random_word()};
        bist_request(0, address, 1'b1, data, {64{1'b1}});
        repeat (8)
            bist_idle();
        bist_request(0, address, 1'b0, 64'h0, 64'h0);
        bist_idle();
        #(clk_period_ns * 0.4);
        assert_resets(RESET_CORE);
        fall_ns = $realtime;
        clk_cycles(2);
        bist_request(0, address, 1'b1, ~data, {64{1'b1}});
        bist_idle();
        wait_until(fall_ns + 160.0);
        release_resets(RESET_CORE);
        clk_cycles(7);
        bist_request(0, address, 1'b0, 64'h0, 64'h0);
        bist_request(1, address, 1'b0, 64'h0, 64'h0);
        bist_idle();
        clk_cycles(8);
    endtask

    // A capture written while presetn falls, step clk cycles after its access edge. Seven
    // strobes straddle the fall, so the capture never has a whole record word.
    task automatic aborted_capture(input int step, input string what);
        logic [31:0] status;
        logic [31:0] ignored;
        logic error;
        real fall_delay;
        fall_delay = 60.0 + (step + 0.1 + 0.8 * random_fraction()) * clk_period_ns;
        @(posedge pclk);
        fork
            apb_transfer(1'b1, ADDR_COMMAND, OP_CAPTURE, 1'b0, ignored, error);
            begin
                #(fall_delay - 3.0 * clk_period_ns);
                burst_strobes = 7;
                #(3.0 * clk_period_ns);
                assert_resets(RESET_APB);
                abort_cycle = reset_fall_cycle;
                #(160.0);
                release_resets(RESET_APB);
            end
        join
        if (error)
            fail($sformatf("%s: capture command got apb_pslverr", what));
        settle();
        read_status(status);
        expect_status(status, 0, 0, 0, 0, RESULT_NONE, what);
        while (cycle < abort_cycle + DRAIN_CYCLES + 40)
            @(posedge clk);
    endtask

    // A capture refused in a memory test takes no strobe. The record words of the test must
    // therefore outlast two captures aborted by presetn before their eighth strobe, whether
    // presetn meets them before or after the core has taken them.
    task automatic bist_refused_capture(input int step);
        logic [31:0] status;
        string what;
        what = $sformatf("capture aborted by presetn %0d clk cycles after its access edge", step);
        bist_raise();
        bist_request(0, 9'd0, 1'b1, {random_word(), random_word()}, {64{1'b1}});
        bist_request(0, 9'd1, 1'b1, {random_word(), random_word()}, {64{1'b1}});
        bist_idle();
        sample_mode = SAMPLES_STEADY;
        write_expect(ADDR_COMMAND, OP_CAPTURE, 1'b0, "capture while bist_en is high");
        wait_idle(500, "capture while bist_en is high", status);
        expect_status(status, 0, 0, 0, 0, RESULT_BIST, "capture while bist_en is high");
        clk_cycles(20);
        sample_mode = SAMPLES_OFF;
        bist_drop();

        aborted_capture(step, what);
        aborted_capture(step, what);

        bist_reference.retained = 8'h01;
        bist_raise();
        bist_request(0, 9'd0, 1'b0, 64'h0, 64'h0);
        bist_request(0, 9'd1, 1'b0, 64'h0, 64'h0);
        bist_idle();
        clk_cycles(8);
        bist_reference.retained = 8'h00;
        bist_drop();
    endtask

    // bist_en rises step clk edges after the edge that samples the last strobe of a
    // capture, so before, as and just after the capture completes. Requests follow from the
    // eighth cycle, during the drain of an aborted capture too. The strobes have no gaps,
    // so the last one is known from the first.
    task automatic bist_after_capture(input int step);
        logic [31:0] status;
        longint last_edge;
        longint limit;
        string what;
        what = $sformatf("bist_en %0d clk edges after the last strobe of a capture", step);
        last_edge = record_start_edge + 63 * case_interval + 128;
        while (cycle < last_edge + step - 1)
            after_clk_edge();
        if (step > 0 && record_last_edge != last_edge)
            fail($sformatf("%s: the last strobe was sampled at edge %0d, not %0d", what, record_last_edge, last_edge));
        bist_en <= 1'b1;
        bist_men <= 1'b0;
        bist_rise_cycle = cycle;
        clk_cycles(7);
        bist_checking = 1'b1;
        bist_session(20);

        limit = bist_rise_cycle + BIST_ABORT_CYCLES + BIST_ABORT_TOLERANCE;
        do
            read_status(status);
        while (status[0] && cycle < limit);
        $display("%s: %s after %0d cycles", what, status_text(status), cycle - bist_rise_cycle);
        expect_status(status, 0, 0, 0, 0, -1, what);
        if (int'(status[11:8]) == RESULT_BIST) begin
            abort_cycle = bist_rise_cycle;
            if (cycle - bist_rise_cycle < DRAIN_CYCLES)
                fail($sformatf("%s: result 2 after %0d cycles, before the drain ended", what, cycle - bist_rise_cycle));
        end else if (int'(status[11:8]) != RESULT_DONE) begin
            fail($sformatf("%s: result %0d, 1 or 2 expected", what, status[11:8]));
        end
    endtask

    // bist_en falls, and the next capture command is written so that its access edge lies
    // seven clk edges after the first edge that samples bist_en low. The core may take it
    // from the eighth, when the function has resumed.
    task automatic capture_after_bist(input string what);
        real fall_ns;
        clk_cycles(8);
        bist_checking = 1'b0;
        after_clk_edge();
        bist_en <= 1'b0;
        bist_men <= 1'b0;
        bist_wen <= 1'b0;
        bist_ren <= 1'b0;
        @(posedge clk);
        fall_ns = $realtime;
        sample_mode = SAMPLES_OFF;
        wait_until(fall_ns + 7.0 * clk_period_ns - 2.0 * pclk_period_ns + 0.5);
        write_expect(ADDR_COMMAND, OP_CAPTURE, 1'b0, what);
        start_record(access_edge_ns);
    endtask

    // Requests in every cycle, near the addresses of the last session
    task automatic bist_traffic(input int count);
        int select;
        for (int i = 0; i < count; i++) begin
            select = random_below(9);
            bist_request(select, bist_home[select] ^ 9'(random_below(4)), random_below(2) == 0,
                         {random_word(), random_word()}, {64{1'b1}});
        end
    endtask

    // rst_n falls in a memory test between two requests, so that the last reads and writes
    // before it are still in flight, and the requests go on into the reset
    task automatic reset_in_bist_traffic(output real fall_ns);
        int lead;
        int in_reset;
        real fraction;
        bist_raise();
        bist_session(20);
        lead = 4 + random_below(8);
        in_reset = 2 + random_below(5);
        fraction = 0.2 + 0.6 * random_fraction();
        fork
            bist_traffic(lead + in_reset);
            begin
                clk_cycles(lead);
                #(clk_period_ns * fraction);
                assert_resets(RESET_CORE);
                fall_ns = $realtime;
            end
        join
    endtask

    // The capture command is repeated in back-to-back transfers until the APB side takes it,
    // the first with its access edge at or after earliest_ns. Sample 0 goes to the earliest
    // edge, then the replica load, the search and the zoom of the case follow.
    task automatic function_after_reset(input real release_ns, input real earliest_ns, input string what);
        logic [31:0] ignored;
        logic error;
        int refused;
        sample_mode = SAMPLES_OFF;
        wait_until(earliest_ns - pclk_period_ns + 0.5);
        refused = 0;
        forever begin
            apb_transfer(1'b1, ADDR_COMMAND, OP_CAPTURE, 1'b1, ignored, error);
            if (!error || access_edge_ns > release_ns + COMMAND_REFUSAL_NS)
                break;
            refused++;
            #(0.5);
        end
        if (error)
            fail($sformatf("%s: capture command still refused %0.0f ns after rst_n rose", what, COMMAND_REFUSAL_NS));
        else
            $display("%s: capture command taken %0.1f ns after rst_n rose, %0d transfers refused before it", what,
                     access_edge_ns - release_ns, refused);
        start_record(access_edge_ns);
        capture_end();
        load_replica();
        start_pass(OP_SEARCH);
        finish_pass(1'b1);
        if (case_has_zoom) begin
            apply_registers(1'b1);
            start_pass(OP_ZOOM);
            finish_pass(1'b1);
            apply_registers(1'b0);
        end
    endtask

    // bist_en falls while rst_n is low, between 2 and 7 cycles into the reset, so the
    // function has resumed before the reset ends
    task automatic memory_test_ends_in_reset();
        real fall_ns;
        reset_in_bist_traffic(fall_ns);
        after_clk_edge();
        bist_checking = 1'b0;
        bist_en <= 1'b0;
        bist_men <= 1'b0;
        bist_wen <= 1'b0;
        bist_ren <= 1'b0;
        wait_until(fall_ns + 160.0);
        release_resets(RESET_CORE);
        function_after_reset($realtime, $realtime, "bist_en fell during rst_n");
    endtask

    // bist_en stays high through the reset and falls step clk edges after rst_n rises, before
    // a request could be presented. Requests stop some cycles before the reset ends.
    task automatic memory_test_outlasts_reset(input int step);
        real fall_ns;
        real release_ns;
        reset_in_bist_traffic(fall_ns);
        bist_idle();
        wait_until(fall_ns + 160.0);
        release_resets(RESET_CORE);
        release_ns = $realtime;
        clk_cycles(step);
        #(DRIVE_DELAY_NS);
        bist_checking = 1'b0;
        bist_en <= 1'b0;
        @(posedge clk);
        function_after_reset(release_ns, $realtime + 7.0 * clk_period_ns,
                             $sformatf("bist_en fell %0d clk edges after rst_n rose", step));
    endtask

    task automatic test_bist();
        int retained_selects [0:3] = '{0, 1, 4, 5};
        logic [31:0] status;
        logic [31:0] ignored;
        logic error;
        longint limit;
        int offset;
        power_on();
        load_case(run_case_name("replica_offsets"));
        apply_registers(1'b0);
        capture_record();
        load_replica();

        // Memory test at a random cycle of a pass, then a capture right after it
        start_pass_unchecked(OP_SEARCH);
        clk_cycles(100 + random_below(32000));
        bist_raise();
        abort_cycle = bist_rise_cycle;
        limit = cycle + 2000;
        do
            read_status(status);
        while ((status[0] || status[2] || status[3]) && cycle < limit);
        $display("pass aborted by bist_en completed %0d cycles after the rise", cycle - bist_rise_cycle);
        expect_status(status, 0, 0, 0, 0, RESULT_BIST, "pass aborted by bist_en");

        // We read "about 1,050 cycles" as not before the drain ends and at most 50 cycles late
        if (cycle - bist_rise_cycle < DRAIN_CYCLES || cycle - bist_rise_cycle > BIST_ABORT_CYCLES + BIST_ABORT_TOLERANCE)
            fail($sformatf("pass aborted by bist_en completed %0d cycles after the rise, %0d to %0d expected",
                           cycle - bist_rise_cycle, DRAIN_CYCLES, BIST_ABORT_CYCLES + BIST_ABORT_TOLERANCE));
        bist_session(300);
        bist_drop();
        write_expect(ADDR_COMMAND, OP_SEARCH, 1'b1, "search after a memory test");
        write_expect(ADDR_COMMAND, OP_ZOOM, 1'b1, "zoom after a memory test");
        capture_record();
        load_replica();

        // A full pass, then a memory test between passes with words queued
        ready_mode = READY_LOW;
        start_pass(OP_SEARCH);
        finish_pass(1'b0);
        bist_raise();
        ready_mode = READY_RANDOM;
        ready_percent = 60;
        wait_drained(2000, "words queued before bist_en");
        limit = cycle + 500;
        do
            read_status(status);
        while ((status[2] || status[3]) && cycle < limit);
        expect_status(status, 0, 0, 0, 0, RESULT_DONE, "memory test between passes");

        // Commands taken while bist_en is high complete at once. They must leave the ports
        // alone and write no macro, even once bist_en has fallen and a whole record of strobes
        // has passed. No function command runs until the next session, so the words that this
        // session leaves in the record, replica and product macros must still be there.
        write_expect(ADDR_COMMAND, OP_CAPTURE, 1'b0, "capture while bist_en is high");
        wait_idle(500, "capture while bist_en is high", status);
        expect_status(status, 0, 0, 0, 0, RESULT_BIST, "capture while bist_en is high");
        replica_stop();
        replica_noise = 1'b1;
        write_expect(ADDR_COMMAND, OP_REPLICA, 1'b0, "replica load while bist_en is high");
        wait_idle(500, "replica load while bist_en is high", status);
        expect_status(status, 0, 0, 0, 0, RESULT_BIST, "replica load while bist_en is high");
        bist_session(100);
        bist_drop();
        strobe_count = 0;
        sample_mode = SAMPLES_RECORD;
        while (strobe_count < 64 * case_interval + 200)
            @(posedge clk);
        sample_mode = SAMPLES_OFF;
        replica_stop();
        read_status(status);
        expect_status(status, 0, 0, 0, 0, RESULT_BIST, "a record of strobes after refused commands");
        write_expect(ADDR_COMMAND, OP_SEARCH, 1'b1, "search after commands refused in a memory test");

        // Read back the words of u_rec0, u_rec1, u_replica and u_product
        bist_reference.retained = 8'h33;
        bist_raise();
        foreach (retained_selects[i])
            for (int k = 0; k < 4; k++)
                bist_request(retained_selects[i], bist_home[retained_selects[i]] ^ 9'(k), 1'b0, 64'h0, 64'h0);
        bist_idle();
        clk_cycles(8);
        bist_reference.retained = 8'h00;
        bist_core_reset();
        bist_session(40);
        bist_drop();

        // bist_en in the first cycle after rst_n
        mid_clk_cycle();
        assert_resets(RESET_CORE);
        #160;
        release_resets(RESET_CORE);
        bist_en = 1'b1;
        clk_cycles(7);
        bist_checking = 1'b1;
        bist_session(60);
        bist_drop();
        settle();

        // A pass command that meets the rise of bist_en
        capture_record();
        load_replica();
        offset = random_below(15) - 6;
        @(posedge pclk);
        fork
            apb_transfer(1'b1, ADDR_COMMAND, OP_SEARCH, 1'b0, ignored, error);
            begin
                #(60.0 + (offset + 0.5) * clk_period_ns);
                after_clk_edge();
                bist_en <= 1'b1;
                bist_rise_cycle = cycle;
            end
        join
        clk_cycles(4);
        limit = bist_rise_cycle + BIST_ABORT_CYCLES + BIST_ABORT_TOLERANCE;
        do
            read_status(status);
        while (status[0] && cycle < limit);
        $display("bist_en rose %0d clk cycles after the access edge of a search command: %s, %s", offset,
                 pick(error, "refused", "taken"), status_text(status));
        if (error)
            expect_status(status, 0, 0, 0, 0, RESULT_DONE, "search refused as bist_en rose");
        else if (status[0] || (int'(status[11:8]) != RESULT_BIST && int'(status[11:8]) != RESULT_REFUSED))
            fail($sformatf("search taken as bist_en rose: %s, result 2 or 3 expected", status_text(status)));
        bist_checking = 1'b1;
        bist_session(20);
        bist_drop();
        clk_cycles(200);

        for (int step = 0; step <= 13; step++)
            bist_refused_capture(step);

        // Memory tests around the end of a capture, each followed by a capture that must
        // run. The last capture is searched.
        apply_registers(1'b0);
        capture_at_once("capture before a memory test at its end");
        sample_gap_percent = 0;
        for (int step = -1; step <= 10; step++) begin
            bist_after_capture(step);
            capture_after_bist($sformatf("capture after bist_en %0d edges after a capture end", step));
        end
        capture_end();
        load_replica();
        start_pass(OP_SEARCH);
        finish_pass(1'b1);

        // Core resets in memory tests, each followed at once by the function and by the
        // memory test of the next step. The core reset is released two clk edges after
        // rst_n, so at steps 1 and 2 the core never sees bist_en high after the reset.
        memory_test_ends_in_reset();
        for (int step = 1; step <= 6; step++)
            memory_test_outlasts_reset(step);
        bist_raise();
        bist_session(40);
        bist_drop();
    endtask

    // ------------------------------------------------------------------
    // List copy against waiting and bist_en
    // ------------------------------------------------------------------

    // Part of a clk period from the last clk edge to time_ns
    function automatic real clk_phase(input real time_ns);
        real periods;
        periods = (time_ns - clk_edge_ns) / clk_period_ns;
        return periods - $floor(periods);
    endfunction

    // The COMMAND write waits for the first pclk edge that places its access edge between
    // low and high parts of a clk period after a clk edge. Writes placed in one window are
    // taken by the core at the same number of clk edges after their access edge.
    task automatic command_at_phase(input int opcode, input real low, input real high, input string what);
        logic [31:0] ignored;
        logic error;
        real phase;
        do begin
            @(posedge pclk);
            phase = clk_phase($realtime + 2.0 * pclk_period_ns);
        end while (phase < low || phase > high);
        #(DRIVE_DELAY_NS);
        apb_transfer(1'b1, ADDR_COMMAND, opcode, 1'b1, ignored, error);
        if (error)
            fail($sformatf("%s: COMMAND write got apb_pslverr", what));
    endtask

    // STATUS is read back to back from the COMMAND write until the pass has completed. The
    // queue is empty when the pass ends, so no read may show waiting, not even in the cycles
    // after the list copy, when the pass's own words are in the queue. The access edge of
    // the command lies in third phase_window of a clk period, and the reads end their setup
    // phases at odd or even pclk edges after it, which moves the reads against the first word.
    int reads_near_copy = 0;

    task automatic pass_with_reads(input int opcode, input int phase_window, input logic odd_edges);
        logic [31:0] status;
        logic error;
        real low;
        real setup_ns [$];
        real offset;
        longint limit;
        longint command_edge;
        int after_completion;
        string what;
        string offsets;
        what = $sformatf("%s pass %0d", pick(opcode == OP_ZOOM, "zoom", "search"), passes_done);
        low = 0.03 + phase_window / 3.0;
        take_first_edge = -1;
        command_at_phase(opcode, low, low + 0.27, what);
        command_edge = edges_until(access_edge_ns);
        note_pass_start(opcode);
        if (!odd_edges) begin
            @(posedge pclk);
            #(DRIVE_DELAY_NS);
        end
        limit = cycle + 45000;
        after_completion = 0;
        while (after_completion < 4 && cycle < limit) begin
            apb_transfer(1'b0, ADDR_STATUS, 32'h0, 1'b1, status, error);
            setup_ns.push_back(setup_edge_ns);
            if (error)
                fail($sformatf("%s: STATUS read got apb_pslverr", what));
            if (status[4])
                fail($sformatf("%s: %s in a read with its setup phase ending at %0.3f ns, %s", what, status_text(status),
                               setup_edge_ns, pick(take_first_edge < 0, "before the first word",
                               $sformatf("%0.2f clk cycles after the first word", (setup_edge_ns - take_first_ns) / clk_period_ns))));
            if (!status[0])
                after_completion++;
        end
        if (after_completion == 0) begin
            fail($sformatf("%s did not complete within 45000 cycles: %s", what, status_text(status)));
            return;
        end
        check_pass_status(status);
        wait_drained(4000, what);

        // Reads that ended their setup phase in the 8 clk cycles after the first word
        offsets = "";
        foreach (setup_ns[i]) begin
            offset = (setup_ns[i] - take_first_ns) / clk_period_ns;
            if (offset > 0.0 && offset < 8.0) begin
                offsets = {offsets, $sformatf(" %0.2f", offset)};
                reads_near_copy++;
            end
        end
        $display("%s: first word %0d clk edges after the command, reads%s clk cycles after it", what,
                 take_first_edge - command_edge, offsets);
    endtask

    // Search and zoom passes in turn, three command phases and both read phases of each
    task automatic test_waiting_flag();
        ready_mode = READY_HIGH;
        power_on();
        load_case(run_case_name("workload"));
        if (!case_has_zoom || search_count != 8 || zoom_count != 8)
            fail($sformatf("case %s needs eight search and eight zoom words for the waiting_flag run", loaded_case));
        apply_registers(1'b0);
        capture_record();
        load_replica();
        for (int i = 0; i < 12; i++) begin
            apply_registers(i % 2 == 1);
            pass_with_reads(i % 2 == 1 ? OP_ZOOM : OP_SEARCH, i / 4, (i / 2) % 2 == 1);
        end
        $display("%0d STATUS reads ended their setup phase in the 8 clk cycles after a first word", reads_near_copy);
    endtask

    // A pass that bist_en meets at its end either completes, with result 1 and every word,
    // or is aborted, with result 2, count 0 and no word. The interface leaves open whether
    // the tag of an aborted pass is its own or that of the pass before.
    int outcome_before = -1;

    task automatic judge_pass_at_bist(input int words_before, input int tag_before, input string what,
                                      output logic completed);
        logic [31:0] status;
        longint limit;
        int words;
        limit = bist_rise_cycle + BIST_ABORT_CYCLES + BIST_ABORT_TOLERANCE;
        do
            read_status(status);
        while ((status[0] || status[2] || status[3]) && cycle < limit);
        clk_cycles(20);
        words = words_received - words_before;
        $display("%s: %s after %0d cycles, %0d words", what, status_text(status), cycle - bist_rise_cycle, words);
        expect_status(status, 0, 0, 0, 0, -1, what);
        completed = int'(status[11:8]) == RESULT_DONE;
        if (completed) begin
            if (words != pass_count || int'(status[19:16]) != pass_count || int'(status[15:12]) != pass_tag)
                fail($sformatf("%s: result 1 with %0d words and %s, a completed pass sends its %0d words and shows tag %0d",
                               what, words, status_text(status), pass_count, pass_tag));
            check_schedule_registers();
            passes_done++;
        end else if (int'(status[11:8]) == RESULT_BIST) begin
            if (words != 0 || status[19:16] != 4'h0 ||
                (int'(status[15:12]) != pass_tag && int'(status[15:12]) != tag_before))
                fail($sformatf("%s: result 2 with %0d words and %s, an aborted pass sends no word and shows count 0",
                               what, words, status_text(status)));
            expected_head = expected_tail;
            abort_cycle = bist_rise_cycle;
        end else begin
            fail($sformatf("%s: result %0d, 1 or 2 expected", what, status[11:8]));
        end

        // The core sees bist_en a fixed number of cycles after it rises, so over a sweep
        // that raises it later each time the outcome changes once, from abort to completion
        if (outcome_before == 1 && !completed)
            fail($sformatf("%s: the pass was aborted, although one that met bist_en earlier completed", what));
        if (outcome_before == 0 && completed)
            $display("%s: first pass of the sweep that completes", what);
        outcome_before = completed;
        bist_drop();
    endtask

    // bist_en is first sampled high at the clk edge edge_high
    task automatic bist_raise_at(input longint edge_high);
        while (cycle < edge_high - 1)
            after_clk_edge();
        bist_en <= 1'b1;
        bist_men <= 1'b0;
        bist_rise_cycle = cycle;
    endtask

    // Input with an empty queue: a reference pass gives the clk edge of the first word, then
    // bist_en is first sampled high 9 to 0 edges before that edge. Each memory test clears
    // the record and replica, so every later step captures and loads again.
    task automatic test_bist_at_copy();
        logic [31:0] status;
        longint first_word_cycles;
        longint first_word_edge;
        logic completed;
        int tag_before;
        int words;
        string what;
        ready_mode = READY_HIGH;
        power_on();
        load_case(run_case_name("replica_offsets"));
        apply_registers(1'b0);
        capture_record();
        load_replica();

        take_first_edge = -1;
        command_at_phase(OP_SEARCH, 0.35, 0.65, "reference pass");
        first_word_edge = edges_until(access_edge_ns);
        note_pass_start(OP_SEARCH);
        finish_pass(1'b1);
        first_word_cycles = take_first_edge - first_word_edge;
        $display("reference pass: first word taken %0d clk edges after the access edge of the command", first_word_cycles);

        for (int step = 9; step >= 0; step--) begin
            what = $sformatf("bist_en %0d clk edges before the first word of a pass", step);
            if (step != 9) begin
                capture_record();
                load_replica();
            end
            read_status(status);
            tag_before = int'(status[15:12]);
            take_first_edge = -1;
            words = words_received;
            command_at_phase(OP_SEARCH, 0.35, 0.65, what);
            first_word_edge = edges_until(access_edge_ns) + first_word_cycles;
            note_pass_start(OP_SEARCH);
            bist_raise_at(first_word_edge - step);
            judge_pass_at_bist(words, tag_before, what, completed);

            // bist_en first high at the edge of the first word comes after the list copy, so
            // the pass must complete as the reference did
            if (take_first_edge >= 0 && take_first_edge != first_word_edge)
                $display("%s: first word at edge %0d, %0d expected", what, take_first_edge, first_word_edge);
            if (step == 0 && !completed)
                fail($sformatf("%s: the pass was aborted after its list copy", what));
            else if (step == 0 && take_first_edge != first_word_edge)
                fail($sformatf("%s: first word at edge %0d, the reference pass gives %0d", what, take_first_edge,
                               first_word_edge));
        end
    endtask

    // Input with a waiting pass: the eight words of pass A stay queued with cand_ready low,
    // pass B ends and waits, then seven words are taken and the last one at edge T. bist_en
    // is first sampled high from T - 4 to T + 2.
    task automatic test_bist_at_drain();
        logic [31:0] status;
        longint limit;
        longint last_edge;
        logic completed;
        int tag_before;
        int words;
        string what;
        power_on();
        load_case(run_case_name("replica_offsets"));
        if (search_count != 8)
            fail($sformatf("case %s needs eight search words for the bist_at_drain run", loaded_case));
        apply_registers(1'b0);
        for (int step = -4; step <= 2; step++) begin
            what = $sformatf("bist_en first high at T %s %0d, T the edge of the last queued word", pick(step < 0, "-", "+"),
                             step < 0 ? -step : step);
            ready_mode = READY_LOW;
            capture_record();
            load_replica();
            start_pass(OP_SEARCH);
            finish_pass(1'b0);
            tag_before = pass_tag;
            words = words_received;

            start_pass(OP_SEARCH);
            limit = cycle + 45000;
            do begin
                pclk_cycles(16);
                read_status(status);
            end while (!status[4] && cycle < limit);
            expect_status(status, 1, 0, 1, 1, -1, what);
            if (!status[4])
                fail($sformatf("%s: the second pass never showed waiting: %s", what, status_text(status)));
            pop_words(search_count - 1);

            // cand_ready is set at edge T - 1 and sampled at T
            after_clk_edge();
            last_edge = cycle + 8;
            while (cycle < last_edge + 2) begin
                after_clk_edge();
                if (cycle == last_edge - 2) begin
                    pop_remaining = 1;
                    ready_mode = READY_POP;
                end
                if (cycle == last_edge + step - 1) begin
                    bist_en <= 1'b1;
                    bist_men <= 1'b0;
                    bist_rise_cycle = cycle;
                end
            end
            if (take_last_edge != last_edge || words_received != words + search_count)
                fail($sformatf("%s: last queued word taken at edge %0d, %0d expected, %0d of %0d words taken", what,
                               take_last_edge, last_edge, words_received - words, search_count));
            pop_remaining = 0;
            ready_mode = READY_HIGH;
            judge_pass_at_bist(words + search_count, tag_before, what, completed);
        end
    endtask

    // ------------------------------------------------------------------
    // APB reset in the drain of a memory-test abort
    // ------------------------------------------------------------------

    real bist_rise_ns = 0.0;

    // A capture or a search pass is aborted by bist_en, which falls again 26 cycles after it
    // rises, long before the drain ends. bist_rise_ns is the clk edge after which bist_en
    // rises, so it is first sampled high one period later.
    task automatic abort_by_bist(input int opcode);
        if (opcode == OP_CAPTURE)
            capture_begin();
        else
            start_pass_unchecked(opcode);
        clk_cycles(100 + random_below(500));
        bist_raise();
        abort_cycle = bist_rise_cycle;
        bist_rise_ns = clk_edge_ns - (cycle - bist_rise_cycle) * clk_period_ns;
        bist_drop();
        sample_mode = SAMPLES_NOISE;
    endtask

    // presetn falls in the clk cycle after edge `offset` of the drain, counted from the rise
    // of bist_en, and stays low for 160 to 165 ns
    real apb_release_ns = 0.0;

    task automatic reset_at_drain_edge(input int offset, input string what);
        real fall_ns;
        fall_ns = bist_rise_ns + (offset + 0.2 + 0.6 * random_fraction()) * clk_period_ns;
        if (fall_ns < $realtime)
            fail($sformatf("%s: the abort took too long to reach the reset", what));
        wait_until(fall_ns);
        assert_resets(RESET_APB);
        #(160.0 + 5.0 * random_fraction());
        release_resets(RESET_APB);
        apb_release_ns = $realtime;
    endtask

    // COMMAND writes back to back, the first with its setup phase ending at pclk edge
    // first_edge after presetn rises, until one is taken. A write with its setup phase ending
    // at edge 6 or later must be taken, even where the reset synchronizer resolves late.
    task automatic command_after_apb_reset(input int opcode, input int first_edge, input string what,
                                           output int setup_index, output logic taken);
        logic [31:0] ignored;
        logic error;
        if (first_edge == 2) begin
            @(posedge pclk);
            #(DRIVE_DELAY_NS);
        end
        do begin
            apb_transfer(1'b1, ADDR_COMMAND, opcode, 1'b1, ignored, error);
            setup_index = int'($floor((setup_edge_ns - apb_release_ns) / pclk_period_ns)) + 1;
        end while (error && setup_index < 6);
        taken = !error;
        if (error)
            fail($sformatf("%s: COMMAND write refused with its setup phase ending at pclk edge %0d after presetn rose",
                           what, setup_index));
    endtask

    // STATUS is read back to back until the abort shows result 2. The drain end is the number
    // of clk edges from the rise of bist_en to the end of that read's setup phase.
    task automatic drain_reference(input int opcode, output int drain_edges);
        logic [31:0] status;
        logic error;
        longint limit;
        string what;
        what = $sformatf("reference %s aborted by bist_en", pick(opcode == OP_CAPTURE, "capture", "search pass"));
        abort_by_bist(opcode);
        limit = bist_rise_cycle + BIST_ABORT_CYCLES + BIST_ABORT_TOLERANCE;
        @(posedge pclk);
        #(DRIVE_DELAY_NS);
        do begin
            apb_transfer(1'b0, ADDR_STATUS, 32'h0, 1'b1, status, error);
            if (error)
                fail($sformatf("%s: STATUS read got apb_pslverr", what));
        end while (status[0] && cycle < limit);
        drain_edges = int'($floor((setup_edge_ns - bist_rise_ns) / clk_period_ns));
        $display("%s: %s in the read whose setup phase ends %0d clk edges after the rise", what,
                 status_text(status), drain_edges);
        expect_status(status, 0, 0, 0, 0, RESULT_BIST, what);
        if (drain_edges < DRAIN_CYCLES || drain_edges > BIST_ABORT_CYCLES + BIST_ABORT_TOLERANCE)
            fail($sformatf("%s: result 2 seen %0d cycles after the rise, %0d to %0d expected", what, drain_edges,
                           DRAIN_CYCLES, BIST_ABORT_CYCLES + BIST_ABORT_TOLERANCE));
        capture_record();
        load_replica();
    endtask

    // First clk edge that samples replica_ready high once ready_watch is set
    logic ready_watch = 1'b0;
    real ready_first_ns = 0.0;

    always @(posedge clk)
        if (ready_watch && replica_ready === 1'b1) begin
            ready_first_ns = $realtime;
            ready_watch = 1'b0;
        end

    // A replica load written after presetn early in the drain must wait for the drain end,
    // which replica_ready shows at the port. The port carries noise until shortly before, so
    // a load that starts early takes a sample nobody offered.
    task automatic replica_after_reset_in_drain();
        logic [31:0] status;
        logic taken;
        int setup_index;
        string what;
        what = "replica load after presetn at edge 40 of the drain of an aborted capture";
        abort_by_bist(OP_CAPTURE);
        replica_stop();
        replica_noise = 1'b1;
        reset_at_drain_edge(40, what);
        command_after_apb_reset(OP_REPLICA, 1, what, setup_index, taken);
        ready_watch = 1'b1;
        while (cycle < abort_cycle + DRAIN_CYCLES - 7)
            @(posedge clk);
        replica_start_offer();
        replica_end();
        ready_watch = 1'b0;
        $display("%s: replica_ready first sampled high %0.0f clk edges after the rise of bist_en", what,
                 $floor((ready_first_ns - bist_rise_ns) / clk_period_ns + 0.5));
        read_status(status);
        expect_status(status, 0, 0, 0, 1, RESULT_DONE, what);
        capture_record();
    endtask

    // After presetn a capture is written as soon as the APB side takes it. The old drain must
    // not complete it, so it must still be busy with result 0 after the drain, and complete
    // with result 1 and a valid record once its strobes are in. A replica load follows.
    task automatic reset_in_drain(input int opcode, input int offset, input int first_edge, input int drain_edges);
        logic [31:0] status;
        logic taken;
        real taken_ns;
        int setup_index;
        longint drain_end;
        longint start_edge;
        string what;
        what = $sformatf("presetn %0d clk edges after bist_en rose in a %s (%0d from the drain end)", offset,
                         pick(opcode == OP_CAPTURE, "capture", "search pass"), offset - drain_edges);
        abort_by_bist(opcode);
        reset_at_drain_edge(offset, what);
        command_after_apb_reset(OP_CAPTURE, first_edge, what, setup_index, taken);
        if (!taken)
            return;
        taken_ns = access_edge_ns;
        start_edge = edges_until(taken_ns) + 10;

        // Noise until the core may take the capture, then the record
        drain_end = abort_cycle + DRAIN_CYCLES;
        while (cycle < drain_end - 4)
            @(posedge clk);
        if (start_edge < drain_end + 16)
            start_edge = drain_end + 16;
        strobe_count = 0;
        record_last_edge = 0;
        record_start_edge = start_edge;
        sample_mode = SAMPLES_HELD;

        // Past the end of the old drain
        while (cycle < abort_cycle + BIST_ABORT_CYCLES + BIST_ABORT_TOLERANCE)
            @(posedge clk);
        read_status(status);
        expect_status(status, 1, 0, 0, 0, RESULT_NONE, {what, ", capture after the old drain"});
        capture_end();
        $display("%s: capture taken at pclk edge %0d after presetn rose, result 1 after %0d strobes, %0.0f clk cycles after its command",
                 what, setup_index, strobe_count, (capture_end_ns - taken_ns) / clk_period_ns);

        load_replica();
        read_status(status);
        expect_status(status, 0, 0, 1, 1, RESULT_DONE, {what, ", replica load after the capture"});
    endtask

    // The drain end is measured in STATUS. presetn then falls early and in the middle of the
    // drain, and after each of the last 50 edges before the drain end and the first two
    // after it. A capture written after presetn reaches its access edge about 31 cycles
    // after the fall, and the core takes a waiting command some 14 cycles before STATUS shows
    // the end, so only falls from about 45 edges before the end leave the capture waiting for
    // the drain. The passes are swept around that point. The captures run with the register
    // reset values, and the last trial of each kind is searched.
    task automatic test_apb_reset_in_drain();
        int drain_edges;
        int trial;
        power_on();
        load_case(run_case_name("replica_offsets"));
        if (case_interval != 128)
            fail($sformatf("case %s needs block interval 128 for the apb_reset_in_drain run", loaded_case));
        apply_registers(1'b0);
        capture_record();
        load_replica();

        drain_reference(OP_CAPTURE, drain_edges);
        reset_in_drain(OP_CAPTURE, 40, 1, drain_edges);
        reset_in_drain(OP_CAPTURE, 520, 2, drain_edges);
        replica_after_reset_in_drain();
        trial = 0;
        for (int offset = drain_edges - 50; offset <= drain_edges + 2; offset++) begin
            reset_in_drain(OP_CAPTURE, offset, 1 + trial % 2, drain_edges);
            trial++;
        end
        apply_registers(1'b0);
        start_pass(OP_SEARCH);
        finish_pass(1'b1);

        drain_reference(OP_SEARCH, drain_edges);
        reset_in_drain(OP_SEARCH, 520, 1, drain_edges);
        for (int offset = drain_edges - 50; offset <= drain_edges - 35; offset++) begin
            reset_in_drain(OP_SEARCH, offset, 1 + trial % 2, drain_edges);
            trial++;
        end
        apply_registers(1'b0);
        start_pass(OP_SEARCH);
        finish_pass(1'b1);
    endtask

    // ------------------------------------------------------------------
    // Main
    // ------------------------------------------------------------------

    task automatic check_words_arrived();
        clk_cycles(50);
        if (expected_head != expected_tail)
            fail($sformatf("%0d expected candidate words never arrived", expected_tail - expected_head));
    endtask

    // A further part of a run starts as a run of its own. Both resets fall and the clocks
    // stop, the bench's state and inputs return to those at time 0, and the random streams
    // and pclk phase are set from the part's seed. The clocks then restart from there, and
    // the part's own power_on releases the resets. A +watchdog_ns plusarg replaces the
    // part's watchdog time.
    task automatic start_part(input string name, input int part_seed, input real part_watchdog_ns);
        check_words_arrived();
        mid_clk_cycle();
        assert_resets(RESET_BOTH);
        clocks_on = 1'b0;
        #(4.0 * pclk_period_ns);

        // Inputs
        sample_valid = 1'b0;
        {sample_q, sample_i} = 8'h0;
        replica_valid = 1'b0;
        {replica_q, replica_i} = 8'h0;
        cand_ready = 1'b0;
        apb_psel = 1'b0;
        apb_penable = 1'b0;
        apb_pwrite = 1'b0;
        apb_paddr = 12'h0;
        apb_pwdata = 32'h0;
        bist_en = 1'b0;
        bist_sel = 4'h0;
        bist_addr = 9'h0;
        bist_wdata = 64'h0;
        bist_mask = 64'h0;
        bist_men = 1'b0;
        bist_wen = 1'b0;
        bist_ren = 1'b0;

        // Port drivers and bookkeeping
        sample_mode = SAMPLES_OFF;
        sample_gap_percent = 0;
        strobe_count = 0;
        record_start_edge = 0;
        record_last_edge = 0;
        burst_strobes = 0;
        replica_offer = 1'b0;
        replica_noise = 1'b0;
        replica_allowed = 1'b0;
        replica_stall_percent = 0;
        replica_taken = 0;
        ready_mode = READY_HIGH;
        ready_percent = 70;
        pop_remaining = 0;
        free_tag_seen = -1;
        take_first_edge = -1;
        take_last_edge = -1;
        abort_cycle = -100000;
        pass_tag = 0;
        pass_tag_free = 1'b0;
        pass_count = 0;
        bist_checking = 1'b0;
        bist_reference.retained = 8'h00;
        reads_near_copy = 0;
        outcome_before = -1;
        ready_watch = 1'b0;

        seed_streams(part_seed);
        if (!watchdog_given)
            watchdog_ns = part_watchdog_ns;
        $display("part %s, seed %0d, pclk phase %0.3f ns, watchdog %0.0f ns", name, part_seed, pclk_phase_ns,
                 watchdog_ns);
        part_start_ns = $realtime;
        clocks_on = 1'b1;
    endtask

    task automatic finish_run();
        check_words_arrived();
        if (passes_done > 0) begin
            $display("FIGURE block_cycles %0d", block_cycles_largest);
            $display("FIGURE latency_cycles %0d", latency_largest);
        end
        $display("run %s: %0d passes checked, %0d candidate words, %0d cycles", test_name, passes_done,
                 words_received, cycle);
        if (total_errors() != 0) begin
            stop_with_failure();
        end else begin
            finished = 1'b1;
            $display("BENCH PASS");
            $finish;
        end
    endtask

    initial begin
        wait (settings_ready);
        $display("run %s, seed %0d, clk %0.3f ns, pclk %0.3f ns with phase %0.3f ns", test_name, seed,
                 clk_period_ns, pclk_period_ns, pclk_phase_ns);
        // The further parts of queue, reset_apb and bist take the run's seed plus an offset,
        // which gives them seeds 13 to 16 at the seeds of design.json
        case (test_name)
            "workload":        test_workload();
            "replica_offsets": test_replica_offsets();
            "satellite":       test_satellite();
            "queue": begin
                test_queue();
                start_part("waiting_flag", seed + 9, 6.0e6);
                test_waiting_flag();
            end
            "reset_core":      test_reset_core();
            "reset_apb": begin
                test_reset_apb();
                start_part("apb_reset_in_drain", seed + 10, 12.0e6);
                test_apb_reset_in_drain();
            end
            "reset_both":      test_reset_both();
            "bist": begin
                test_bist();
                start_part("bist_at_copy", seed + 6, 6.0e6);
                test_bist_at_copy();
                start_part("bist_at_drain", seed + 7, 6.0e6);
                test_bist_at_drain();
            end
            "equal_lags":      test_equal_lags();
            "code_doppler":    test_code_doppler();
            "apb":             test_apb();
            "two_phases":      test_single_case("two_phases", 5, 100);
            default: begin
                fail($sformatf("unknown run '%s'", test_name));
                stop_with_failure();
            end
        endcase
        finish_run();
    end

endmodule
