// APB register file of the engine.
// Transfers have no wait state. The read data and the refusal of a write are decided in
// the setup phase and registered, so both leave from flip-flops in the access phase and
// a write acts in the access phase only if it was not refused. A command sets busy until
// the core reports completion, and the core's status words are shown when busy falls.
module acq_regs (
  input  logic         pclk,
  input  logic         presetn,
  input  logic         scan_en,

  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  output logic         command,
  output logic [2:0]   opcode,
  input  logic         done,
  input  logic         core_reset,
  input  logic         record_valid,
  input  logic         replica_valid,
  input  logic         waiting,

  input  logic [3:0]   core_result,
  input  logic [3:0]   core_pass_tag,
  input  logic [3:0]   core_count,
  input  logic [15:0]  core_block_cycles,
  input  logic [8:0]   core_latency_min,
  input  logic [8:0]   core_latency_max,

  output logic [16:0]  block_interval,
  output logic [16:0]  code_period,
  output logic [31:0]  threshold,
  output logic [31:0]  carrier_phase,
  output logic [31:0]  carrier_freq,
  output logic [31:0]  carrier_fstep,
  output logic [31:0]  carrier_bstep,
  output logic [31:0]  carrier_baccel,
  output logic [31:0]  code_start,
  output logic [31:0]  code_step,
  output logic [9:0]   code_rate,
  output logic [31:0]  dechirp_step,
  output logic [31:0]  dechirp_accel,
  output logic [63:0]  sign,
  output logic [135:0] zoom_phase
);

  // Block code 0xE5AC, release 1.2
  localparam logic [27:0] ID_RELEASE = 28'hE5AC012;

  // Metal revision
  // Each bit has a tie cell and a net of its own, so that a metal-only change can set it by
  // moving the net's loads to a spare tie cell of the other value.
  logic [3:0] metal_revision;

  sg13g2_tielo u_metal_revision_0 (.L_LO(metal_revision[0]));
  sg13g2_tielo u_metal_revision_1 (.L_LO(metal_revision[1]));
  sg13g2_tielo u_metal_revision_2 (.L_LO(metal_revision[2]));
  sg13g2_tielo u_metal_revision_3 (.L_LO(metal_revision[3]));

  // Word addresses
  localparam logic [9:0] ADDR_ID             = 10'h000;
  localparam logic [9:0] ADDR_COMMAND        = 10'h001;
  localparam logic [9:0] ADDR_STATUS         = 10'h002;
  localparam logic [9:0] ADDR_BLOCK_INTERVAL = 10'h003;
  localparam logic [9:0] ADDR_CODE_PERIOD    = 10'h004;
  localparam logic [9:0] ADDR_THRESHOLD      = 10'h005;
  localparam logic [9:0] ADDR_CARRIER_PHASE  = 10'h006;
  localparam logic [9:0] ADDR_CARRIER_FREQ   = 10'h007;
  localparam logic [9:0] ADDR_CARRIER_FSTEP  = 10'h008;
  localparam logic [9:0] ADDR_CARRIER_BSTEP  = 10'h009;
  localparam logic [9:0] ADDR_CARRIER_BACCEL = 10'h00A;
  localparam logic [9:0] ADDR_CODE_START     = 10'h00B;
  localparam logic [9:0] ADDR_CODE_STEP      = 10'h00C;
  localparam logic [9:0] ADDR_CODE_RATE      = 10'h00D;
  localparam logic [9:0] ADDR_DECHIRP_STEP   = 10'h00E;
  localparam logic [9:0] ADDR_DECHIRP_ACCEL  = 10'h00F;
  localparam logic [9:0] ADDR_SIGN_LO        = 10'h010;
  localparam logic [9:0] ADDR_SIGN_HI        = 10'h011;
  localparam logic [9:0] ADDR_BLOCK_CYCLES   = 10'h014;
  localparam logic [9:0] ADDR_LATENCY        = 10'h015;
  localparam logic [6:0] ADDR_ZOOM_PHASE     = 7'h04;

  localparam logic [3:0] RESULT_DROPPED = 4'd6;

  logic [9:0] word;
  logic       setup;
  logic       access;

  assign word   = apb_paddr[11:2];
  assign setup  = apb_psel & ~apb_penable;
  assign access = apb_psel & apb_penable;

  assign apb_pready = 1'b1;

  // Status held on this side
  logic        busy;
  logic [1:0]  finishing;
  logic [3:0]  result;
  logic [3:0]  pass_tag;
  logic [3:0]  count;
  logic [15:0] block_cycles;
  logic [8:0]  latency_min;
  logic [8:0]  latency_max;
  logic [31:0] status;

  // The core's flags cross through synchronizers of their own, which can resolve an edge
  // after core_reset, so they read 0 while core_reset is set.
  logic core_up;

  assign core_up = ~core_reset;
  assign status  = {12'd0, count, pass_tag, result, 3'd0, waiting & core_up,
                    replica_valid & core_up, record_valid & core_up, core_reset, busy};

  // Address decode
  logic       is_config;
  logic       is_zoom_phase;
  logic [2:0] zoom_index;

  assign is_zoom_phase = (word[9:3] == ADDR_ZOOM_PHASE);
  assign zoom_index    = word[2:0];

  always_comb begin
    case (word)
      ADDR_BLOCK_INTERVAL,
      ADDR_CODE_PERIOD,
      ADDR_THRESHOLD,
      ADDR_CARRIER_PHASE,
      ADDR_CARRIER_FREQ,
      ADDR_CARRIER_FSTEP,
      ADDR_CARRIER_BSTEP,
      ADDR_CARRIER_BACCEL,
      ADDR_CODE_START,
      ADDR_CODE_STEP,
      ADDR_CODE_RATE,
      ADDR_DECHIRP_STEP,
      ADDR_DECHIRP_ACCEL,
      ADDR_SIGN_LO,
      ADDR_SIGN_HI: is_config = 1'b1;
      default:      is_config = is_zoom_phase;
    endcase
  end

  // Write refusal
  logic       opcode_known;
  logic       opcode_pass;
  logic       refuse;
  logic [2:0] new_opcode;

  assign new_opcode   = apb_pwdata[2:0];
  assign opcode_known = (new_opcode >= 3'd1) && (new_opcode <= 3'd4);
  assign opcode_pass  = (new_opcode == 3'd3) || (new_opcode == 3'd4);

  always_comb begin
    if (word == ADDR_COMMAND) begin
      refuse = busy | core_reset | ~opcode_known | (opcode_pass & ~(record_valid & replica_valid));
    end else if (word == ADDR_BLOCK_INTERVAL) begin
      refuse = busy | (apb_pwdata[16:0] < 17'd128);
    end else if (word == ADDR_CODE_PERIOD) begin
      refuse = busy | (apb_pwdata[16:0] < 17'd256);
    end else if (is_config) begin
      refuse = busy;
    end else begin
      refuse = 1'b1;
    end
  end

  // Read mux
  logic [31:0] read_data;

  always_comb begin
    read_data = 32'd0;
    case (word)
      ADDR_ID:             read_data = {ID_RELEASE, metal_revision};
      ADDR_STATUS:         read_data = status;
      ADDR_BLOCK_INTERVAL: read_data = {15'd0, block_interval};
      ADDR_CODE_PERIOD:    read_data = {15'd0, code_period};
      ADDR_THRESHOLD:      read_data = threshold;
      ADDR_CARRIER_PHASE:  read_data = carrier_phase;
      ADDR_CARRIER_FREQ:   read_data = carrier_freq;
      ADDR_CARRIER_FSTEP:  read_data = carrier_fstep;
      ADDR_CARRIER_BSTEP:  read_data = carrier_bstep;
      ADDR_CARRIER_BACCEL: read_data = carrier_baccel;
      ADDR_CODE_START:     read_data = code_start;
      ADDR_CODE_STEP:      read_data = code_step;
      ADDR_CODE_RATE:      read_data = {22'd0, code_rate};
      ADDR_DECHIRP_STEP:   read_data = dechirp_step;
      ADDR_DECHIRP_ACCEL:  read_data = dechirp_accel;
      ADDR_SIGN_LO:        read_data = sign[31:0];
      ADDR_SIGN_HI:        read_data = sign[63:32];
      ADDR_BLOCK_CYCLES:   read_data = {16'd0, block_cycles};
      ADDR_LATENCY:        read_data = {7'd0, latency_max, 7'd0, latency_min};
      default: begin
        if (is_zoom_phase) begin
          read_data = {15'd0, zoom_phase[17*zoom_index +: 17]};
        end
      end
    endcase
  end

  // Setup phase registers. A transfer whose setup phase fell in our reset is not
  // performed, since nobody checked it, and gets an error: pslverr leaves reset high.
  logic write_allowed;
  logic write;

  always_ff @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
      apb_prdata    <= 32'd0;
      apb_pslverr   <= 1'b1;
      write_allowed <= 1'b0;
    end else begin
      apb_pslverr   <= setup & apb_pwrite & refuse;
      write_allowed <= setup & apb_pwrite & ~refuse;
      if (setup & ~apb_pwrite) begin
        apb_prdata <= read_data;
      end
    end
  end

  assign write   = access & write_allowed;
  assign command = write & (word == ADDR_COMMAND);

  // Configuration
  // Every write acts in an access phase whose setup phase allowed it, so the registered
  // permission gates the clock of the whole configuration. Like every bank gate, it is held
  // open in reset, because a reset that is already low at power-up gives no reset edge, and
  // the reset values would otherwise wait for the first write.
  logic config_clk;

  clock_gate u_config_gate (
    .clk     (pclk),
    .enable  (write_allowed || !presetn),
    .scan_en (scan_en),
    .gclk    (config_clk)
  );

  always_ff @(posedge config_clk or negedge presetn) begin
    if (!presetn) begin
      block_interval <= 17'd128;
      code_period    <= 17'd61380;
      threshold      <= 32'd0;
      carrier_phase  <= 32'd0;
      carrier_freq   <= 32'd0;
      carrier_fstep  <= 32'd0;
      carrier_bstep  <= 32'd0;
      carrier_baccel <= 32'd0;
      code_start     <= 32'd0;
      code_step      <= 32'd0;
      code_rate      <= 10'd0;
      dechirp_step   <= 32'd0;
      dechirp_accel  <= 32'd0;
      sign           <= 64'd0;
      zoom_phase     <= 136'd0;
      opcode         <= 3'd0;
    end else if (write) begin
      case (word)
        ADDR_COMMAND:        opcode         <= new_opcode;
        ADDR_BLOCK_INTERVAL: block_interval <= apb_pwdata[16:0];
        ADDR_CODE_PERIOD:    code_period    <= apb_pwdata[16:0];
        ADDR_THRESHOLD:      threshold      <= apb_pwdata;
        ADDR_CARRIER_PHASE:  carrier_phase  <= apb_pwdata;
        ADDR_CARRIER_FREQ:   carrier_freq   <= apb_pwdata;
        ADDR_CARRIER_FSTEP:  carrier_fstep  <= apb_pwdata;
        ADDR_CARRIER_BSTEP:  carrier_bstep  <= apb_pwdata;
        ADDR_CARRIER_BACCEL: carrier_baccel <= apb_pwdata;
        ADDR_CODE_START:     code_start     <= apb_pwdata;
        ADDR_CODE_STEP:      code_step      <= apb_pwdata;
        ADDR_CODE_RATE:      code_rate      <= apb_pwdata[9:0];
        ADDR_DECHIRP_STEP:   dechirp_step   <= apb_pwdata;
        ADDR_DECHIRP_ACCEL:  dechirp_accel  <= apb_pwdata;
        ADDR_SIGN_LO:        sign[31:0]     <= apb_pwdata;
        ADDR_SIGN_HI:        sign[63:32]    <= apb_pwdata;
        default:             ;
      endcase
      for (int c = 0; c < 8; c++) begin
        if (is_zoom_phase && zoom_index == 3'(c)) begin
          zoom_phase[17*c +: 17] <= apb_pwdata[16:0];
        end
      end
    end
  end

  // Command state
  // The core's status words are copied into a staging bank on a completion and shown only
  // when busy falls, three cycles later. A core reset can clear those words between two
  // pclk edges, and it reaches us through a two-stage synchronizer, so a copy taken while it
  // lands is always followed by core_reset before busy falls, and is then dropped.
  logic [3:0]  staged_result;
  logic [3:0]  staged_pass_tag;
  logic [3:0]  staged_count;
  logic [15:0] staged_block_cycles;
  logic [8:0]  staged_latency_min;
  logic [8:0]  staged_latency_max;

  always_ff @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
      busy                <= 1'b0;
      finishing           <= 2'd0;
      result              <= 4'd0;
      pass_tag            <= 4'd0;
      count               <= 4'd0;
      block_cycles        <= 16'd0;
      latency_min         <= 9'd0;
      latency_max         <= 9'd0;
      staged_result       <= 4'd0;
      staged_pass_tag     <= 4'd0;
      staged_count        <= 4'd0;
      staged_block_cycles <= 16'd0;
      staged_latency_min  <= 9'd0;
      staged_latency_max  <= 9'd0;
    end else if (busy && core_reset) begin
      busy      <= 1'b0;
      finishing <= 2'd0;
      result    <= RESULT_DROPPED;
    end else if (command) begin
      busy <= 1'b1;
    end else if (busy && done && finishing == 2'd0) begin
      finishing           <= 2'd3;
      staged_result       <= core_result;
      staged_pass_tag     <= core_pass_tag;
      staged_count        <= core_count;
      staged_block_cycles <= core_block_cycles;
      staged_latency_min  <= core_latency_min;
      staged_latency_max  <= core_latency_max;
    end else if (finishing != 2'd0) begin
      finishing <= finishing - 2'd1;
      if (finishing == 2'd1) begin
        busy         <= 1'b0;
        result       <= staged_result;
        pass_tag     <= staged_pass_tag;
        count        <= staged_count;
        block_cycles <= staged_block_cycles;
        latency_min  <= staged_latency_min;
        latency_max  <= staged_latency_max;
      end
    end
  end

endmodule
