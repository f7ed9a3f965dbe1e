// Command sequencer of the core.
// A command from acq_cdc loads the configuration copies and, a few cycles later, starts a
// capture, a replica load or a pass. A pass runs on a timeline of 512-cycle block periods
// that issues every block start, frame start and product-buffer read at a fixed cycle, forms
// the per-block parameters by accumulation, and ends with the list copy once the last output
// of the pass has left the transform. A memory test or an APB reset aborts the running
// command, and the core then waits until the pipelines have drained.
module acq_seq (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // command crossing
  input  logic         command,
  output logic         ready,
  input  logic         apb_reset,
  output logic         done,

  // configuration, held on the APB side while busy
  input  logic [2:0]   cfg_opcode,
  input  logic [16:0]  cfg_block_interval,
  input  logic [16:0]  cfg_code_period,
  input  logic [31:0]  cfg_threshold,
  input  logic [31:0]  cfg_carrier_phase,
  input  logic [31:0]  cfg_carrier_freq,
  input  logic [31:0]  cfg_carrier_fstep,
  input  logic [31:0]  cfg_carrier_bstep,
  input  logic [31:0]  cfg_carrier_baccel,
  input  logic [31:0]  cfg_code_start,
  input  logic [31:0]  cfg_code_step,
  input  logic [9:0]   cfg_code_rate,
  input  logic [31:0]  cfg_dechirp_step,
  input  logic [31:0]  cfg_dechirp_accel,
  input  logic [63:0]  cfg_sign,
  input  logic [135:0] cfg_zoom_phase,

  // status, held from completion until the next command
  output logic [3:0]   result,
  output logic [3:0]   pass_tag,
  output logic [3:0]   count,
  output logic [15:0]  block_cycles,
  output logic [8:0]   latency_min,
  output logic [8:0]   latency_max,
  output logic         record_valid,
  output logic         replica_valid,
  output logic         waiting,
  input  logic         bist_active,

  // capture and replica intake
  output logic         unit_abort,
  output logic         capture_start,
  output logic [16:0]  interval,
  input  logic         capture_done,
  output logic         replica_start,
  input  logic         replica_done,

  // resampler
  output logic         blk_start,
  output logic [5:0]   blk_index,
  output logic [15:0]  blk_mu0,
  output logic [31:0]  blk_phase,
  output logic [31:0]  blk_freq,
  output logic [9:0]   code_rate,
  input  logic         first_read,

  // transform input and product buffer reads
  output logic         in_sof,
  output logic [1:0]   in_kind,
  output logic [5:0]   in_frame,
  output logic         rd_start,
  output logic [1:0]   rd_kind,
  output logic         rd_parity,
  input  logic         first_write,

  // transform output
  input  logic         out_valid,
  input  logic [1:0]   out_kind,
  input  logic [5:0]   out_frame,
  input  logic [7:0]   out_pos,

  // zoom
  output logic [16:0]  inv_base,
  output logic [16:0]  code_period,
  output logic [135:0] zoom_phase,
  output logic         zoom_enable,
  output logic         zoom_bank,
  output logic         zoom_start,
  output logic [63:0]  sign,
  output logic [31:0]  dechirp_step,
  output logic [31:0]  dechirp_accel,

  // peak sort
  output logic [31:0]  threshold,
  output logic         mode,
  output logic         list_clear,
  output logic         copy_req,
  output logic         copy_allowed,
  input  logic         copy_done,
  input  logic [3:0]   list_count,
  input  logic         queue_empty,

  // unit clock enables
  output logic         capture_clock_en,
  output logic         replica_clock_en,
  output logic         pass_clock_en,
  output logic         zoom_clock_en,
  output logic         transform_clock_en
);

  localparam logic [2:0] OP_CAPTURE = 3'd1;
  localparam logic [2:0] OP_REPLICA = 3'd2;
  localparam logic [2:0] OP_SEARCH  = 3'd3;
  localparam logic [2:0] OP_ZOOM    = 3'd4;

  localparam logic [3:0] RESULT_COMPLETED = 4'd1;
  localparam logic [3:0] RESULT_BIST      = 4'd2;
  localparam logic [3:0] RESULT_INVALID   = 4'd3;

  localparam logic [1:0] KIND_FORWARD = 2'd0;
  localparam logic [1:0] KIND_INVERSE = 2'd1;
  localparam logic [1:0] KIND_REPLICA = 2'd2;
  localparam logic [1:0] KIND_ZOOM    = 2'd3;

  // Timeline slots within a block period
  localparam logic [8:0] SLOT_PASS_ENTRY    = 9'd480;
  localparam logic [8:0] SLOT_BLOCK_START   = 9'd495;
  localparam logic [8:0] SLOT_FORWARD       = 9'd0;
  localparam logic [8:0] SLOT_BASE          = 9'd200;
  localparam logic [8:0] SLOT_READ_START    = 9'd252;
  localparam logic [8:0] SLOT_INVERSE       = 9'd256;
  localparam logic [8:0] SLOT_ADVANCE       = 9'd256;
  localparam logic [8:0] SLOT_INV_BASE      = 9'd300;
  localparam logic [8:0] SLOT_ZOOM_SWAP     = 9'd300;
  localparam logic [8:0] SLOT_ZOOM_START    = 9'd313;
  localparam logic [8:0] SLOT_REPLICA_ENTRY = 9'd496;
  localparam logic [8:0] SLOT_REPLICA_READ  = 9'd508;

  localparam logic [6:0] PERIOD_ZOOM = 7'd66;

  typedef enum logic [2:0] {
    IDLE,
    SETTLE,
    CAPTURE,
    REPLICA,
    REPLICA_FRAME,
    PASS,
    COPY,
    DRAIN
  } state_t;

  state_t state;

  // Configuration copies
  logic        copy_clk;
  logic [2:0]  opcode;
  logic [16:0] block_interval;
  logic [31:0] carrier_fstep;
  logic [31:0] carrier_baccel;
  logic [31:0] code_step;

  clock_gate u_copy_gate (
    .clk     (clk),
    .enable  (command),
    .scan_en (scan_en),
    .gclk    (copy_clk)
  );

  always_ff @(posedge copy_clk or negedge rst_n) begin
    if (!rst_n) begin
      opcode         <= 3'd0;
      block_interval <= 17'd0;
      code_period    <= 17'd0;
      threshold      <= 32'd0;
      carrier_fstep  <= 32'd0;
      carrier_baccel <= 32'd0;
      code_step      <= 32'd0;
      code_rate      <= 10'd0;
      dechirp_step   <= 32'd0;
      dechirp_accel  <= 32'd0;
      sign           <= 64'd0;
      zoom_phase     <= 136'd0;
    end else begin
      opcode         <= cfg_opcode;
      block_interval <= cfg_block_interval;
      code_period    <= cfg_code_period;
      threshold      <= cfg_threshold;
      carrier_fstep  <= cfg_carrier_fstep;
      carrier_baccel <= cfg_carrier_baccel;
      code_step      <= cfg_code_step;
      code_rate      <= cfg_code_rate;
      dechirp_step   <= cfg_dechirp_step;
      dechirp_accel  <= cfg_dechirp_accel;
      sign           <= cfg_sign;
      zoom_phase     <= cfg_zoom_phase;
    end
  end

  assign interval = block_interval;

  // Command decode
  logic is_pass;
  logic is_zoom;
  logic is_transform;

  assign is_pass      = (opcode == OP_SEARCH) || (opcode == OP_ZOOM);
  assign is_zoom      = (opcode == OP_ZOOM);
  assign is_transform = is_pass || (opcode == OP_REPLICA);

  // Timeline position of the next cycle, so that the event registers below fire on it
  logic       timeline_run;
  logic [8:0] tick_slot;
  logic [6:0] tick_period;
  logic       pass_dispatch;
  logic       replica_dispatch;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tick_slot   <= 9'd0;
      tick_period <= 7'd0;
    end else if (pass_dispatch) begin
      tick_slot   <= SLOT_PASS_ENTRY;
      tick_period <= 7'd0;
    end else if (replica_dispatch) begin
      tick_slot   <= SLOT_REPLICA_ENTRY;
      tick_period <= 7'd0;
    end else if (timeline_run) begin
      tick_slot <= tick_slot + 9'd1;
      if (tick_slot == 9'd511) begin
        tick_period <= tick_period + 7'd1;
      end
    end
  end

  assign timeline_run = (state == PASS) || (state == REPLICA_FRAME);

  // Events. Period p holds the forward frame of block p - 1 and the inverse frame of
  // block p - 2.
  logic in_pass;
  logic block_event;
  logic forward_event;
  logic read_event;
  logic inverse_event;
  logic advance_event;
  logic base_event;
  logic inv_base_event;
  logic zoom_swap_event;
  logic zoom_start_event;
  logic replica_read_event;
  logic replica_frame_event;

  assign in_pass = (state == PASS);

  assign block_event    = in_pass && tick_slot == SLOT_BLOCK_START && tick_period <= 7'd63;
  assign forward_event  = in_pass && tick_slot == SLOT_FORWARD && tick_period >= 7'd1 && tick_period <= 7'd64;
  assign read_event     = in_pass && tick_slot == SLOT_READ_START && tick_period >= 7'd2 && tick_period <= 7'd65;
  assign inverse_event  = in_pass && tick_slot == SLOT_INVERSE && tick_period >= 7'd2 && tick_period <= 7'd65;
  assign advance_event  = in_pass && tick_slot == SLOT_ADVANCE && tick_period >= 7'd1 && tick_period <= 7'd63;
  assign base_event     = in_pass && tick_slot == SLOT_BASE && tick_period >= 7'd1 && tick_period <= 7'd64;
  assign inv_base_event = in_pass && tick_slot == SLOT_INV_BASE && tick_period >= 7'd1 && tick_period <= 7'd65;

  assign zoom_swap_event  = in_pass && is_zoom && tick_slot == SLOT_ZOOM_SWAP && tick_period == PERIOD_ZOOM;
  assign zoom_start_event = in_pass && is_zoom && tick_slot == SLOT_ZOOM_START && tick_period == PERIOD_ZOOM;

  assign replica_read_event  = (state == REPLICA_FRAME) && tick_slot == SLOT_REPLICA_READ && tick_period == 7'd0;
  assign replica_frame_event = (state == REPLICA_FRAME) && tick_slot == SLOT_FORWARD && tick_period == 7'd1;

  // Frame starts
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_sof    <= 1'b0;
      in_kind   <= KIND_FORWARD;
      in_frame  <= 6'd0;
      rd_start  <= 1'b0;
      rd_kind   <= KIND_FORWARD;
      rd_parity <= 1'b0;
    end else begin
      in_sof   <= forward_event || inverse_event || replica_frame_event;
      rd_start <= read_event || replica_read_event;
      if (forward_event) begin
        in_kind  <= KIND_FORWARD;
        in_frame <= 6'(tick_period - 7'd1);
      end else if (inverse_event) begin
        in_kind  <= KIND_INVERSE;
        in_frame <= 6'(tick_period - 7'd2);
      end else if (replica_frame_event) begin
        in_kind  <= KIND_REPLICA;
        in_frame <= 6'd0;
      end
      if (read_event) begin
        rd_kind   <= KIND_INVERSE;
        rd_parity <= tick_period[0];
      end else if (replica_read_event) begin
        rd_kind   <= KIND_REPLICA;
        rd_parity <= 1'b0;
      end
    end
  end

  // Per-block accumulators, advanced once the block's forward frame has been read
  logic [31:0] phase;
  logic [31:0] phase_step;
  logic [31:0] freq;
  logic [31:0] drift;
  logic [16:0] tagmod;
  logic [17:0] tag_sum;
  logic        tag_reduce;
  logic [5:0]  block;

  // The accumulators move only on a command, an advance or the reduction after it.
  logic step_clk;

  clock_gate u_step_gate (
    .clk     (clk),
    .enable  (command || advance_event || tag_reduce || !rst_n),
    .scan_en (scan_en),
    .gclk    (step_clk)
  );

  always_ff @(posedge step_clk or negedge rst_n) begin
    if (!rst_n) begin
      phase      <= 32'd0;
      phase_step <= 32'd0;
      freq       <= 32'd0;
      drift      <= 32'd0;
      tagmod     <= 17'd0;
      tag_sum    <= 18'd0;
      tag_reduce <= 1'b0;
      block      <= 6'd0;
    end else begin
      tag_reduce <= advance_event;
      if (command) begin
        phase      <= cfg_carrier_phase;
        phase_step <= cfg_carrier_bstep;
        freq       <= cfg_carrier_freq;
        drift      <= cfg_code_start;
        tagmod     <= 17'd0;
        block      <= 6'd0;
      end else if (advance_event) begin
        phase      <= phase + phase_step;
        phase_step <= phase_step + carrier_baccel;
        freq       <= freq + carrier_fstep;
        drift      <= drift + code_step;
        tag_sum    <= {1'b0, tagmod} + {1'b0, block_interval};
        block      <= block + 6'd1;
      end else if (tag_reduce) begin
        if (tag_sum >= {1'b0, code_period}) begin
          tagmod <= 17'(tag_sum - {1'b0, code_period});
        end else begin
          tagmod <= tag_sum[16:0];
        end
      end
    end
  end

  // Block parameters are held from one block start to the next
  logic block_clk;

  clock_gate u_block_gate (
    .clk     (clk),
    .enable  (block_event || !rst_n),
    .scan_en (scan_en),
    .gclk    (block_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      blk_start <= 1'b0;
    end else begin
      blk_start <= block_event;
    end
  end

  always_ff @(posedge block_clk or negedge rst_n) begin
    if (!rst_n) begin
      blk_index <= 6'd0;
      blk_mu0   <= 16'd0;
      blk_phase <= 32'd0;
      blk_freq  <= 32'd0;
    end else begin
      blk_index <= block;
      blk_mu0   <= drift[15:0];
      blk_phase <= phase;
      blk_freq  <= freq;
    end
  end

  // Code-phase base, one step of the procedure per cycle
  logic [2:0]         base_step;
  logic signed [18:0] base_work;
  logic signed [18:0] period_signed;
  logic [16:0]        base_hold;

  assign period_signed = $signed({2'b00, code_period});

  // The base registers work for three cycles after each base event and copy at the
  // inverse base event.
  logic base_clk;

  clock_gate u_base_gate (
    .clk     (clk),
    .enable  (base_event || base_step != 3'd0 || inv_base_event || !rst_n),
    .scan_en (scan_en),
    .gclk    (base_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      base_step <= 3'd0;
    end else begin
      base_step <= {base_step[1:0], base_event};
    end
  end

  always_ff @(posedge base_clk or negedge rst_n) begin
    if (!rst_n) begin
      base_work <= 19'sd0;
      base_hold <= 17'd0;
      inv_base  <= 17'd0;
    end else begin
      if (base_event) begin
        base_work <= 19'($signed(drift[31:16])) - $signed({2'b00, tagmod});
      end else if ((base_step[0] || base_step[1]) && base_work < 0) begin
        base_work <= base_work + period_signed;
      end else if (base_step[2] && base_work >= period_signed) begin
        base_work <= base_work - period_signed;
      end
      if (inv_base_event) begin
        inv_base  <= base_hold;
        base_hold <= base_work[16:0];
      end
    end
  end

  // End of a replica frame or a pass: the last output has left the transform, and the
  // peak sort and the replica write need a few more cycles
  logic       last_output;
  logic [3:0] closing;
  logic       closed;

  always_comb begin
    last_output = 1'b0;
    if (out_valid) begin
      if (state == REPLICA_FRAME) begin
        last_output = (out_kind == KIND_REPLICA) && (out_pos == 8'd255);
      end else if (state == PASS && is_zoom) begin
        last_output = (out_kind == KIND_ZOOM) && (out_frame[2:0] == 3'd7) && (out_pos[5:0] == 6'd63);
      end else if (state == PASS) begin
        last_output = (out_kind == KIND_INVERSE) && (out_frame == 6'd63) && (out_pos == 8'd255);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      closing <= 4'd0;
    end else if (!timeline_run) begin
      closing <= 4'd0;
    end else if (last_output) begin
      closing <= 4'd8;
    end else if (closing != 4'd0) begin
      closing <= closing - 4'd1;
    end
  end

  assign closed = (closing == 4'd1);

  // Zoom control
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      zoom_bank  <= 1'b0;
      zoom_start <= 1'b0;
    end else begin
      zoom_start <= zoom_start_event;
      if (zoom_swap_event) begin
        zoom_bank <= ~zoom_bank;
      end
    end
  end

  assign zoom_enable = in_pass && is_zoom;

  // Latency monitor
  logic [8:0]  read_age;
  logic [15:0] write_age;
  logic        measured;
  logic        write_seen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_age  <= 9'd0;
      write_age <= 16'd0;
    end else begin
      if (first_read) begin
        read_age <= 9'd1;
      end else if (read_age != 9'h1FF) begin
        read_age <= read_age + 9'd1;
      end
      if (first_write) begin
        write_age <= 16'd1;
      end else if (write_age != 16'hFFFF) begin
        write_age <= write_age + 16'd1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      measured     <= 1'b0;
      write_seen   <= 1'b0;
      latency_min  <= 9'd0;
      latency_max  <= 9'd0;
      block_cycles <= 16'd0;
    end else if (pass_dispatch) begin
      measured     <= 1'b0;
      write_seen   <= 1'b0;
      latency_min  <= 9'd0;
      latency_max  <= 9'd0;
      block_cycles <= 16'd0;
    end else if (in_pass && first_write) begin
      measured   <= 1'b1;
      write_seen <= 1'b1;
      if (!measured || read_age < latency_min) begin
        latency_min <= read_age;
      end
      if (!measured || read_age > latency_max) begin
        latency_max <= read_age;
      end
      if (write_seen && write_age > block_cycles) begin
        block_cycles <= write_age;
      end
    end
  end

  // Command state
  logic [1:0] settle_count;
  logic [9:0] drain_count;
  logic       drain_report;
  logic [3:0] tag_count;
  logic       stop;

  assign ready = (state == IDLE);
  assign stop  = bist_active || apb_reset;

  // The list copy completes a pass, so a copy and an abort never share a cycle: the peak
  // sort copies only in COPY without a stop, and from the copy on the pass is complete.
  assign copy_allowed = (state == COPY) && !stop;

  assign pass_dispatch    = (state == SETTLE) && (settle_count == 2'd0) && !stop && is_pass
                            && record_valid && replica_valid;
  assign replica_dispatch = (state == REPLICA) && !stop && replica_done;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state         <= IDLE;
      settle_count  <= 2'd0;
      drain_count   <= 10'd0;
      drain_report  <= 1'b0;
      done          <= 1'b0;
      result        <= 4'd0;
      count         <= 4'd0;
      pass_tag      <= 4'd0;
      tag_count     <= 4'd0;
      mode          <= 1'b0;
      record_valid  <= 1'b0;
      replica_valid <= 1'b0;
      unit_abort    <= 1'b0;
      capture_start <= 1'b0;
      replica_start <= 1'b0;
      list_clear    <= 1'b0;
      copy_req      <= 1'b0;
    end else begin
      done          <= 1'b0;
      unit_abort    <= 1'b0;
      capture_start <= 1'b0;
      replica_start <= 1'b0;
      list_clear    <= 1'b0;
      copy_req      <= 1'b0;

      case (state)
        IDLE: begin
          if (command) begin
            state        <= SETTLE;
            settle_count <= 2'd2;
          end
        end

        // The copies were taken from the other domain as the command was seen. An APB
        // reset in that cycle reaches us up to three cycles later, so we start nothing
        // before then.
        SETTLE: begin
          if (apb_reset) begin
            state <= IDLE;
          end else if (settle_count != 2'd0) begin
            settle_count <= settle_count - 2'd1;
          end else if (bist_active) begin
            state  <= IDLE;
            done   <= 1'b1;
            result <= RESULT_BIST;
          end else if (opcode == OP_CAPTURE) begin
            state         <= CAPTURE;
            capture_start <= 1'b1;
            record_valid  <= 1'b0;
          end else if (opcode == OP_REPLICA) begin
            state         <= REPLICA;
            replica_start <= 1'b1;
            replica_valid <= 1'b0;
          end else if (is_pass && !(record_valid && replica_valid)) begin
            state  <= IDLE;
            done   <= 1'b1;
            result <= RESULT_INVALID;
          end else if (is_pass) begin
            state      <= PASS;
            list_clear <= 1'b1;
            mode       <= is_zoom;
            pass_tag   <= tag_count;
            tag_count  <= tag_count + 4'd1;
            count      <= 4'd0;
          end else begin
            state <= IDLE;
          end
        end

        CAPTURE: begin
          if (capture_done) begin
            state        <= IDLE;
            done         <= 1'b1;
            result       <= RESULT_COMPLETED;
            record_valid <= 1'b1;
          end
        end

        REPLICA: begin
          if (replica_done) begin
            state <= REPLICA_FRAME;
          end
        end

        REPLICA_FRAME: begin
          if (closed) begin
            state         <= IDLE;
            done          <= 1'b1;
            result        <= RESULT_COMPLETED;
            replica_valid <= 1'b1;
          end
        end

        PASS: begin
          if (closed) begin
            state    <= COPY;
            copy_req <= 1'b1;
          end
        end

        COPY: begin
          if (copy_done) begin
            state  <= IDLE;
            done   <= 1'b1;
            result <= RESULT_COMPLETED;
            count  <= list_count;
          end
        end

        DRAIN: begin
          drain_count <= drain_count + 10'd1;

          // An APB reset in the drain cancels the report of a memory-test abort, since the
          // APB side has dropped that command and may already hold the next one.
          if (apb_reset) begin
            drain_report <= 1'b0;
          end
          if (drain_count == 10'h3FF) begin
            state  <= IDLE;
            done   <= drain_report && !apb_reset;
            result <= (drain_report && !apb_reset) ? RESULT_BIST : result;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase

      // Abort. Units that work on the transform may still have frames in flight, so
      // every abort waits out the drain before the core takes the next command.
      if (stop && state != IDLE && state != SETTLE && state != DRAIN && !(state == COPY && copy_done)) begin
        state        <= DRAIN;
        drain_count  <= 10'd0;
        drain_report <= !apb_reset;
        unit_abort   <= 1'b1;
        done         <= 1'b0;
        copy_req     <= 1'b0;
      end

      // A memory test may overwrite any macro
      if (bist_active) begin
        record_valid  <= 1'b0;
        replica_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      waiting <= 1'b0;
    end else begin
      waiting <= (state == COPY) && !copy_done && !queue_empty;
    end
  end

  // Unit clock enables stay on through the command and a few cycles after it, so every
  // unit has settled in its idle state when its clock stops
  logic [1:0] tail;
  logic       running;

  assign running = (state != IDLE) || (tail != 2'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tail               <= 2'd0;
      capture_clock_en   <= 1'b0;
      replica_clock_en   <= 1'b0;
      pass_clock_en      <= 1'b0;
      zoom_clock_en      <= 1'b0;
      transform_clock_en <= 1'b0;
    end else begin
      if (state != IDLE) begin
        tail <= 2'd3;
      end else if (tail != 2'd0) begin
        tail <= tail - 2'd1;
      end
      capture_clock_en   <= running && (opcode == OP_CAPTURE);
      replica_clock_en   <= running && (opcode == OP_REPLICA);
      pass_clock_en      <= running && is_pass;
      zoom_clock_en      <= running && is_zoom;
      transform_clock_en <= running && is_transform;
    end
  end

endmodule
