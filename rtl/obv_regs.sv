// Configuration registers

module obv_regs
  import obv_pkg::NUM_LAYERS;
  import obv_pkg::frame_cfg_t;
  import obv_pkg::layer_cfg_t;
(
  input  logic                  clk_cfg,
  input  logic                  cfg_rst_n,
  input  logic                  blk_cfg_rst_n,

  input  logic                  reg_req,
  input  logic                  reg_write,
  input  logic [15:0]           reg_addr,
  input  logic [31:0]           reg_wdata,
  input  logic [3:0]            reg_wstrb,
  output logic                  reg_done,
  output logic                  reg_err,
  output logic [31:0]           reg_rdata,

  input  logic                  apply_req,
  output frame_cfg_t            fcfg,
  output layer_cfg_t [NUM_LAYERS-1:0] lcfg,
  output logic                  rate_prog,
  output logic                  commit_pending,
  input  logic                  rate_applied,
  input  logic                  switching,
  input  logic [15:0]           line_cycles_max,
  input  logic [15:0]           fill_cycles_max,
  output logic                  perf_clear,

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

  // Apply the byte strobes to a register image
  function automatic logic [31:0] merge(
    input logic [31:0] old_value,
    input logic [31:0] data,
    input logic [3:0]  strobe
  );
    for (int i = 0; i < 4; i++) begin
      merge[8*i +: 8] = strobe[i] ? data[8*i +: 8] : old_value[8*i +: 8];
    end
  endfunction

  logic              rate_q;
  logic              commit_q;
  logic              perf_clear_q;
  frame_regs_t       frame_q;
  frame_regs_t       frame_applied_q;
  layer_regs_t [NUM_LAYERS-1:0] layer_q;
  layer_regs_t [NUM_LAYERS-1:0] layer_applied_q;
  logic              rate_applied_cfg;
  logic              switching_cfg;

  logic              local_hit;
  logic              bridge_hit;
  logic              layer_hit;
  logic [1:0]        layer_index;
  logic [3:0]        layer_word;
  logic              mapped;
  logic              write;
  logic              apply;
  logic [31:0]       local_rdata;
  logic              bridge_done;
  logic              bridge_err;
  logic [31:0]       bridge_rdata;

  // Decode the address
  assign local_hit   = reg_addr[15:12] == 4'h0;
  assign bridge_hit  = reg_addr[15:12] inside {4'h1, 4'h2, 4'h3};
  assign layer_hit   = local_hit && reg_addr[11:8] == 4'h1 && reg_addr[5:2] <= LAYER_STEP_Y;
  assign layer_index = reg_addr[7:6];
  assign layer_word  = reg_addr[5:2];

  always_comb begin
    mapped = layer_hit;
    if (local_hit && reg_addr[11:5] == 7'h00) begin
      mapped = 1'b1;
    end
  end

  assign write = reg_req && reg_write && mapped;
  assign apply = apply_req && commit_q;

  // Synchronize the pixel-domain status
  obv_sync #(.WIDTH(2)) u_status_sync (
    .clk   (clk_cfg),
    .rst_n (blk_cfg_rst_n),
    .d     ({switching, rate_applied}),
    .q     ({switching_cfg, rate_applied_cfg})
  );

  // Write the programmed registers
  always_ff @(posedge clk_cfg or negedge cfg_rst_n) begin
    if (!cfg_rst_n) begin
      rate_q       <= 1'b0;
      commit_q     <= 1'b0;
      perf_clear_q <= 1'b0;
      frame_q      <= FRAME_RESET;
      layer_q      <= {NUM_LAYERS{LAYER_RESET}};
    end else begin
      logic [31:0] image;

      perf_clear_q <= 1'b0;

      // Clear the commit as the frame takes the programmed values
      // A COMMIT write in the same cycle wins, so that values written since
      // are applied at the next frame.
      if (apply) begin
        commit_q <= 1'b0;
      end

      if (write && !layer_hit) begin
        unique case (reg_addr[11:0])
          ADDR_CTRL: begin
            image  = merge({31'b0, rate_q}, reg_wdata, reg_wstrb);
            rate_q <= image[0];
          end

          ADDR_COMMIT: begin
            if (reg_wstrb[0] && reg_wdata[0]) begin
              commit_q <= 1'b1;
            end
          end

          ADDR_ACTIVE: begin
            image          = merge({5'b0, frame_q.height, 5'b0, frame_q.width}, reg_wdata, reg_wstrb);
            frame_q.width  <= image[10:0];
            frame_q.height <= image[26:16];
          end

          ADDR_BG: begin
            image      = merge({8'b0, frame_q.bg}, reg_wdata, reg_wstrb);
            frame_q.bg <= image[23:0];
          end

          ADDR_PERF_LINE, ADDR_PERF_FILL: begin
            perf_clear_q <= 1'b1;
          end

          default: begin
          end
        endcase
      end

      if (write && layer_hit) begin
        unique case (layer_word)
          LAYER_CTRL: begin
            image                       = merge({31'b0, layer_q[layer_index].enable}, reg_wdata, reg_wstrb);
            layer_q[layer_index].enable <= image[0];
          end

          LAYER_COLOR_BASE: begin
            image                           = merge({layer_q[layer_index].color_base, 7'b0}, reg_wdata, reg_wstrb);
            layer_q[layer_index].color_base <= image[31:7];
          end

          LAYER_ALPHA_BASE: begin
            image                           = merge({layer_q[layer_index].alpha_base, 7'b0}, reg_wdata, reg_wstrb);
            layer_q[layer_index].alpha_base <= image[31:7];
          end

          LAYER_STRIDE: begin
            image = merge({layer_q[layer_index].alpha_stride, 7'b0, layer_q[layer_index].color_stride, 7'b0},
                          reg_wdata, reg_wstrb);
            layer_q[layer_index].color_stride <= image[15:7];
            layer_q[layer_index].alpha_stride <= image[31:23];
          end

          LAYER_SRC_SIZE: begin
            image = merge({5'b0, layer_q[layer_index].src_h, 5'b0, layer_q[layer_index].src_w},
                          reg_wdata, reg_wstrb);
            layer_q[layer_index].src_w <= image[10:0];
            layer_q[layer_index].src_h <= image[26:16];
          end

          LAYER_DST_POS: begin
            image = merge({5'b0, layer_q[layer_index].dst_y, 5'b0, layer_q[layer_index].dst_x},
                          reg_wdata, reg_wstrb);
            layer_q[layer_index].dst_x <= image[10:0];
            layer_q[layer_index].dst_y <= image[26:16];
          end

          LAYER_DST_SIZE: begin
            image = merge({5'b0, layer_q[layer_index].dst_h, 5'b0, layer_q[layer_index].dst_w},
                          reg_wdata, reg_wstrb);
            layer_q[layer_index].dst_w <= image[10:0];
            layer_q[layer_index].dst_h <= image[26:16];
          end

          LAYER_STEP_X: begin
            image                       = merge({15'b0, layer_q[layer_index].step_x}, reg_wdata, reg_wstrb);
            layer_q[layer_index].step_x <= image[16:0];
          end

          LAYER_STEP_Y: begin
            image                       = merge({15'b0, layer_q[layer_index].step_y}, reg_wdata, reg_wstrb);
            layer_q[layer_index].step_y <= image[16:0];
          end

          default: begin
          end
        endcase
      end
    end
  end

  // Load the applied registers at the frame boundary
  // They live on the block reset, so the frame in flight keeps its values
  // through a configuration reset alone.
  always_ff @(posedge clk_cfg or negedge blk_cfg_rst_n) begin
    if (!blk_cfg_rst_n) begin
      frame_applied_q <= FRAME_RESET;
      layer_applied_q <= {NUM_LAYERS{LAYER_RESET}};
    end else if (apply) begin
      frame_applied_q <= frame_q;
      layer_applied_q <= layer_q;
    end
  end

  // Expand the applied values
  assign fcfg.width  = frame_applied_q.width;
  assign fcfg.height = frame_applied_q.height;
  assign fcfg.bg     = frame_applied_q.bg;

  for (genvar k = 0; k < NUM_LAYERS; k++) begin : g_layer
    assign lcfg[k].enable       = layer_applied_q[k].enable;
    assign lcfg[k].color_base   = {layer_applied_q[k].color_base, 7'b0};
    assign lcfg[k].alpha_base   = {layer_applied_q[k].alpha_base, 7'b0};
    assign lcfg[k].color_stride = {layer_applied_q[k].color_stride, 7'b0};
    assign lcfg[k].alpha_stride = {layer_applied_q[k].alpha_stride, 7'b0};
    assign lcfg[k].src_w        = layer_applied_q[k].src_w;
    assign lcfg[k].src_h        = layer_applied_q[k].src_h;
    assign lcfg[k].dst_x        = layer_applied_q[k].dst_x;
    assign lcfg[k].dst_y        = layer_applied_q[k].dst_y;
    assign lcfg[k].dst_w        = layer_applied_q[k].dst_w;
    assign lcfg[k].dst_h        = layer_applied_q[k].dst_h;
    assign lcfg[k].step_x       = layer_applied_q[k].step_x;
    assign lcfg[k].step_y       = layer_applied_q[k].step_y;
  end

  assign rate_prog      = rate_q;
  assign commit_pending = commit_q;
  assign perf_clear     = perf_clear_q;

  // Read the local registers
  always_comb begin
    local_rdata = '0;
    if (layer_hit) begin
      unique case (layer_word)
        LAYER_CTRL:       local_rdata = {31'b0, layer_q[layer_index].enable};
        LAYER_COLOR_BASE: local_rdata = {layer_q[layer_index].color_base, 7'b0};
        LAYER_ALPHA_BASE: local_rdata = {layer_q[layer_index].alpha_base, 7'b0};
        LAYER_STRIDE:     local_rdata = {layer_q[layer_index].alpha_stride, 7'b0,
                                         layer_q[layer_index].color_stride, 7'b0};
        LAYER_SRC_SIZE:   local_rdata = {5'b0, layer_q[layer_index].src_h, 5'b0, layer_q[layer_index].src_w};
        LAYER_DST_POS:    local_rdata = {5'b0, layer_q[layer_index].dst_y, 5'b0, layer_q[layer_index].dst_x};
        LAYER_DST_SIZE:   local_rdata = {5'b0, layer_q[layer_index].dst_h, 5'b0, layer_q[layer_index].dst_w};
        LAYER_STEP_X:     local_rdata = {15'b0, layer_q[layer_index].step_x};
        LAYER_STEP_Y:     local_rdata = {15'b0, layer_q[layer_index].step_y};
        default:          local_rdata = '0;
      endcase
    end else if (mapped) begin
      unique case (reg_addr[11:0])
        ADDR_ID:        local_rdata = ID_VALUE;
        ADDR_CTRL:      local_rdata = {31'b0, rate_q};
        ADDR_COMMIT:    local_rdata = {31'b0, commit_q};
        ADDR_STATUS:    local_rdata = {30'b0, switching_cfg, rate_applied_cfg};
        ADDR_ACTIVE:    local_rdata = {5'b0, frame_q.height, 5'b0, frame_q.width};
        ADDR_BG:        local_rdata = {8'b0, frame_q.bg};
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
