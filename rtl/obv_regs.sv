// Configuration registers

module obv_regs
  import obv_pkg::NUM_LAYERS;
  import obv_pkg::frame_cfg_t;
  import obv_pkg::layer_cfg_t;
(
  input  logic                  clk_cfg,
  input  logic                  cfg_rst_n,
  input  logic                  blk_cfg_rst_n,
  input  logic                  test_en,
  input  logic                  test_mode,

  input  logic                  reg_req,
  input  logic                  reg_write,
  input  logic [15:0]           reg_addr,
  input  logic [31:0]           reg_wdata,
  input  logic [3:0]            reg_wstrb,
  output logic                  reg_done,
  output logic                  reg_err,
  output logic [31:0]           reg_rdata,

  input  logic                  clk_core,
  input  logic                  blk_core_rst_n,
  input  logic                  apply_req,
  output frame_cfg_t            fcfg,
  output layer_cfg_t [NUM_LAYERS-1:0] lcfg,
  output logic                  rate_prog,
  output logic                  commit_pending,
  input  logic                  rate_applied,
  input  logic                  rate_target,
  input  logic                  switching,
  input  logic [15:0]           line_cycles_max,
  input  logic [15:0]           fill_cycles_max,
  output logic                  perf_line_clear,
  output logic                  perf_fill_clear,

  input  logic                  clk_pix,
  input  logic                  pix_rst_n,
  input  logic                  blk_pix_rst_n,
  output logic                  pr_wr,
  output logic                  pr_rd,
  output logic [13:2]           pr_addr,
  output logic [31:0]           pr_wdata,
  input  logic [31:0]           pr_rdata
);

  localparam logic [31:0] ID_VALUE = 32'h4F42_5601;

  localparam logic [11:0] ADDR_ID        = 12'h000;
  localparam logic [11:0] ADDR_CTRL      = 12'h004;
  localparam logic [11:0] ADDR_COMMIT    = 12'h008;
  localparam logic [11:0] ADDR_STATUS    = 12'h00C;
  localparam logic [11:0] ADDR_ACTIVE    = 12'h010;
  localparam logic [11:0] ADDR_BG        = 12'h014;
  localparam logic [11:0] ADDR_PERF_LINE = 12'h018;
  localparam logic [11:0] ADDR_PERF_FILL = 12'h01C;

  localparam logic [3:0] LAYER_CTRL       = 4'h0;
  localparam logic [3:0] LAYER_COLOR_BASE = 4'h1;
  localparam logic [3:0] LAYER_ALPHA_BASE = 4'h2;
  localparam logic [3:0] LAYER_STRIDE     = 4'h3;
  localparam logic [3:0] LAYER_SRC_SIZE   = 4'h4;
  localparam logic [3:0] LAYER_DST_POS    = 4'h5;
  localparam logic [3:0] LAYER_DST_SIZE   = 4'h6;
  localparam logic [3:0] LAYER_STEP_X     = 4'h7;
  localparam logic [3:0] LAYER_STEP_Y     = 4'h8;

  // Layer fields as stored, without the bits that always read 0
  typedef struct packed {
    logic        enable;
    logic [31:7] color_base;
    logic [31:7] alpha_base;
    logic [15:7] color_stride;
    logic [15:7] alpha_stride;
    logic [10:0] src_w;
    logic [10:0] src_h;
    logic [10:0] dst_x;
    logic [10:0] dst_y;
    logic [10:0] dst_w;
    logic [10:0] dst_h;
    logic [16:0] step_x;
    logic [16:0] step_y;
  } layer_regs_t;

  typedef struct packed {
    logic [10:0] width;
    logic [10:0] height;
    logic [23:0] bg;
  } frame_regs_t;

  localparam layer_regs_t LAYER_RESET = '{
    enable:       1'b0,
    color_base:   '0,
    alpha_base:   '0,
    color_stride: '0,
    alpha_stride: '0,
    src_w:        '0,
    src_h:        '0,
    dst_x:        '0,
    dst_y:        '0,
    dst_w:        '0,
    dst_h:        '0,
    step_x:       17'h10000,
    step_y:       17'h10000
  };

  localparam frame_regs_t FRAME_RESET = '{
    width:  11'd1280,
    height: 11'd1024,
    bg:     '0
  };

  // Stored bits and reset values of the layer words, STEP_Y down to LCTRL
  localparam int LAYER_WORDS = 9;

  localparam logic [LAYER_WORDS-1:0][31:0] LAYER_MASK = {
    32'h0001_FFFF,
    32'h0001_FFFF,
    32'h07FF_07FF,
    32'h07FF_07FF,
    32'h07FF_07FF,
    32'hFF80_FF80,
    32'hFFFF_FF80,
    32'hFFFF_FF80,
    32'h0000_0001
  };

  localparam logic [LAYER_WORDS-1:0][31:0] LAYER_RESET_WORD = {
    32'h0001_0000,
    32'h0001_0000,
    32'h0000_0000,
    32'h0000_0000,
    32'h0000_0000,
    32'h0000_0000,
    32'h0000_0000,
    32'h0000_0000,
    32'h0000_0000
  };

  logic              rate_q;
  logic              commit_q;
  logic              perf_line_clear_q;
  logic              perf_fill_clear_q;
  frame_regs_t       frame_q;
  frame_regs_t       frame_applied_q;
  layer_regs_t [NUM_LAYERS-1:0] layer_q;
  logic [NUM_LAYERS-1:0][LAYER_WORDS-1:0][31:0] layer_value;
  logic [31:0]       active_value;
  logic [31:0]       bg_value;
  logic              rate_applied_cfg;
  logic              rate_target_cfg;
  logic              switching_cfg;

  logic              local_hit;
  logic              bridge_hit;
  logic              layer_hit;
  logic [1:0]        layer_index;
  logic [3:0]        layer_word;
  logic [11:0]       local_offset;
  logic              unused_low_bits;
  logic              mapped;
  logic              write;
  logic              write_local;
  logic              apply;
  logic              apply_seen_q;
  logic              phase_q;
  logic              load;
  logic              load_gate;
  logic              frame_clk;
  logic [31:0]       local_rdata;
  logic              bridge_done;
  logic              bridge_err;
  logic [31:0]       bridge_rdata;

  // Decode the address
  // The two low address bits are ignored.
  assign local_hit    = reg_addr[15:12] == 4'h0;
  assign bridge_hit   = reg_addr[15:12] inside {4'h1, 4'h2, 4'h3};
  assign layer_hit    = local_hit && reg_addr[11:8] == 4'h1 && reg_addr[5:2] <= LAYER_STEP_Y;
  assign layer_index  = reg_addr[7:6];
  assign layer_word   = reg_addr[5:2];
  assign local_offset = {reg_addr[11:2], 2'b00};

  assign unused_low_bits = ^reg_addr[1:0];

  always_comb begin
    mapped = layer_hit;
    if (local_hit && reg_addr[11:5] == 7'h00) begin
      mapped = 1'b1;
    end
  end

  assign write       = reg_req && reg_write && mapped;
  assign write_local = write && !layer_hit;
  assign apply       = apply_seen_q && commit_q;

  // Synchronize the pixel-domain status
  obv_sync #(.WIDTH(3)) u_status_sync (
    .clk   (clk_cfg),
    .rst_n (blk_cfg_rst_n),
    .d     ({switching, rate_target, rate_applied}),
    .q     ({switching_cfg, rate_target_cfg, rate_applied_cfg})
  );

  // Write CTRL
  // Like the other programmed registers, CTRL.RATE outlasts a configuration
  // reset alone and takes the applied rate during it, or the rate that a switch
  // in progress reaches, so that the next commit starts no switch.
  always_ff @(posedge clk_cfg or negedge blk_cfg_rst_n) begin
    if (!blk_cfg_rst_n) begin
      rate_q <= 1'b0;
    end else if (!cfg_rst_n) begin
      rate_q <= rate_target_cfg;
    end else if (write_local && local_offset == ADDR_CTRL && reg_wstrb[0]) begin
      rate_q <= reg_wdata[0];
    end
  end

  // Write COMMIT and the perf clears
  // The apply request from clk_core is taken into a flop before the commit and
  // the applied copies' load use it. clk_cfg is divided by a register on
  // clk_core, so in a zero-delay simulation the request and the cfg edge change
  // in one time step, and logic behind them could read the other value.
  always_ff @(posedge clk_cfg or negedge cfg_rst_n) begin
    if (!cfg_rst_n) begin
      commit_q          <= 1'b0;
      perf_line_clear_q <= 1'b0;
      perf_fill_clear_q <= 1'b0;
      apply_seen_q      <= 1'b0;
    end else begin
      apply_seen_q      <= apply_req;
      perf_line_clear_q <= write_local && local_offset == ADDR_PERF_LINE;
      perf_fill_clear_q <= write_local && local_offset == ADDR_PERF_FILL;

      // Clear the commit as the frame takes the programmed values
      // A COMMIT write in the same cycle wins, so that values written since
      // are applied at the next frame.
      if (write_local && local_offset == ADDR_COMMIT && reg_wstrb[0] && reg_wdata[0]) begin
        commit_q <= 1'b1;
      end else if (apply) begin
        commit_q <= 1'b0;
      end
    end
  end

  // Write ACTIVE and BG
  obv_regs_word #(
    .MASK  (32'h07FF_07FF),
    .RESET ({5'b0, FRAME_RESET.height, 5'b0, FRAME_RESET.width})
  ) u_active (
    .clk       (clk_cfg),
    .rst_n     (cfg_rst_n),
    .blk_rst_n (blk_cfg_rst_n),
    .test_en   (test_en),
    .write     (write_local && local_offset == ADDR_ACTIVE),
    .reload    ({5'b0, frame_applied_q.height, 5'b0, frame_applied_q.width}),
    .wdata     (reg_wdata),
    .wstrb     (reg_wstrb),
    .value     (active_value)
  );

  obv_regs_word #(
    .MASK  (32'h00FF_FFFF),
    .RESET (32'h0000_0000)
  ) u_bg (
    .clk       (clk_cfg),
    .rst_n     (cfg_rst_n),
    .blk_rst_n (blk_cfg_rst_n),
    .test_en   (test_en),
    .write     (write_local && local_offset == ADDR_BG),
    .reload    ({8'b0, frame_applied_q.bg}),
    .wdata     (reg_wdata),
    .wstrb     (reg_wstrb),
    .value     (bg_value)
  );

  assign frame_q.width  = active_value[10:0];
  assign frame_q.height = active_value[26:16];
  assign frame_q.bg     = bg_value[23:0];

  // Follow the divider's phase on the core clock
  // The flop toggles like the divider from the same reset, so it is high in the core
  // cycle that ends on the falling cfg edge.
  always_ff @(posedge clk_core or negedge blk_core_rst_n) begin
    if (!blk_core_rst_n) begin
      phase_q <= 1'b0;
    end else begin
      phase_q <= !phase_q;
    end
  end

  // Load the applied copies in the middle of the apply cycle
  // The core edge on the falling cfg edge takes the apply and the programmed values a
  // whole core period after the cfg edge that launched them, and no cfg register
  // changes on it. In test mode clk_scan drives both trees, so an apply lasts one core
  // cycle, in which phase_q may be low, and every apply loads. The copies
  // live on the block reset, so the frame in flight keeps its values through a
  // configuration reset alone. Their clocks run during the reset too, so that a
  // simulation started in reset still loads the reset values.
  assign load      = apply && (phase_q || test_mode);
  assign load_gate = load || !blk_core_rst_n;

  obv_clock_gate u_frame_gate (
    .clk     (clk_core),
    .en      (load_gate),
    .test_en (test_en),
    .gclk    (frame_clk)
  );

  always_ff @(posedge frame_clk or negedge blk_core_rst_n) begin
    if (!blk_core_rst_n) begin
      frame_applied_q <= FRAME_RESET;
    end else begin
      frame_applied_q <= frame_q;
    end
  end

  // Expand the applied values
  assign fcfg.width  = frame_applied_q.width;
  assign fcfg.height = frame_applied_q.height;
  assign fcfg.bg     = frame_applied_q.bg;

  for (genvar k = 0; k < NUM_LAYERS; k++) begin : g_layer
    logic        apply_clk;
    layer_regs_t applied_q;
    logic [LAYER_WORDS-1:0][31:0] applied_value;

    // Pack the applied values as register words
    assign applied_value[LAYER_CTRL]       = {31'b0, applied_q.enable};
    assign applied_value[LAYER_COLOR_BASE] = {applied_q.color_base, 7'b0};
    assign applied_value[LAYER_ALPHA_BASE] = {applied_q.alpha_base, 7'b0};
    assign applied_value[LAYER_STRIDE]     = {applied_q.alpha_stride, 7'b0, applied_q.color_stride, 7'b0};
    assign applied_value[LAYER_SRC_SIZE]   = {5'b0, applied_q.src_h, 5'b0, applied_q.src_w};
    assign applied_value[LAYER_DST_POS]    = {5'b0, applied_q.dst_y, 5'b0, applied_q.dst_x};
    assign applied_value[LAYER_DST_SIZE]   = {5'b0, applied_q.dst_h, 5'b0, applied_q.dst_w};
    assign applied_value[LAYER_STEP_X]     = {15'b0, applied_q.step_x};
    assign applied_value[LAYER_STEP_Y]     = {15'b0, applied_q.step_y};

    // Write the programmed layer words
    // A configuration reset alone reloads them from the applied copies.
    for (genvar w = 0; w < LAYER_WORDS; w++) begin : g_word
      obv_regs_word #(
        .MASK  (LAYER_MASK[w]),
        .RESET (LAYER_RESET_WORD[w])
      ) u_word (
        .clk       (clk_cfg),
        .rst_n     (cfg_rst_n),
        .blk_rst_n (blk_cfg_rst_n),
        .test_en   (test_en),
        .write     (write && layer_hit && layer_index == k && layer_word == w),
        .reload    (applied_value[w]),
        .wdata     (reg_wdata),
        .wstrb     (reg_wstrb),
        .value     (layer_value[k][w])
      );
    end

    assign layer_q[k].enable       = layer_value[k][LAYER_CTRL][0];
    assign layer_q[k].color_base   = layer_value[k][LAYER_COLOR_BASE][31:7];
    assign layer_q[k].alpha_base   = layer_value[k][LAYER_ALPHA_BASE][31:7];
    assign layer_q[k].color_stride = layer_value[k][LAYER_STRIDE][15:7];
    assign layer_q[k].alpha_stride = layer_value[k][LAYER_STRIDE][31:23];
    assign layer_q[k].src_w        = layer_value[k][LAYER_SRC_SIZE][10:0];
    assign layer_q[k].src_h        = layer_value[k][LAYER_SRC_SIZE][26:16];
    assign layer_q[k].dst_x        = layer_value[k][LAYER_DST_POS][10:0];
    assign layer_q[k].dst_y        = layer_value[k][LAYER_DST_POS][26:16];
    assign layer_q[k].dst_w        = layer_value[k][LAYER_DST_SIZE][10:0];
    assign layer_q[k].dst_h        = layer_value[k][LAYER_DST_SIZE][26:16];
    assign layer_q[k].step_x       = layer_value[k][LAYER_STEP_X][16:0];
    assign layer_q[k].step_y       = layer_value[k][LAYER_STEP_Y][16:0];

    // Load the applied layer registers with the frame's
    obv_clock_gate u_apply_gate (
      .clk     (clk_core),
      .en      (load_gate),
      .test_en (test_en),
      .gclk    (apply_clk)
    );

    always_ff @(posedge apply_clk or negedge blk_core_rst_n) begin
      if (!blk_core_rst_n) begin
        applied_q <= LAYER_RESET;
      end else begin
        applied_q <= layer_q[k];
      end
    end

    // Expand the applied values
    assign lcfg[k].enable       = applied_q.enable;
    assign lcfg[k].color_base   = {applied_q.color_base, 7'b0};
    assign lcfg[k].alpha_base   = {applied_q.alpha_base, 7'b0};
    assign lcfg[k].color_stride = {applied_q.color_stride, 7'b0};
    assign lcfg[k].alpha_stride = {applied_q.alpha_stride, 7'b0};
    assign lcfg[k].src_w        = applied_q.src_w;
    assign lcfg[k].src_h        = applied_q.src_h;
    assign lcfg[k].dst_x        = applied_q.dst_x;
    assign lcfg[k].dst_y        = applied_q.dst_y;
    assign lcfg[k].dst_w        = applied_q.dst_w;
    assign lcfg[k].dst_h        = applied_q.dst_h;
    assign lcfg[k].step_x       = applied_q.step_x;
    assign lcfg[k].step_y       = applied_q.step_y;
  end

  assign rate_prog       = rate_q;
  assign commit_pending  = commit_q;
  assign perf_line_clear = perf_line_clear_q;
  assign perf_fill_clear = perf_fill_clear_q;

  // Read the local registers
  always_comb begin
    local_rdata = '0;
    if (layer_hit) begin
      for (int w = 0; w < LAYER_WORDS; w++) begin
        if (layer_word == 4'(w)) begin
          local_rdata = layer_value[layer_index][w];
        end
      end
    end else if (mapped) begin
      unique case (local_offset)
        ADDR_ID:        local_rdata = ID_VALUE;
        ADDR_CTRL:      local_rdata = {31'b0, rate_q};
        ADDR_COMMIT:    local_rdata = {31'b0, commit_q};
        ADDR_STATUS:    local_rdata = {30'b0, switching_cfg, rate_applied_cfg};
        ADDR_ACTIVE:    local_rdata = active_value;
        ADDR_BG:        local_rdata = bg_value;
        ADDR_PERF_LINE: local_rdata = {16'b0, line_cycles_max};
        ADDR_PERF_FILL: local_rdata = {16'b0, fill_cycles_max};
        default:        local_rdata = '0;
      endcase
    end
  end

  // Pass pixel-space accesses to the bridge
  obv_regs_bridge u_bridge (
    .clk_cfg       (clk_cfg),
    .cfg_rst_n     (cfg_rst_n),
    .blk_cfg_rst_n (blk_cfg_rst_n),
    .test_en       (test_en),
    .start         (reg_req && bridge_hit),
    .write         (reg_write),
    .addr          (reg_addr[13:2]),
    .wdata         (reg_wdata),
    .done          (bridge_done),
    .err           (bridge_err),
    .rdata         (bridge_rdata),
    .clk_pix       (clk_pix),
    .pix_rst_n     (pix_rst_n),
    .blk_pix_rst_n (blk_pix_rst_n),
    .pr_wr         (pr_wr),
    .pr_rd         (pr_rd),
    .pr_addr       (pr_addr),
    .pr_wdata      (pr_wdata),
    .pr_rdata      (pr_rdata)
  );

  // Answer the slave
  always_comb begin
    if (bridge_hit) begin
      reg_done  = bridge_done;
      reg_err   = bridge_err;
      reg_rdata = bridge_rdata;
    end else begin
      reg_done  = reg_req;
      reg_err   = !mapped;
      reg_rdata = mapped ? local_rdata : '0;
    end
  end

endmodule
