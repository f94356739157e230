// Layer scaler

module obv_scaler
  import obv_pkg::*;
(
  input  logic        clk_core,
  input  logic        core_rst_n,
  input  logic        test_en,
  input  frame_cfg_t  fcfg,
  input  layer_cfg_t  lcfg,
  input  logic        frame_start,
  input  logic        frame_abort,
  input  logic        line_ready,
  output logic        line_free,
  output logic        lb_rd,
  output logic [8:0]  lb_raddr,
  output logic [1:0]  lb_rbuf0,
  output logic [1:0]  lb_rbuf1,
  input  logic        lb_rvalid,
  input  logic [63:0] lb_rdata0,
  input  logic [63:0] lb_rdata1,
  input  logic        ls_valid,
  input  logic        ls_ready,
  output logic        ls_cov,
  output logic [31:0] ls_argb,
  output logic        px_avail,
  output logic        px_more
);

  localparam int COLOR_WORDS = 4;
  localparam int ALPHA_WORDS = 2;
  localparam int OUT_DEPTH   = 4;

  // Funnel line position against the stepper line
  typedef enum logic [1:0] {
    LAG_SAME   = 2'd0,
    LAG_AHEAD  = 2'd1,
    LAG_BEHIND = 2'd2
  } lag_t;

  // Reader phases
  typedef enum logic [1:0] {
    RD_WAIT  = 2'd0,
    RD_READ  = 2'd1,
    RD_DRAIN = 2'd2,
    RD_DONE  = 2'd3
  } phase_t;

  // lerp(a, b, p) = a + ((b - a) p + 32) >> 6, with d = b - a
  function automatic logic [7:0] blend(input logic [7:0] a, input logic [8:0] d, input logic [5:0] p);
    logic signed [15:0] product;
    product = $signed({{7{d[8]}}, d}) * $signed({10'd0, p}) + 16'sd32;
    return a + 8'(product >>> 6);
  endfunction

  logic clear;
  assign clear = frame_start || frame_abort;

  // Layer geometry
  logic        layer_on;
  logic [10:0] src_w_last;
  logic [10:0] src_h_last;
  logic [7:0]  group_last;
  logic [11:0] x_end;
  logic [11:0] y_end;
  logic [10:0] width_last;
  logic [10:0] height_last;

  assign layer_on    = lcfg.enable;
  assign src_w_last  = lcfg.src_w - 11'd1;
  assign src_h_last  = lcfg.src_h - 11'd1;
  assign group_last  = src_w_last[10:3];
  assign x_end       = {1'b0, lcfg.dst_x} + {1'b0, lcfg.dst_w};
  assign y_end       = {1'b0, lcfg.dst_y} + {1'b0, lcfg.dst_h};
  assign width_last  = fcfg.width - 11'd1;
  assign height_last = fcfg.height - 11'd1;

  // ---------------------------------------------------------------------------
  // Reader: source line pair, residency and read slots

  phase_t      phase;
  logic [10:0] read_y;
  logic        read_cover;
  logic [15:0] frac_y;
  logic [10:0] rows_left;
  logic [1:0]  resident;
  logic        release_line;
  logic        line_start;
  logic        line_next;
  logic        y_step;
  logic [16:0] frac_y_sum;
  logic [1:0]  word;
  logic [7:0]  group;
  logic [8:0]  color_addr;
  logic        word_alpha;
  logic        credit;
  logic        read_issue;
  logic [1:0]  in_flight;
  logic        accept;
  logic [2:0]  color_credit;
  logic [1:0]  alpha_credit;
  logic        color_pop;
  logic        alpha_pop;
  logic        hi_pending;
  logic        v1_valid;
  logic [5:0]  phase_y;
  logic        row_clk;
  logic        fraction_clk;
  logic        pair_clk;

  assign read_cover = layer_on && (read_y >= lcfg.dst_y) && ({1'b0, read_y} < y_end);
  assign phase_y    = frac_y[15:10];
  assign frac_y_sum = {1'b0, frac_y} + {1'b0, lcfg.step_y[15:0]};
  assign y_step     = frac_y_sum[16] || lcfg.step_y[16];

  // A clamped pair reads one buffer twice
  assign line_start   = (phase == RD_WAIT) && read_cover &&
                        (resident >= ((rows_left == 11'd0) ? 2'd1 : 2'd2));
  assign line_next    = ((phase == RD_WAIT) && !read_cover) ||
                        ((phase == RD_DRAIN) && !lb_rd && (in_flight == 2'd0) && !hi_pending && !v1_valid);
  assign release_line = line_next && read_cover && y_step && (rows_left != 11'd0);

  // A credit comes back in the cycle of its pop. The queues then keep up at 1:1 one word shallower.
  assign word_alpha = word == 2'd0;
  assign credit     = word_alpha ? ((alpha_credit < 2'(ALPHA_WORDS)) || alpha_pop) :
                                   ((color_credit < 3'(COLOR_WORDS)) || color_pop);
  assign read_issue = (phase == RD_READ) && !lb_rd && credit;
  assign accept     = lb_rvalid && (in_flight != 2'd0);

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      phase      <= RD_DONE;
      resident   <= 2'd0;
      line_free  <= 1'b0;
      word       <= 2'd0;
      group      <= 8'd0;
      color_addr <= 9'd0;
    end else if (clear) begin
      phase      <= frame_start ? RD_WAIT : RD_DONE;
      resident   <= 2'd0;
      line_free  <= 1'b0;
      word       <= 2'd0;
      group      <= 8'd0;
      color_addr <= 9'd0;
    end else begin
      resident  <= resident + {1'b0, line_ready} - {1'b0, release_line};
      line_free <= release_line;
      if (line_start) begin
        phase      <= RD_READ;
        word       <= 2'd0;
        group      <= 8'd0;
        color_addr <= 9'd0;
      end
      if (read_issue) begin
        word <= word + 2'd1;
        if (!word_alpha) begin
          color_addr <= color_addr + 9'd1;
        end
        if (word == 2'd3) begin
          group <= group + 8'd1;
          if (group == group_last) begin
            phase <= RD_DRAIN;
          end
        end
      end
      if (line_next) begin
        phase <= (read_y == height_last) ? RD_DONE : RD_WAIT;
      end
    end
  end

  // Count output lines
  obv_clock_gate u_row_gate (
    .clk     (clk_core),
    .en      (clear || line_next),
    .test_en (test_en),
    .gclk    (row_clk)
  );

  always_ff @(posedge row_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      read_y <= 11'd0;
    end else if (clear) begin
      read_y <= 11'd0;
    end else begin
      read_y <= read_y + 11'd1;
    end
  end

  // Step the vertical position
  obv_clock_gate u_fraction_gate (
    .clk     (clk_core),
    .en      (clear || (line_next && read_cover)),
    .test_en (test_en),
    .gclk    (fraction_clk)
  );

  always_ff @(posedge fraction_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      frac_y <= 16'd0;
    end else if (clear) begin
      frac_y <= 16'd0;
    end else begin
      frac_y <= frac_y_sum[15:0];
    end
  end

  // Advance the line pair as a source line is released
  obv_clock_gate u_pair_gate (
    .clk     (clk_core),
    .en      (clear || release_line),
    .test_en (test_en),
    .gclk    (pair_clk)
  );

  always_ff @(posedge pair_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      rows_left <= 11'd0;
      lb_rbuf0  <= 2'd0;
      lb_rbuf1  <= 2'd0;
    end else if (clear) begin
      rows_left <= src_h_last;
      lb_rbuf0  <= 2'd0;
      lb_rbuf1  <= (src_h_last == 11'd0) ? 2'd0 : 2'd1;
    end else begin
      rows_left <= rows_left - 11'd1;
      lb_rbuf0  <= lb_rbuf1;
      lb_rbuf1  <= (rows_left == 11'd1) ? lb_rbuf1 : ((lb_rbuf1 == 2'd2) ? 2'd0 : lb_rbuf1 + 2'd1);
    end
  end

  // Read request at the macro pins, one slot in two cycles
  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      lb_rd     <= 1'b0;
      in_flight <= 2'd0;
    end else if (clear) begin
      lb_rd     <= 1'b0;
      in_flight <= 2'd0;
    end else begin
      lb_rd     <= read_issue;
      in_flight <= in_flight + {1'b0, lb_rd} - {1'b0, accept};
    end
  end

  always_ff @(posedge clk_core) begin
    lb_raddr <= word_alpha ? {2'b11, group[6:0]} : color_addr;
  end

  // Queue credits, taken at issue and returned at pop
  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      color_credit <= 3'd0;
      alpha_credit <= 2'd0;
    end else if (clear) begin
      color_credit <= 3'd0;
      alpha_credit <= 2'd0;
    end else begin
      color_credit <= color_credit + {2'd0, read_issue && !word_alpha} - {2'd0, color_pop};
      alpha_credit <= alpha_credit + {1'b0, read_issue && word_alpha} - {1'b0, alpha_pop};
    end
  end

  // ---------------------------------------------------------------------------
  // Vertical lerp on the captured words, four bytes a cycle

  logic [1:0]      word_back;
  logic            v1_half;
  logic            v1_alpha;
  logic [3:0][7:0] v1_top;
  logic [3:0][8:0] v1_diff;
  logic [31:0]     v2_bytes;

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      hi_pending <= 1'b0;
      v1_valid   <= 1'b0;
      v1_half    <= 1'b0;
      v1_alpha   <= 1'b0;
      word_back  <= 2'd0;
    end else if (clear) begin
      hi_pending <= 1'b0;
      v1_valid   <= 1'b0;
      v1_half    <= 1'b0;
      v1_alpha   <= 1'b0;
      word_back  <= 2'd0;
    end else begin
      hi_pending <= accept;
      v1_valid   <= accept || hi_pending;
      v1_half    <= hi_pending;
      if (accept) begin
        v1_alpha  <= word_back == 2'd0;
        word_back <= word_back + 2'd1;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    for (int j = 0; j < 4; j++) begin
      logic [7:0] top;
      logic [7:0] bottom;
      top        = hi_pending ? lb_rdata0[32 + 8*j +: 8] : lb_rdata0[8*j +: 8];
      bottom     = hi_pending ? lb_rdata1[32 + 8*j +: 8] : lb_rdata1[8*j +: 8];
      v1_top[j]  <= top;
      v1_diff[j] <= {1'b0, bottom} - {1'b0, top};
    end
  end

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      v2_bytes[8*j +: 8] = blend(v1_top[j], v1_diff[j], phase_y);
    end
  end

  // ---------------------------------------------------------------------------
  // Word queues: RGB888 and alpha planes of the current source line

  logic [COLOR_WORDS-1:0][63:0] color_q;
  logic [ALPHA_WORDS-1:0][63:0] alpha_q;
  logic [2:0] color_wr;
  logic [2:0] color_rd;
  logic [2:0] color_rd_next;
  logic [2:0] color_count;
  logic [1:0] alpha_wr;
  logic [1:0] alpha_rd;
  logic [1:0] alpha_count;
  logic       color_done;
  logic       alpha_done;

  assign color_done    = v1_valid && v1_half && !v1_alpha;
  assign alpha_done    = v1_valid && v1_half && v1_alpha;
  assign color_rd_next = (color_rd == 3'(COLOR_WORDS - 1)) ? 3'd0 : color_rd + 3'd1;

  // Write each half word behind its own clock gate
  for (genvar e = 0; e < COLOR_WORDS; e++) begin : g_color
    for (genvar h = 0; h < 2; h++) begin : g_half
      logic        half_clk;
      logic [31:0] half_q;

      obv_clock_gate u_half_gate (
        .clk     (clk_core),
        .en      (v1_valid && !v1_alpha && (color_wr == 3'(e)) && (v1_half == 1'(h))),
        .test_en (test_en),
        .gclk    (half_clk)
      );

      always_ff @(posedge half_clk) begin
        half_q <= v2_bytes;
      end

      assign color_q[e][32*h +: 32] = half_q;
    end
  end

  for (genvar e = 0; e < ALPHA_WORDS; e++) begin : g_alpha
    for (genvar h = 0; h < 2; h++) begin : g_half
      logic        half_clk;
      logic [31:0] half_q;

      obv_clock_gate u_half_gate (
        .clk     (clk_core),
        .en      (v1_valid && v1_alpha && (alpha_wr == 2'(e)) && (v1_half == 1'(h))),
        .test_en (test_en),
        .gclk    (half_clk)
      );

      always_ff @(posedge half_clk) begin
        half_q <= v2_bytes;
      end

      assign alpha_q[e][32*h +: 32] = half_q;
    end
  end

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      color_wr    <= 3'd0;
      color_rd    <= 3'd0;
      color_count <= 3'd0;
      alpha_wr    <= 2'd0;
      alpha_rd    <= 2'd0;
      alpha_count <= 2'd0;
    end else if (clear) begin
      color_wr    <= 3'd0;
      color_rd    <= 3'd0;
      color_count <= 3'd0;
      alpha_wr    <= 2'd0;
      alpha_rd    <= 2'd0;
      alpha_count <= 2'd0;
    end else begin
      if (color_done) begin
        color_wr <= (color_wr == 3'(COLOR_WORDS - 1)) ? 3'd0 : color_wr + 3'd1;
      end
      if (color_pop) begin
        color_rd <= color_rd_next;
      end
      color_count <= color_count + {2'd0, color_done} - {2'd0, color_pop};
      if (alpha_done) begin
        alpha_wr <= (alpha_wr == 2'(ALPHA_WORDS - 1)) ? 2'd0 : alpha_wr + 2'd1;
      end
      if (alpha_pop) begin
        alpha_rd <= (alpha_rd == 2'(ALPHA_WORDS - 1)) ? 2'd0 : alpha_rd + 2'd1;
      end
      alpha_count <= alpha_count + {1'b0, alpha_done} - {1'b0, alpha_pop};
    end
  end

  // ---------------------------------------------------------------------------
  // Funnel: one source pixel a cycle from the queues

  lag_t        lag;
  logic [2:0]  slot;
  logic [10:0] pixels_left;
  logic        dropping;
  logic [1:0]  drop_count;
  logic [2:0]  byte_at;
  logic        straddle;
  logic        source_ok;
  logic        source_take;
  logic        source_step;
  logic        source_last;
  logic [31:0] source_pixel;
  logic        funnel_end;
  logic        stepper_end;
  logic [1:0]  drop_start;
  logic        source_clk;

  // The R byte of pixel p of a group sits at byte 3p of its 24 color bytes
  always_comb begin
    case (slot)
      3'd0:    byte_at = 3'd0;
      3'd1:    byte_at = 3'd3;
      3'd2:    byte_at = 3'd6;
      3'd3:    byte_at = 3'd1;
      3'd4:    byte_at = 3'd4;
      3'd5:    byte_at = 3'd7;
      3'd6:    byte_at = 3'd2;
      default: byte_at = 3'd5;
    endcase
    case (slot)
      3'd0, 3'd1:       drop_start = 2'd3;
      3'd2, 3'd3, 3'd4: drop_start = 2'd2;
      3'd5, 3'd6:       drop_start = 2'd1;
      default:          drop_start = 2'd0;
    endcase
  end

  assign straddle    = (slot == 3'd2) || (slot == 3'd5);
  assign source_ok   = !dropping && (alpha_count != 2'd0) && (color_count != 3'd0) &&
                       (!straddle || (color_count >= 3'd2));
  assign source_step = source_ok && ((lag == LAG_BEHIND) || ((lag == LAG_SAME) && source_take));
  assign source_last = pixels_left == 11'd0;

  always_comb begin
    logic [127:0] window;
    logic [63:0]  alpha_word;
    window     = '0;
    alpha_word = '0;
    for (int e = 0; e < COLOR_WORDS; e++) begin
      if (color_rd == 3'(e)) begin
        window[63:0] = color_q[e];
      end
      if (color_rd_next == 3'(e)) begin
        window[127:64] = color_q[e];
      end
    end
    for (int e = 0; e < ALPHA_WORDS; e++) begin
      if (alpha_rd == 2'(e)) begin
        alpha_word = alpha_q[e];
      end
    end
    source_pixel = {alpha_word[8*slot +: 8], window[8*byte_at +: 8],
                    window[8*byte_at + 8 +: 8], window[8*byte_at + 16 +: 8]};
  end

  assign color_pop  = (source_step && ((slot == 3'd2) || (slot == 3'd5) || (slot == 3'd7))) ||
                      (dropping && (color_count != 3'd0));
  assign alpha_pop  = source_step && ((slot == 3'd7) || source_last);
  assign funnel_end = (source_step && source_last && (drop_start == 2'd0)) ||
                      (dropping && (color_count != 3'd0) && (drop_count == 2'd1));

  // Step the source pixel position
  obv_clock_gate u_source_gate (
    .clk     (clk_core),
    .en      (clear || source_step),
    .test_en (test_en),
    .gclk    (source_clk)
  );

  always_ff @(posedge source_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      slot        <= 3'd0;
      pixels_left <= 11'd0;
    end else if (clear || source_last) begin
      slot        <= 3'd0;
      pixels_left <= src_w_last;
    end else begin
      slot        <= slot + 3'd1;
      pixels_left <= pixels_left - 11'd1;
    end
  end

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      dropping   <= 1'b0;
      drop_count <= 2'd0;
      lag        <= LAG_SAME;
    end else if (clear) begin
      dropping   <= 1'b0;
      drop_count <= 2'd0;
      lag        <= LAG_SAME;
    end else begin
      if (source_step && source_last) begin
        dropping   <= drop_start != 2'd0;
        drop_count <= drop_start;
      end
      if (dropping && (color_count != 3'd0)) begin
        drop_count <= drop_count - 2'd1;
        if (drop_count == 2'd1) begin
          dropping <= 1'b0;
        end
      end
      case ({stepper_end, funnel_end})
        2'b10:   lag <= (lag == LAG_AHEAD) ? LAG_SAME : LAG_BEHIND;
        2'b01:   lag <= (lag == LAG_BEHIND) ? LAG_SAME : LAG_AHEAD;
        default: lag <= lag;
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Stepper: output raster, coverage and the horizontal window

  logic        stepping;
  logic [10:0] pos_x;
  logic [10:0] pos_y;
  logic        cover_x;
  logic        cover_last;
  logic        line_last;
  logic        signalled;
  logic        cover_y;
  logic        covered;
  logic [1:0]  window_fill;
  logic [31:0] left;
  logic [31:0] right;
  logic [5:0]  phase_x;
  logic [16:0] frac_x_next;
  logic [10:0] span_left;
  logic        more;
  logic        x_step;
  logic        shift;
  logic        need;
  logic        load;
  logic        room;
  logic        end_here;
  logic        emit;
  logic [10:0] next_x;
  logic        h1_valid;
  logic [2:0]  out_count;
  logic        window_load;
  logic        step_clk;
  logic        left_clk;
  logic        right_clk;

  assign cover_y  = layer_on && (pos_y >= lcfg.dst_y) && ({1'b0, pos_y} < y_end);
  assign covered    = cover_y && cover_x;
  assign more     = !cover_last && !line_last;
  assign x_step   = frac_x_next[16] || lcfg.step_x[16];
  assign shift    = covered && x_step && more && (span_left != 11'd0);
  assign need     = shift && (span_left != 11'd1);
  assign load     = covered && (window_fill != 2'd2);
  assign room     = ({1'b0, out_count} + {3'd0, h1_valid}) < 4'(OUT_DEPTH);
  assign end_here = cover_y && !signalled && (cover_last || line_last);

  assign emit        = stepping && room && !load && (!need || (source_ok && (lag == LAG_SAME))) &&
                       (!end_here || (lag != LAG_BEHIND));
  assign source_take = (stepping && load) || (emit && need);
  assign stepper_end = emit && end_here;
  assign next_x      = line_last ? 11'd0 : pos_x + 11'd1;

  assign window_load = stepping && load && source_ok && (lag == LAG_SAME);

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      window_fill <= 2'd0;
    end else if (clear) begin
      window_fill <= 2'd0;
    end else if (emit && line_last) begin
      window_fill <= 2'd0;
    end else if (window_load) begin
      window_fill <= ((window_fill == 2'd1) || (src_w_last == 11'd0)) ? 2'd2 : 2'd1;
    end
  end

  // Advance the raster at each emitted pixel
  obv_clock_gate u_step_gate (
    .clk     (clk_core),
    .en      (clear || emit),
    .test_en (test_en),
    .gclk    (step_clk)
  );

  always_ff @(posedge step_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      stepping    <= 1'b0;
      pos_x       <= 11'd0;
      pos_y       <= 11'd0;
      cover_x     <= 1'b0;
      cover_last  <= 1'b0;
      line_last   <= 1'b0;
      signalled   <= 1'b0;
      phase_x     <= 6'd0;
      frac_x_next <= 17'd0;
      span_left   <= 11'd0;
    end else if (clear) begin
      stepping    <= frame_start;
      pos_x       <= 11'd0;
      pos_y       <= 11'd0;
      cover_x     <= (lcfg.dst_x == 11'd0) && (x_end != 12'd0);
      cover_last  <= x_end == 12'd1;
      line_last   <= width_last == 11'd0;
      signalled   <= 1'b0;
      phase_x     <= 6'd0;
      frac_x_next <= {1'b0, lcfg.step_x[15:0]};
      span_left   <= src_w_last;
    end else begin
      pos_x      <= next_x;
      cover_x    <= (next_x >= lcfg.dst_x) && ({1'b0, next_x} < x_end);
      cover_last <= ({1'b0, next_x} + 12'd1) == x_end;
      line_last  <= next_x == width_last;
      if (stepper_end) begin
        signalled <= 1'b1;
      end
      if (covered) begin
        phase_x     <= frac_x_next[15:10];
        frac_x_next <= {1'b0, frac_x_next[15:0]} + {1'b0, lcfg.step_x[15:0]};
        if (shift) begin
          span_left <= span_left - 11'd1;
        end
      end
      if (line_last) begin
        pos_y       <= pos_y + 11'd1;
        stepping    <= pos_y != height_last;
        signalled   <= 1'b0;
        phase_x     <= 6'd0;
        frac_x_next <= {1'b0, lcfg.step_x[15:0]};
        span_left   <= src_w_last;
      end
    end
  end

  // Window of source pixels i0 and i1
  obv_clock_gate u_left_gate (
    .clk     (clk_core),
    .en      (window_load ? (window_fill == 2'd0) : (emit && shift)),
    .test_en (test_en),
    .gclk    (left_clk)
  );

  always_ff @(posedge left_clk) begin
    left <= window_load ? source_pixel : right;
  end

  obv_clock_gate u_right_gate (
    .clk     (clk_core),
    .en      (window_load || (emit && shift && need)),
    .test_en (test_en),
    .gclk    (right_clk)
  );

  always_ff @(posedge right_clk) begin
    right <= source_pixel;
  end

  // ---------------------------------------------------------------------------
  // Horizontal lerp

  logic            h1_cover;
  logic [5:0]      h1_phase;
  logic [3:0][7:0] h1_left;
  logic [3:0][8:0] h1_diff;
  logic [32:0]     h2_pixel;

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      h1_valid <= 1'b0;
      h1_cover <= 1'b0;
    end else if (clear) begin
      h1_valid <= 1'b0;
      h1_cover <= 1'b0;
    end else begin
      h1_valid <= emit;
      h1_cover <= covered;
    end
  end

  always_ff @(posedge clk_core) begin
    h1_phase <= phase_x;
    for (int c = 0; c < 4; c++) begin
      h1_left[c] <= left[8*c +: 8];
      h1_diff[c] <= {1'b0, right[8*c +: 8]} - {1'b0, left[8*c +: 8]};
    end
  end

  always_comb begin
    h2_pixel[32] = h1_cover;
    for (int c = 0; c < 4; c++) begin
      h2_pixel[8*c +: 8] = h1_cover ? blend(h1_left[c], h1_diff[c], h1_phase) : 8'd0;
    end
  end

  // ---------------------------------------------------------------------------
  // Output queue, head at the ports

  logic [OUT_DEPTH-1:0]       out_cover;
  logic [OUT_DEPTH-1:0][31:0] out_pixel;
  logic                       out_pop;

  assign out_pop = ls_valid && ls_ready;

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      out_count <= 3'd0;
      out_cover <= '0;
    end else if (clear) begin
      out_count <= 3'd0;
      out_cover <= '0;
    end else begin
      out_count <= out_count + {2'd0, h1_valid} - {2'd0, out_pop};
      for (int e = 0; e < OUT_DEPTH; e++) begin
        if (h1_valid && (3'(e) == (out_count - {2'd0, out_pop}))) begin
          out_cover[e] <= h2_pixel[32];
        end else if (out_pop) begin
          out_cover[e] <= (e < OUT_DEPTH - 1) ? out_cover[(e + 1) % OUT_DEPTH] : 1'b0;
        end
      end
    end
  end

  // Load each entry from the lerp or shift it toward the head
  for (genvar e = 0; e < OUT_DEPTH; e++) begin : g_out
    logic        entry_load;
    logic        entry_clk;
    logic [31:0] entry_q;

    assign entry_load = h1_valid && (3'(e) == (out_count - {2'd0, out_pop}));

    obv_clock_gate u_entry_gate (
      .clk     (clk_core),
      .en      (entry_load || out_pop),
      .test_en (test_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= entry_load ? h2_pixel[31:0] : out_pixel[(e + 1) % OUT_DEPTH];
    end

    assign out_pixel[e] = entry_q;
  end

  assign ls_cov   = out_cover[0];
  assign ls_argb  = out_pixel[0];
  assign px_avail = out_count != 3'd0;
  assign px_more  = out_count >= 3'd2;

endmodule
