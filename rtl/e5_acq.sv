// E5 acquisition engine, top level.
// The APB register file in the pclk domain hands commands to the core sequencer through
// acq_cdc. The sequencer drives capture, replica intake, resampler, transform, code
// multiply, zoom and peak sort, each on its own gated clock where it idles for long
// stretches. Every macro sits behind its wrapper on the free-running clock, and bist_mux
// sits between the units and the wrappers.
module e5_acq (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pclk,
  input  logic        presetn,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out,

  input  logic        sample_valid,
  input  logic [3:0]  sample_i,
  input  logic [3:0]  sample_q,

  input  logic        replica_valid,
  input  logic [3:0]  replica_i,
  input  logic [3:0]  replica_q,
  output logic        replica_ready,

  output logic [69:0] cand_data,
  output logic        cand_valid,
  input  logic        cand_ready,

  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  input  logic        bist_en,
  input  logic [3:0]  bist_sel,
  input  logic [8:0]  bist_addr,
  input  logic [63:0] bist_wdata,
  input  logic [63:0] bist_mask,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  output logic [63:0] bist_rdata
);

  // Scan chains are stitched after synthesis
  assign scan_out = 8'd0;

  // Resets
  logic core_rst_n;
  logic apb_rst_n;

  reset_sync u_core_reset (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (core_rst_n)
  );

  reset_sync u_apb_reset (
    .clk        (pclk),
    .rst_n      (presetn),
    .test_mode  (test_mode),
    .rst_n_sync (apb_rst_n)
  );

  // APB registers
  logic         apb_command;
  logic [2:0]   cfg_opcode;
  logic         apb_done;
  logic         apb_core_reset;
  logic         apb_record_valid;
  logic         apb_replica_valid;
  logic         apb_waiting;
  logic [16:0]  cfg_block_interval;
  logic [16:0]  cfg_code_period;
  logic [31:0]  cfg_threshold;
  logic [31:0]  cfg_carrier_phase;
  logic [31:0]  cfg_carrier_freq;
  logic [31:0]  cfg_carrier_fstep;
  logic [31:0]  cfg_carrier_bstep;
  logic [31:0]  cfg_carrier_baccel;
  logic [31:0]  cfg_code_start;
  logic [31:0]  cfg_code_step;
  logic [9:0]   cfg_code_rate;
  logic [31:0]  cfg_dechirp_step;
  logic [31:0]  cfg_dechirp_accel;
  logic [63:0]  cfg_sign;
  logic [135:0] cfg_zoom_phase;

  logic [3:0]   core_result;
  logic [3:0]   core_pass_tag;
  logic [3:0]   core_count;
  logic [15:0]  core_block_cycles;
  logic [8:0]   core_latency_min;
  logic [8:0]   core_latency_max;

  acq_regs u_regs (
    .pclk              (pclk),
    .presetn           (apb_rst_n),
    .scan_en           (scan_en),
    .apb_psel          (apb_psel),
    .apb_penable       (apb_penable),
    .apb_pwrite        (apb_pwrite),
    .apb_paddr         (apb_paddr),
    .apb_pwdata        (apb_pwdata),
    .apb_prdata        (apb_prdata),
    .apb_pready        (apb_pready),
    .apb_pslverr       (apb_pslverr),
    .command           (apb_command),
    .opcode            (cfg_opcode),
    .done              (apb_done),
    .core_reset        (apb_core_reset),
    .record_valid      (apb_record_valid),
    .replica_valid     (apb_replica_valid),
    .waiting           (apb_waiting),
    .core_result       (core_result),
    .core_pass_tag     (core_pass_tag),
    .core_count        (core_count),
    .core_block_cycles (core_block_cycles),
    .core_latency_min  (core_latency_min),
    .core_latency_max  (core_latency_max),
    .block_interval    (cfg_block_interval),
    .code_period       (cfg_code_period),
    .threshold         (cfg_threshold),
    .carrier_phase     (cfg_carrier_phase),
    .carrier_freq      (cfg_carrier_freq),
    .carrier_fstep     (cfg_carrier_fstep),
    .carrier_bstep     (cfg_carrier_bstep),
    .carrier_baccel    (cfg_carrier_baccel),
    .code_start        (cfg_code_start),
    .code_step         (cfg_code_step),
    .code_rate         (cfg_code_rate),
    .dechirp_step      (cfg_dechirp_step),
    .dechirp_accel     (cfg_dechirp_accel),
    .sign              (cfg_sign),
    .zoom_phase        (cfg_zoom_phase)
  );

  // Domain crossing
  logic core_ready;
  logic core_command;
  logic core_apb_reset;
  logic core_done;
  logic core_record_valid;
  logic core_replica_valid;
  logic core_waiting;

  acq_cdc u_cdc (
    .pclk               (pclk),
    .presetn            (apb_rst_n),
    .apb_command        (apb_command),
    .apb_done           (apb_done),
    .apb_core_reset     (apb_core_reset),
    .apb_record_valid   (apb_record_valid),
    .apb_replica_valid  (apb_replica_valid),
    .apb_waiting        (apb_waiting),
    .clk                (clk),
    .rst_n              (core_rst_n),
    .core_ready         (core_ready),
    .core_command       (core_command),
    .core_apb_reset     (core_apb_reset),
    .core_done          (core_done),
    .core_record_valid  (core_record_valid),
    .core_replica_valid (core_replica_valid),
    .core_waiting       (core_waiting)
  );

  // Sequencer
  logic         bist_active;
  logic         unit_abort;
  logic         capture_start;
  logic [16:0]  capture_interval;
  logic         capture_done;
  logic         replica_start;
  logic         replica_done;
  logic         blk_start;
  logic [5:0]   blk_index;
  logic [15:0]  blk_mu0;
  logic [31:0]  blk_phase;
  logic [31:0]  blk_freq;
  logic [9:0]   code_rate;
  logic         first_read;
  logic         in_sof;
  logic [1:0]   in_kind;
  logic [5:0]   in_frame;
  logic         rd_start;
  logic [1:0]   rd_kind;
  logic         rd_parity;
  logic         first_write;
  logic         out_valid;
  logic [1:0]   out_kind;
  logic [5:0]   out_frame;
  logic [7:0]   out_pos;
  logic [11:0]  out_i;
  logic [11:0]  out_q;
  logic [16:0]  inv_base;
  logic [16:0]  code_period;
  logic [135:0] zoom_phase;
  logic         zoom_enable;
  logic         zoom_bank;
  logic         zoom_start;
  logic [63:0]  sign;
  logic [31:0]  dechirp_step;
  logic [31:0]  dechirp_accel;
  logic [31:0]  threshold;
  logic         mode;
  logic         list_clear;
  logic         copy_req;
  logic         copy_allowed;
  logic         copy_done;
  logic [3:0]   list_count;
  logic         queue_empty;
  logic         capture_clock_en;
  logic         replica_clock_en;
  logic         pass_clock_en;
  logic         zoom_clock_en;
  logic         transform_clock_en;

  acq_seq u_seq (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .command            (core_command),
    .ready              (core_ready),
    .apb_reset          (core_apb_reset),
    .done               (core_done),
    .cfg_opcode         (cfg_opcode),
    .cfg_block_interval (cfg_block_interval),
    .cfg_code_period    (cfg_code_period),
    .cfg_threshold      (cfg_threshold),
    .cfg_carrier_phase  (cfg_carrier_phase),
    .cfg_carrier_freq   (cfg_carrier_freq),
    .cfg_carrier_fstep  (cfg_carrier_fstep),
    .cfg_carrier_bstep  (cfg_carrier_bstep),
    .cfg_carrier_baccel (cfg_carrier_baccel),
    .cfg_code_start     (cfg_code_start),
    .cfg_code_step      (cfg_code_step),
    .cfg_code_rate      (cfg_code_rate),
    .cfg_dechirp_step   (cfg_dechirp_step),
    .cfg_dechirp_accel  (cfg_dechirp_accel),
    .cfg_sign           (cfg_sign),
    .cfg_zoom_phase     (cfg_zoom_phase),
    .result             (core_result),
    .pass_tag           (core_pass_tag),
    .count              (core_count),
    .block_cycles       (core_block_cycles),
    .latency_min        (core_latency_min),
    .latency_max        (core_latency_max),
    .record_valid       (core_record_valid),
    .replica_valid      (core_replica_valid),
    .waiting            (core_waiting),
    .bist_active        (bist_active),
    .unit_abort         (unit_abort),
    .capture_start      (capture_start),
    .interval           (capture_interval),
    .capture_done       (capture_done),
    .replica_start      (replica_start),
    .replica_done       (replica_done),
    .blk_start          (blk_start),
    .blk_index          (blk_index),
    .blk_mu0            (blk_mu0),
    .blk_phase          (blk_phase),
    .blk_freq           (blk_freq),
    .code_rate          (code_rate),
    .first_read         (first_read),
    .in_sof             (in_sof),
    .in_kind            (in_kind),
    .in_frame           (in_frame),
    .rd_start           (rd_start),
    .rd_kind            (rd_kind),
    .rd_parity          (rd_parity),
    .first_write        (first_write),
    .out_valid          (out_valid),
    .out_kind           (out_kind),
    .out_frame          (out_frame),
    .out_pos            (out_pos),
    .inv_base           (inv_base),
    .code_period        (code_period),
    .zoom_phase         (zoom_phase),
    .zoom_enable        (zoom_enable),
    .zoom_bank          (zoom_bank),
    .zoom_start         (zoom_start),
    .sign               (sign),
    .dechirp_step       (dechirp_step),
    .dechirp_accel      (dechirp_accel),
    .threshold          (threshold),
    .mode               (mode),
    .list_clear         (list_clear),
    .copy_req           (copy_req),
    .copy_allowed       (copy_allowed),
    .copy_done          (copy_done),
    .list_count         (list_count),
    .queue_empty        (queue_empty),
    .capture_clock_en   (capture_clock_en),
    .replica_clock_en   (replica_clock_en),
    .pass_clock_en      (pass_clock_en),
    .zoom_clock_en      (zoom_clock_en),
    .transform_clock_en (transform_clock_en)
  );

  // Unit clocks
  logic capture_clk;
  logic replica_clk;
  logic pass_clk;
  logic zoom_clk;
  logic transform_clk;

  clock_gate u_capture_gate (
    .clk     (clk),
    .enable  (capture_clock_en),
    .scan_en (scan_en),
    .gclk    (capture_clk)
  );

  clock_gate u_replica_gate (
    .clk     (clk),
    .enable  (replica_clock_en),
    .scan_en (scan_en),
    .gclk    (replica_clk)
  );

  clock_gate u_pass_gate (
    .clk     (clk),
    .enable  (pass_clock_en),
    .scan_en (scan_en),
    .gclk    (pass_clk)
  );

  clock_gate u_zoom_gate (
    .clk     (clk),
    .enable  (zoom_clock_en),
    .scan_en (scan_en),
    .gclk    (zoom_clk)
  );

  clock_gate u_transform_gate (
    .clk     (clk),
    .enable  (transform_clock_en),
    .scan_en (scan_en),
    .gclk    (transform_clk)
  );

  // Capture
  logic        cap_men;
  logic        cap_wen;
  logic [9:0]  cap_addr;
  logic [63:0] cap_din;

  sample_capture u_capture (
    .clk          (capture_clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .sample_valid (sample_valid),
    .sample_i     (sample_i),
    .sample_q     (sample_q),
    .start        (capture_start),
    .abort        (unit_abort),
    .interval     (capture_interval),
    .busy         (),
    .done         (capture_done),
    .rec_men      (cap_men),
    .rec_wen      (cap_wen),
    .rec_addr     (cap_addr),
    .rec_din      (cap_din)
  );

  // Resampler
  logic        res_men;
  logic        res_ren;
  logic [9:0]  res_addr;
  logic [63:0] res_dout;
  logic        fwd_valid;
  logic [11:0] fwd_i;
  logic [11:0] fwd_q;

  resampler u_resampler (
    .clk        (pass_clk),
    .rst_n      (core_rst_n),
    .blk_start  (blk_start),
    .abort      (unit_abort),
    .blk_index  (blk_index),
    .blk_mu0    (blk_mu0),
    .blk_phase  (blk_phase),
    .blk_freq   (blk_freq),
    .code_rate  (code_rate),
    .rec_men    (res_men),
    .rec_ren    (res_ren),
    .rec_addr   (res_addr),
    .rec_dout   (res_dout),
    .first_read (first_read),
    .fwd_valid  (fwd_valid),
    .fwd_i      (fwd_i),
    .fwd_q      (fwd_q)
  );

  // Record port, shared by capture and resampler, which never run together
  logic       rec_men;
  logic       rec_wen;
  logic       rec_ren;
  logic [9:0] rec_addr;
  logic [1:0] rec_half_read;

  assign rec_men  = cap_men | res_men;
  assign rec_wen  = cap_men & cap_wen;
  assign rec_ren  = ~cap_men & res_ren;
  assign rec_addr = cap_men ? cap_addr : res_addr;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      rec_half_read <= 2'b00;
    end else begin
      rec_half_read <= {rec_half_read[0], rec_addr[9]};
    end
  end

  // Replica intake
  logic        stg_men;
  logic        stg_wen;
  logic [7:0]  stg_addr;
  logic [31:0] stg_din;

  replica_in u_replica_in (
    .clk           (replica_clk),
    .rst_n         (core_rst_n),
    .replica_valid (replica_valid),
    .replica_i     (replica_i),
    .replica_q     (replica_q),
    .replica_ready (replica_ready),
    .start         (replica_start),
    .abort         (unit_abort),
    .done          (replica_done),
    .stg_men       (stg_men),
    .stg_wen       (stg_wen),
    .stg_addr      (stg_addr),
    .stg_din       (stg_din)
  );

  // Transform
  logic        buf_valid;
  logic [11:0] buf_i;
  logic [11:0] buf_q;
  logic        z_sof;
  logic [2:0]  z_frame;
  logic        z_valid;
  logic [11:0] z_i;
  logic [11:0] z_q;
  logic        d128_men;
  logic        d128_wen;
  logic        d128_ren;
  logic [5:0]  d128_addr;
  logic [63:0] d128_din;
  logic [63:0] d128_bm;
  logic [63:0] d128_dout;
  logic        d64_men;
  logic        d64_wen;
  logic        d64_ren;
  logic [5:0]  d64_addr;
  logic [63:0] d64_din;
  logic [63:0] d64_bm;
  logic [63:0] d64_dout;

  fft_pipe u_fft (
    .clk       (transform_clk),
    .rst_n     (core_rst_n),
    .in_sof    (in_sof),
    .in_kind   (in_kind),
    .in_frame  (in_frame),
    .fwd_valid (fwd_valid),
    .fwd_i     (fwd_i),
    .fwd_q     (fwd_q),
    .buf_valid (buf_valid),
    .buf_i     (buf_i),
    .buf_q     (buf_q),
    .z_sof     (z_sof),
    .z_frame   (z_frame),
    .z_valid   (z_valid),
    .z_i       (z_i),
    .z_q       (z_q),
    .d128_men  (d128_men),
    .d128_wen  (d128_wen),
    .d128_ren  (d128_ren),
    .d128_addr (d128_addr),
    .d128_din  (d128_din),
    .d128_bm   (d128_bm),
    .d128_dout (d128_dout),
    .d64_men   (d64_men),
    .d64_wen   (d64_wen),
    .d64_ren   (d64_ren),
    .d64_addr  (d64_addr),
    .d64_din   (d64_din),
    .d64_bm    (d64_bm),
    .d64_dout  (d64_dout),
    .out_valid (out_valid),
    .out_kind  (out_kind),
    .out_frame (out_frame),
    .out_pos   (out_pos),
    .out_i     (out_i),
    .out_q     (out_q)
  );

  // Code multiply
  logic        rep_men;
  logic        rep_wen;
  logic        rep_ren;
  logic [7:0]  rep_addr;
  logic [31:0] rep_din;
  logic [31:0] rep_dout;
  logic        pa_men;
  logic        pa_wen;
  logic [7:0]  pa_addr;
  logic [31:0] pa_din;
  logic        pb_men;
  logic        pb_ren;
  logic [7:0]  pb_addr;
  logic [31:0] pb_dout;

  code_mult u_code_mult (
    .clk               (transform_clk),
    .rst_n             (core_rst_n),
    .fft_valid         (out_valid),
    .fft_kind          (out_kind),
    .fft_frame         (out_frame),
    .fft_pos           (out_pos),
    .fft_i             (out_i),
    .fft_q             (out_q),
    .rd_start          (rd_start),
    .rd_kind           (rd_kind),
    .rd_parity         (rd_parity),
    .abort             (unit_abort),
    .buf_valid         (buf_valid),
    .buf_i             (buf_i),
    .buf_q             (buf_q),
    .rep_men           (rep_men),
    .rep_wen           (rep_wen),
    .rep_ren           (rep_ren),
    .rep_addr          (rep_addr),
    .rep_din           (rep_din),
    .rep_dout          (rep_dout),
    .stg_men           (stg_men),
    .stg_wen           (stg_wen),
    .stg_addr          (stg_addr),
    .stg_din           (stg_din),
    .pa_men            (pa_men),
    .pa_wen            (pa_wen),
    .pa_addr           (pa_addr),
    .pa_din            (pa_din),
    .pb_men            (pb_men),
    .pb_ren            (pb_ren),
    .pb_addr           (pb_addr),
    .pb_dout           (pb_dout),
    .first_write       (first_write),
    .first_write_frame ()
  );

  // Zoom
  logic        zw_men;
  logic        zw_wen;
  logic [8:0]  zw_addr;
  logic [31:0] zw_din;
  logic        zr_men;
  logic        zr_ren;
  logic [8:0]  zr_addr;
  logic [31:0] zr_dout;

  zoom_store u_zoom_store (
    .clk         (zoom_clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .enable      (zoom_enable),
    .inv_base    (inv_base),
    .code_period (code_period),
    .zoom_phase  (zoom_phase),
    .fft_valid   (out_valid),
    .fft_kind    (out_kind),
    .fft_frame   (out_frame),
    .fft_pos     (out_pos),
    .fft_i       (out_i),
    .fft_q       (out_q),
    .zw_men      (zw_men),
    .zw_wen      (zw_wen),
    .zw_addr     (zw_addr),
    .zw_din      (zw_din)
  );

  zoom_read u_zoom_read (
    .clk           (zoom_clk),
    .rst_n         (core_rst_n),
    .start         (zoom_start),
    .abort         (unit_abort),
    .sign          (sign),
    .dechirp_step  (dechirp_step),
    .dechirp_accel (dechirp_accel),
    .zr_men        (zr_men),
    .zr_ren        (zr_ren),
    .zr_addr       (zr_addr),
    .zr_dout       (zr_dout),
    .z_sof         (z_sof),
    .z_frame       (z_frame),
    .z_valid       (z_valid),
    .z_i           (z_i),
    .z_q           (z_q),
    .done          ()
  );

  // The zoom store writes bank zoom_bank and the reader reads the other one
  logic        zoom0_men;
  logic        zoom0_wen;
  logic        zoom0_ren;
  logic [8:0]  zoom0_addr;
  logic        zoom1_men;
  logic        zoom1_wen;
  logic        zoom1_ren;
  logic [8:0]  zoom1_addr;
  logic [1:0]  zoom_read_bank;

  assign zoom0_men  = zoom_bank ? zr_men : zw_men;
  assign zoom0_wen  = ~zoom_bank & zw_wen;
  assign zoom0_ren  = zoom_bank & zr_ren;
  assign zoom0_addr = zoom_bank ? zr_addr : zw_addr;
  assign zoom1_men  = zoom_bank ? zw_men : zr_men;
  assign zoom1_wen  = zoom_bank & zw_wen;
  assign zoom1_ren  = ~zoom_bank & zr_ren;
  assign zoom1_addr = zoom_bank ? zw_addr : zr_addr;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      zoom_read_bank <= 2'b00;
    end else begin
      zoom_read_bank <= {zoom_read_bank[0], ~zoom_bank};
    end
  end

  // Peak sort
  peak_sort u_peak_sort (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .fft_valid    (out_valid),
    .fft_kind     (out_kind),
    .fft_frame    (out_frame),
    .fft_pos      (out_pos),
    .fft_i        (out_i),
    .fft_q        (out_q),
    .inv_base     (inv_base),
    .code_period  (code_period),
    .threshold    (threshold),
    .mode         (mode),
    .zoom_phase   (zoom_phase),
    .pass_tag     (core_pass_tag),
    .list_clear   (list_clear),
    .copy_req     (copy_req),
    .copy_allowed (copy_allowed),
    .abort        (unit_abort),
    .copy_done    (copy_done),
    .list_count   (list_count),
    .queue_empty  (queue_empty),
    .cand_data    (cand_data),
    .cand_valid   (cand_valid),
    .cand_ready   (cand_ready)
  );

  // Memory test access
  logic [8:0]  func_men;
  logic [8:0]  mem_men;
  logic        mem_bist_en;
  logic [8:0]  mem_bist_men;
  logic        rec_bist_wen;
  logic        rec_bist_ren;
  logic [8:0]  rec_bist_addr;
  logic [63:0] rec_bist_din;
  logic [63:0] rec_bist_bm;
  logic        fftd_bist_wen;
  logic        fftd_bist_ren;
  logic [5:0]  fftd_bist_addr;
  logic [63:0] fftd_bist_din;
  logic [63:0] fftd_bist_bm;
  logic        prod_bist_wen;
  logic        prod_bist_ren;
  logic [7:0]  prod_bist_addr;
  logic [31:0] prod_bist_din;
  logic [31:0] prod_bist_bm;
  logic        zoom_bist_wen;
  logic        zoom_bist_ren;
  logic [8:0]  zoom_bist_addr;
  logic [31:0] zoom_bist_din;
  logic [31:0] zoom_bist_bm;
  logic [63:0] rec0_dout;
  logic [63:0] rec1_dout;
  logic [31:0] product_a_dout;
  logic [31:0] zoom0_dout;
  logic [31:0] zoom1_dout;

  assign func_men = {zoom1_men, zoom0_men, pb_men, pa_men, rep_men, d64_men, d128_men,
                     rec_men & rec_addr[9], rec_men & ~rec_addr[9]};

  bist_mux u_bist_mux (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .bist_en        (bist_en),
    .bist_sel       (bist_sel),
    .bist_addr      (bist_addr),
    .bist_wdata     (bist_wdata),
    .bist_mask      (bist_mask),
    .bist_men       (bist_men),
    .bist_wen       (bist_wen),
    .bist_ren       (bist_ren),
    .bist_rdata     (bist_rdata),
    .bist_active    (bist_active),
    .func_men       (func_men),
    .mem_men        (mem_men),
    .mem_bist_en    (mem_bist_en),
    .mem_bist_men   (mem_bist_men),
    .rec_bist_wen   (rec_bist_wen),
    .rec_bist_ren   (rec_bist_ren),
    .rec_bist_addr  (rec_bist_addr),
    .rec_bist_din   (rec_bist_din),
    .rec_bist_bm    (rec_bist_bm),
    .rec0_dout      (rec0_dout),
    .rec1_dout      (rec1_dout),
    .fftd_bist_wen  (fftd_bist_wen),
    .fftd_bist_ren  (fftd_bist_ren),
    .fftd_bist_addr (fftd_bist_addr),
    .fftd_bist_din  (fftd_bist_din),
    .fftd_bist_bm   (fftd_bist_bm),
    .fftd128_dout   (d128_dout),
    .fftd64_dout    (d64_dout),
    .prod_bist_wen  (prod_bist_wen),
    .prod_bist_ren  (prod_bist_ren),
    .prod_bist_addr (prod_bist_addr),
    .prod_bist_din  (prod_bist_din),
    .prod_bist_bm   (prod_bist_bm),
    .replica_dout   (rep_dout),
    .product_a_dout (product_a_dout),
    .product_b_dout (pb_dout),
    .zoom_bist_wen  (zoom_bist_wen),
    .zoom_bist_ren  (zoom_bist_ren),
    .zoom_bist_addr (zoom_bist_addr),
    .zoom_bist_din  (zoom_bist_din),
    .zoom_bist_bm   (zoom_bist_bm),
    .zoom0_dout     (zoom0_dout),
    .zoom1_dout     (zoom1_dout)
  );

  // Memories
  sram_512x64 u_rec0 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .men       (mem_men[0]),
    .wen       (rec_wen),
    .ren       (rec_ren),
    .addr      (rec_addr[8:0]),
    .din       (cap_din),
    .bm        ({64{1'b1}}),
    .dout      (rec0_dout),
    .bist_en   (mem_bist_en),
    .bist_men  (mem_bist_men[0]),
    .bist_wen  (rec_bist_wen),
    .bist_ren  (rec_bist_ren),
    .bist_addr (rec_bist_addr),
    .bist_din  (rec_bist_din),
    .bist_bm   (rec_bist_bm)
  );

  sram_512x64 u_rec1 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .men       (mem_men[1]),
    .wen       (rec_wen),
    .ren       (rec_ren),
    .addr      (rec_addr[8:0]),
    .din       (cap_din),
    .bm        ({64{1'b1}}),
    .dout      (rec1_dout),
    .bist_en   (mem_bist_en),
    .bist_men  (mem_bist_men[1]),
    .bist_wen  (rec_bist_wen),
    .bist_ren  (rec_bist_ren),
    .bist_addr (rec_bist_addr),
    .bist_din  (rec_bist_din),
    .bist_bm   (rec_bist_bm)
  );

  assign res_dout = rec_half_read[1] ? rec1_dout : rec0_dout;

  sram_64x64 u_fftd128 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .men       (mem_men[2]),
    .wen       (d128_wen),
    .ren       (d128_ren),
    .addr      (d128_addr),
    .din       (d128_din),
    .bm        (d128_bm),
    .dout      (d128_dout),
    .bist_en   (mem_bist_en),
    .bist_men  (mem_bist_men[2]),
    .bist_wen  (fftd_bist_wen),
    .bist_ren  (fftd_bist_ren),
    .bist_addr (fftd_bist_addr),
    .bist_din  (fftd_bist_din),
    .bist_bm   (fftd_bist_bm)
  );

  sram_64x64 u_fftd64 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .men       (mem_men[3]),
    .wen       (d64_wen),
    .ren       (d64_ren),
    .addr      (d64_addr),
    .din       (d64_din),
    .bm        (d64_bm),
    .dout      (d64_dout),
    .bist_en   (mem_bist_en),
    .bist_men  (mem_bist_men[3]),
    .bist_wen  (fftd_bist_wen),
    .bist_ren  (fftd_bist_ren),
    .bist_addr (fftd_bist_addr),
    .bist_din  (fftd_bist_din),
    .bist_bm   (fftd_bist_bm)
  );

  sram_256x32 u_replica (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .men       (mem_men[4]),
    .wen       (rep_wen),
    .ren       (rep_ren),
    .addr      (rep_addr),
    .din       (rep_din),
    .bm        ({32{1'b1}}),
    .dout      (rep_dout),
    .bist_en   (mem_bist_en),
    .bist_men  (mem_bist_men[4]),
    .bist_wen  (prod_bist_wen),
    .bist_ren  (prod_bist_ren),
    .bist_addr (prod_bist_addr),
    .bist_din  (prod_bist_din),
    .bist_bm   (prod_bist_bm)
  );

  sram_2p_256x32 u_product (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .a_men       (mem_men[5]),
    .a_wen       (pa_wen),
    .a_ren       (1'b0),
    .a_addr      (pa_addr),
    .a_din       (pa_din),
    .a_bm        ({32{1'b1}}),
    .a_dout      (product_a_dout),
    .b_men       (mem_men[6]),
    .b_wen       (1'b0),
    .b_ren       (pb_ren),
    .b_addr      (pb_addr),
    .b_din       (32'd0),
    .b_bm        (32'd0),
    .b_dout      (pb_dout),
    .bist_en     (mem_bist_en),
    .a_bist_men  (mem_bist_men[5]),
    .a_bist_wen  (prod_bist_wen),
    .a_bist_ren  (prod_bist_ren),
    .a_bist_addr (prod_bist_addr),
    .a_bist_din  (prod_bist_din),
    .a_bist_bm   (prod_bist_bm),
    .b_bist_men  (mem_bist_men[6]),
    .b_bist_wen  (prod_bist_wen),
    .b_bist_ren  (prod_bist_ren),
    .b_bist_addr (prod_bist_addr),
    .b_bist_din  (prod_bist_din),
    .b_bist_bm   (prod_bist_bm)
  );

  sram_512x32 u_zoom0 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .men       (mem_men[7]),
    .wen       (zoom0_wen),
    .ren       (zoom0_ren),
    .addr      (zoom0_addr),
    .din       (zw_din),
    .bm        ({32{1'b1}}),
    .dout      (zoom0_dout),
    .bist_en   (mem_bist_en),
    .bist_men  (mem_bist_men[7]),
    .bist_wen  (zoom_bist_wen),
    .bist_ren  (zoom_bist_ren),
    .bist_addr (zoom_bist_addr),
    .bist_din  (zoom_bist_din),
    .bist_bm   (zoom_bist_bm)
  );

  sram_512x32 u_zoom1 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .men       (mem_men[8]),
    .wen       (zoom1_wen),
    .ren       (zoom1_ren),
    .addr      (zoom1_addr),
    .din       (zw_din),
    .bm        ({32{1'b1}}),
    .dout      (zoom1_dout),
    .bist_en   (mem_bist_en),
    .bist_men  (mem_bist_men[8]),
    .bist_wen  (zoom_bist_wen),
    .bist_ren  (zoom_bist_ren),
    .bist_addr (zoom_bist_addr),
    .bist_din  (zoom_bist_din),
    .bist_bm   (zoom_bist_bm)
  );

  assign zr_dout = zoom_read_bank[1] ? zoom1_dout : zoom0_dout;

endmodule
