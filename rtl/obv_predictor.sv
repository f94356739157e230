// Blend predictor

module obv_predictor (
  input  logic         clk_core,
  input  logic         core_rst_n,
  input  logic         blk_core_rst_n,

  input  logic         frame_go_tgl,
  input  logic [3:0]   frame_go_tag,
  input  logic         frame_go_apply,
  input  logic         abort_tgl,
  output logic         apply_req,
  output logic         frame_start,
  output logic         frame_abort,
  output logic         core_idle,

  input  logic         fetch_idle,
  input  logic         fetch_error,
  input  logic [23:0]  bg,

  input  logic         ls_valid,
  output logic         ls_ready,
  input  logic         ls_sof,
  input  logic         ls_sol,
  input  logic         ls_eol,
  input  logic         ls_eof,
  input  logic [3:0]   ls_cov,
  input  logic [127:0] ls_argb,

  output logic         fifo_wr,
  output logic [31:0]  fifo_wdata,
  input  logic [10:0]  fifo_free,

  input  logic         perf_clear,
  output logic [15:0]  line_cycles_max
);

  // Cycles from an ls handshake to the FIFO write of that pixel
  localparam int LATENCY = 6;

  // Free entries needed to accept a pixel. The free count seen here lags
  // the write pointer by two cycles and every pixel in the pipeline still
  // needs its entry.
  localparam int ROOM = LATENCY + 4;

  typedef enum logic [2:0] {
    IDLE,
    WAIT_FETCH,
    APPLY_FIRST,
    APPLY_SECOND,
    SETTLE,
    RUN,
    DRAIN
  } state_t;

  state_t      state;
  state_t      state_next;

  logic        go_sync;
  logic        go_seen;
  logic        go_event;
  logic [3:0]  tag_sync;
  logic        apply_sync;
  logic        abort_sync;
  logic        abort_seen;
  logic        abort_event;
  logic        abort_held;
  logic [1:0]  settle_count;

  logic        room;
  logic        handshake;
  logic        start;
  logic        flush;
  logic        in_frame;
  logic        spoil;
  logic [3:0]  tag;

  logic        blend_busy;
  logic        blend_valid;
  logic        blend_sof;
  logic        blend_sol;
  logic [23:0] blend_rgb;

  logic        line_active;
  logic [15:0] line_count;
  logic [15:0] line_step;
  logic        line_done;
  logic [15:0] line_total;

  // Synchronize frame control
  // The tag and the apply bit are held by the pixel side and sampled only
  // from the cycle after the go, once their own synchronizers have settled.
  obv_sync #(.WIDTH(1), .STAGES(2)) u_go_sync (
    .clk   (clk_core),
    .rst_n (blk_core_rst_n),
    .d     (frame_go_tgl),
    .q     (go_sync)
  );

  obv_sync #(.WIDTH(4), .STAGES(2)) u_tag_sync (
    .clk   (clk_core),
    .rst_n (blk_core_rst_n),
    .d     (frame_go_tag),
    .q     (tag_sync)
  );

  obv_sync #(.WIDTH(1), .STAGES(2)) u_apply_sync (
    .clk   (clk_core),
    .rst_n (blk_core_rst_n),
    .d     (frame_go_apply),
    .q     (apply_sync)
  );

  obv_sync #(.WIDTH(1), .STAGES(2)) u_abort_sync (
    .clk   (clk_core),
    .rst_n (blk_core_rst_n),
    .d     (abort_tgl),
    .q     (abort_sync)
  );

  // Detect toggles
  always_ff @(posedge clk_core or negedge blk_core_rst_n) begin
    if (!blk_core_rst_n) begin
      go_seen <= 1'b0;
      abort_seen <= 1'b0;
    end else begin
      go_seen <= go_sync;
      abort_seen <= abort_sync;
    end
  end

  assign go_event = go_sync ^ go_seen;
  assign abort_event = abort_sync ^ abort_seen;

  // Decode the frame state
  assign in_frame = (state == RUN) || (state == DRAIN);
  assign flush = abort_event && in_frame;
  assign start = (state == SETTLE) && (settle_count == 2'd3) && !abort_event && !abort_held;

  always_comb begin
    state_next = state;
    case (state)
      IDLE: begin
        if (go_event) begin
          state_next = WAIT_FETCH;
        end
      end
      WAIT_FETCH: begin
        if (abort_event) begin
          state_next = IDLE;
        end else if (fetch_idle) begin
          state_next = APPLY_FIRST;
        end
      end
      APPLY_FIRST: begin
        state_next = APPLY_SECOND;
      end
      APPLY_SECOND: begin
        state_next = SETTLE;
      end
      SETTLE: begin
        if (abort_event || abort_held) begin
          state_next = IDLE;
        end else if (start) begin
          state_next = RUN;
        end
      end
      RUN: begin
        if (abort_event) begin
          state_next = IDLE;
        end else if (handshake && ls_eof) begin
          state_next = DRAIN;
        end
      end
      DRAIN: begin
        if (abort_event || !blend_busy) begin
          state_next = IDLE;
        end
      end
      default: begin
        state_next = IDLE;
      end
    endcase
  end

  // Register state and pulses
  // An abort during the apply cycles is held so that apply_req always lasts
  // two core cycles, one full configuration clock cycle. The frame then waits
  // four more cycles, because the registers take the request on a clk_cfg
  // edge and load the applied copies one core cycle later.
  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      state <= IDLE;
      abort_held <= 1'b0;
      settle_count <= '0;
      apply_req <= 1'b0;
      frame_start <= 1'b0;
      frame_abort <= 1'b0;
      core_idle <= 1'b0;
      room <= 1'b0;
      spoil <= 1'b0;
      tag <= '0;
    end else begin
      state <= state_next;
      abort_held <= (state inside {APPLY_FIRST, APPLY_SECOND, SETTLE}) && (abort_held || abort_event);
      settle_count <= (state == SETTLE) ? settle_count + 2'd1 : 2'd0;
      apply_req <= ((state_next == APPLY_FIRST) || (state_next == APPLY_SECOND)) && apply_sync;
      frame_start <= start;
      frame_abort <= flush;
      core_idle <= (state == IDLE) && fetch_idle;
      room <= fifo_free >= 11'(ROOM);
      if (start) begin
        spoil <= 1'b0;
        tag <= tag_sync;
      end else if (fetch_error && in_frame) begin
        spoil <= 1'b1;
      end
    end
  end

  // Accept pixels
  assign ls_ready = (state == RUN) && room;
  assign handshake = ls_valid && ls_ready;

  obv_predictor_blend u_blend (
    .clk       (clk_core),
    .rst_n     (core_rst_n),
    .flush     (flush),
    .bg        (bg),
    .in_valid  (handshake),
    .in_sof    (ls_sof),
    .in_sol    (ls_sol),
    .in_cov    (ls_cov),
    .in_argb   (ls_argb),
    .busy      (blend_busy),
    .out_valid (blend_valid),
    .out_sof   (blend_sof),
    .out_sol   (blend_sol),
    .out_rgb   (blend_rgb)
  );

  // Form FIFO entries
  assign fifo_wr = blend_valid;
  assign fifo_wdata = {1'b0, spoil, tag, blend_sol, blend_sof, blend_rgb};

  // Measure line time
  // The count starts at LATENCY + 1 on the first pixel, so that at the last
  // pixel it already includes the cycles to that pixel's FIFO write. Cycles
  // without room in the FIFO are not counted.
  assign line_step = (room && line_count != 16'hFFFF) ? line_count + 16'd1 : line_count;

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      line_active <= 1'b0;
      line_count <= '0;
      line_done <= 1'b0;
      line_total <= '0;
      line_cycles_max <= '0;
    end else begin
      if (flush) begin
        line_active <= 1'b0;
      end else if (handshake && ls_sol) begin
        line_active <= !ls_eol;
        line_count <= 16'(LATENCY + 1);
      end else if (line_active) begin
        line_count <= line_step;
        if (handshake && ls_eol) begin
          line_active <= 1'b0;
        end
      end

      line_done <= handshake && ls_eol && (line_active || ls_sol) && !flush;
      line_total <= ls_sol ? 16'(LATENCY + 1) : line_step;

      if (perf_clear) begin
        line_cycles_max <= '0;
      end else if (line_done && line_total > line_cycles_max) begin
        line_cycles_max <= line_total;
      end
    end
  end

endmodule
