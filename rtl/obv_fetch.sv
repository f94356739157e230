// Source line fetch and stream join

module obv_fetch
  import obv_pkg::*;
(
  input  logic             clk_core,
  input  logic             core_rst_n,
  input  logic             blk_core_rst_n,
  input  logic             test_en,
  input  frame_cfg_t       fcfg,
  input  layer_cfg_t [3:0] lcfg,
  input  logic             frame_start,
  input  logic             frame_abort,
  output logic             fetch_idle,
  output logic             fetch_error,
  output logic [15:0]      fill_cycles_max,
  input  logic             perf_clear,
  output logic             axi_arvalid,
  input  logic             axi_arready,
  output logic [31:0]      axi_araddr,
  input  logic             axi_rvalid,
  output logic             axi_rready,
  input  logic [127:0]     axi_rdata,
  input  logic [1:0]       axi_rresp,
  input  logic             axi_rlast,
  output logic [3:0]       lb_wr,
  output logic [3:0][1:0]  lb_wbuf,
  output logic [3:0][8:0]  lb_waddr,
  output logic [3:0][63:0] lb_wdata,
  output logic [3:0]       line_ready,
  input  logic [3:0]       line_free,
  input  logic [3:0]       px_avail,
  input  logic [3:0]       px_more,
  output logic             ls_valid,
  input  logic             ls_ready,
  output logic             ls_sof,
  output logic             ls_sol,
  output logic             ls_eol,
  output logic             ls_eof
);

  logic clear;
  logic pop;
  logic frame_active;

  assign clear = frame_start || frame_abort;
  assign pop   = ls_valid && ls_ready;

  // Frame in progress
  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      frame_active <= 1'b0;
    end else if (frame_start) begin
      frame_active <= 1'b1;
    end else if (frame_abort || (pop && ls_eof)) begin
      frame_active <= 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Read-channel tracker

  logic        issue;
  logic [31:0] issue_addr;
  logic        ready_next;
  logic        beat;
  logic        draining;
  logic        room;
  logic        channel_busy;

  obv_fetch_tracker u_tracker (
    .clk_core       (clk_core),
    .blk_core_rst_n (blk_core_rst_n),
    .core_rst_n     (core_rst_n),
    .test_en        (test_en),
    .frame_abort    (frame_abort),
    .issue          (issue),
    .issue_addr     (issue_addr),
    .ready_next     (ready_next),
    .axi_arvalid    (axi_arvalid),
    .axi_arready    (axi_arready),
    .axi_araddr     (axi_araddr),
    .axi_rvalid     (axi_rvalid),
    .axi_rready     (axi_rready),
    .beat           (beat),
    .draining       (draining),
    .room           (room),
    .busy           (channel_busy)
  );

  // ---------------------------------------------------------------------------
  // Per-layer line state

  logic [3:0][5:0]  color_bursts;
  logic [3:0][4:0]  alpha_bursts;
  logic [3:0][9:0]  line_beats;
  logic [3:0][7:0]  color_last_pair;
  logic [3:0][10:0] line_next;
  logic [3:0][1:0]  free_buffers;
  logic [3:0][1:0]  fill_buf;
  logic [3:0][24:0] color_line;
  logic [3:0][24:0] alpha_line;
  logic [3:0]       eligible;
  logic [3:0]       in_round;
  logic [3:0][5:0]  color_issued;
  logic [3:0][4:0]  alpha_issued;
  logic [3:0]       want;
  logic [3:0][9:0]  beats_left;
  logic [3:0]       line_done;
  logic             round_active;
  logic             round_start;
  logic             round_end;

  // Bursts per plane: ceil(3 w / 128) color, ceil(w / 128) alpha
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      color_bursts[k]    = 6'(({2'd0, lcfg[k].src_w} + {1'b0, lcfg[k].src_w, 1'b0} + 13'd127) >> 7);
      alpha_bursts[k]    = 5'(({1'b0, lcfg[k].src_w} + 12'd127) >> 7);
      line_beats[k]      = {1'b0, color_bursts[k], 3'd0} + {2'd0, alpha_bursts[k], 3'd0};
      color_last_pair[k] = {color_bursts[k][4:0], 3'd0} - 8'd1;
      eligible[k]        = lcfg[k].enable && (line_next[k] < lcfg[k].src_h) && (free_buffers[k] != 2'd0);
      want[k]            = in_round[k] && ((color_issued[k] != color_bursts[k]) || (alpha_issued[k] != alpha_bursts[k]));
    end
  end

  assign round_start = frame_active && !round_active && !draining && (eligible != 4'd0);
  assign round_end   = round_active && (in_round == 4'd0);

  for (genvar k = 0; k < 4; k++) begin : g_line
    logic        line_clk;
    logic [10:0] line_next_q;
    logic [1:0]  fill_buf_q;
    logic [24:0] color_line_q;
    logic [24:0] alpha_line_q;

    // Count free buffers
    always_ff @(posedge clk_core or negedge core_rst_n) begin
      if (!core_rst_n) begin
        free_buffers[k] <= 2'd0;
        line_ready[k]   <= 1'b0;
      end else if (frame_start) begin
        free_buffers[k] <= 2'd3;
        line_ready[k]   <= 1'b0;
      end else begin
        line_ready[k]   <= line_done[k] && !frame_abort;
        free_buffers[k] <= free_buffers[k] + {1'b0, line_free[k]} - {1'b0, round_start && eligible[k]};
      end
    end

    // Load the line addresses at frame start and after each line
    obv_clock_gate u_line_gate (
      .clk     (clk_core),
      .en      (frame_start || line_done[k]),
      .test_en (test_en),
      .gclk    (line_clk)
    );

    always_ff @(posedge line_clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        line_next_q  <= 11'd0;
        fill_buf_q   <= 2'd0;
        color_line_q <= 25'd0;
        alpha_line_q <= 25'd0;
      end else if (frame_start) begin
        line_next_q  <= 11'd0;
        fill_buf_q   <= 2'd0;
        color_line_q <= lcfg[k].color_base[31:7];
        alpha_line_q <= lcfg[k].alpha_base[31:7];
      end else begin
        line_next_q  <= line_next_q + 11'd1;
        fill_buf_q   <= (fill_buf_q == 2'd2) ? 2'd0 : fill_buf_q + 2'd1;
        color_line_q <= color_line_q + {16'd0, lcfg[k].color_stride[15:7]};
        alpha_line_q <= alpha_line_q + {16'd0, lcfg[k].alpha_stride[15:7]};
      end
    end

    assign line_next[k]  = line_next_q;
    assign fill_buf[k]   = fill_buf_q;
    assign color_line[k] = color_line_q;
    assign alpha_line[k] = alpha_line_q;
  end

  // ---------------------------------------------------------------------------
  // Round of line fills and burst issue

  logic [1:0]  rr_next;
  logic [1:0]  pick;
  logic        pick_color;
  logic        can_issue;
  logic [24:0] pick_line;
  logic [5:0]  pick_burst;

  // Round robin over the layers of the round
  always_comb begin
    pick = rr_next;
    for (int n = 3; n >= 0; n--) begin
      if (want[2'(rr_next + 2'(n))]) begin
        pick = 2'(rr_next + 2'(n));
      end
    end
    pick_color = color_issued[pick] != color_bursts[pick];
    pick_line  = pick_color ? color_line[pick] : alpha_line[pick];
    pick_burst = pick_color ? color_issued[pick] : {1'b0, alpha_issued[pick]};
    issue_addr = {pick_line + {19'd0, pick_burst}, 7'd0};
  end

  assign can_issue = round_active && (want != 4'd0) && room && !draining && !clear;
  assign issue     = can_issue;

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      round_active <= 1'b0;
      in_round     <= 4'd0;
      rr_next      <= 2'd0;
    end else if (clear) begin
      round_active <= 1'b0;
      in_round     <= 4'd0;
      rr_next      <= 2'd0;
    end else begin
      if (round_start) begin
        round_active <= 1'b1;
        in_round     <= eligible;
      end else begin
        if (round_end) begin
          round_active <= 1'b0;
        end
        in_round <= in_round & ~line_done;
      end
      if (issue) begin
        rr_next <= pick + 2'd1;
      end
    end
  end

  for (genvar k = 0; k < 4; k++) begin : g_issue
    always_ff @(posedge clk_core or negedge core_rst_n) begin
      if (!core_rst_n) begin
        color_issued[k] <= 6'd0;
        alpha_issued[k] <= 5'd0;
      end else if (round_start) begin
        color_issued[k] <= 6'd0;
        alpha_issued[k] <= 5'd0;
      end else if (issue && (pick == 2'(k))) begin
        if (pick_color) begin
          color_issued[k] <= color_issued[k] + 6'd1;
        end else begin
          alpha_issued[k] <= alpha_issued[k] + 5'd1;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Layer order of the owed bursts

  logic [15:0][1:0] order;
  logic [3:0]       order_wr;
  logic [3:0]       order_rd;
  logic [4:0]       order_count;
  logic [1:0]       beat_layer;
  logic [1:0]       later_layer;
  logic             keep;
  logic             burst_end;

  assign beat_layer  = order[order_rd];
  assign later_layer = order[order_rd + 4'd1];
  assign keep        = beat && !draining && !frame_abort;
  assign burst_end   = keep && axi_rlast;

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      order_wr    <= 4'd0;
      order_rd    <= 4'd0;
      order_count <= 5'd0;
    end else if (clear) begin
      order_wr    <= 4'd0;
      order_rd    <= 4'd0;
      order_count <= 5'd0;
    end else begin
      if (issue) begin
        order_wr <= order_wr + 4'd1;
      end
      if (burst_end) begin
        order_rd <= order_rd + 4'd1;
      end
      order_count <= order_count + {4'd0, issue} - {4'd0, burst_end};
    end
  end

  always_ff @(posedge clk_core) begin
    if (issue) begin
      order[order_wr] <= pick;
    end
  end

  // ---------------------------------------------------------------------------
  // Staging, four beats per layer

  logic [3:0][2:0]       beat_room;
  logic [3:0]            drained;
  logic                  in_valid;
  logic [1:0]            in_layer;
  logic [127:0]          in_data;
  logic [3:0][3:0][127:0] stage;
  logic [3:0][1:0]       stage_wr;
  logic [3:0][1:0]       stage_rd;
  logic [3:0][2:0]       stage_count;
  logic [3:0]            half;
  logic [3:0][7:0]       pair;

  // Register the beat at the pins
  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      in_valid    <= 1'b0;
      in_layer    <= 2'd0;
      fetch_error <= 1'b0;
    end else begin
      in_valid    <= keep;
      in_layer    <= beat_layer;
      fetch_error <= keep && (axi_rresp != 2'b00);
    end
  end

  always_ff @(posedge clk_core) begin
    in_data <= axi_rdata;
  end

  // RREADY for the next cycle: the layer that the next beat belongs to must have room.
  // A beat accepted now is staged two edges later, and a staging buffer that holds a beat
  // is sure to drain one within those two cycles, so that beat's entry is counted as free.
  always_comb begin
    logic [3:0] room_idle;
    logic [3:0] room_taken;
    logic       ready_mid;
    logic       ready_last;
    for (int k = 0; k < 4; k++) begin
      logic [3:0] space;
      logic       staged;
      staged        = (stage_count[k] != 3'd0) || (in_valid && (in_layer == 2'(k)));
      staged        = staged && !((stage_count[k] == 3'd1) && drained[k] && !(in_valid && (in_layer == 2'(k))));
      space         = {1'b0, beat_room[k]} + {3'd0, drained[k]} + {3'd0, staged};
      room_idle[k]  = space >= 4'd1;
      room_taken[k] = space >= 4'd2;
    end
    ready_mid  = room_taken[beat_layer];
    ready_last = (order_count < 5'd2) ||
                 ((later_layer == beat_layer) ? room_taken[beat_layer] : room_idle[later_layer]);
    if (order_count == 5'd0) begin
      ready_next = 1'b1;
    end else if (!beat) begin
      ready_next = room_idle[beat_layer];
    end else if (axi_rlast) begin
      ready_next = ready_last;
    end else begin
      ready_next = ready_mid;
    end
  end

  for (genvar k = 0; k < 4; k++) begin : g_stage
    logic       take;
    logic       write_clk;
    logic [7:0] pair_q;
    logic [9:0] beats_left_q;
    assign take       = in_valid && (in_layer == 2'(k));
    assign drained[k] = (stage_count[k] != 3'd0) && half[k];
    assign line_done[k] = drained[k] && (beats_left[k] == 10'd1);

    always_ff @(posedge clk_core or negedge core_rst_n) begin
      if (!core_rst_n) begin
        beat_room[k]   <= 3'd4;
        stage_wr[k]    <= 2'd0;
        stage_rd[k]    <= 2'd0;
        stage_count[k] <= 3'd0;
        half[k]        <= 1'b0;
      end else if (clear) begin
        beat_room[k]   <= 3'd4;
        stage_wr[k]    <= 2'd0;
        stage_rd[k]    <= 2'd0;
        stage_count[k] <= 3'd0;
        half[k]        <= 1'b0;
      end else begin
        beat_room[k]   <= beat_room[k] - {2'd0, keep && (beat_layer == 2'(k))} + {2'd0, drained[k]};
        stage_count[k] <= stage_count[k] + {2'd0, take} - {2'd0, drained[k]};
        if (take) begin
          stage_wr[k] <= stage_wr[k] + 2'd1;
        end
        if (stage_count[k] != 3'd0) begin
          half[k] <= !half[k];
        end
        if (drained[k]) begin
          stage_rd[k] <= stage_rd[k] + 2'd1;
        end
      end
    end

    // Track the write position in the line buffer
    obv_clock_gate u_write_gate (
      .clk     (clk_core),
      .en      (clear || drained[k] || (round_start && eligible[k])),
      .test_en (test_en),
      .gclk    (write_clk)
    );

    always_ff @(posedge write_clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        pair_q       <= 8'd0;
        beats_left_q <= 10'd0;
      end else if (clear) begin
        pair_q       <= 8'd0;
        beats_left_q <= 10'd0;
      end else if (round_start && eligible[k]) begin
        pair_q       <= 8'd0;
        beats_left_q <= line_beats[k];
      end else begin
        pair_q       <= (pair_q == color_last_pair[k]) ? 8'd192 : pair_q + 8'd1;
        beats_left_q <= beats_left_q - 10'd1;
      end
    end

    assign pair[k]       = pair_q;
    assign beats_left[k] = beats_left_q;

    // Stage each slot behind its own clock gate
    for (genvar s = 0; s < 4; s++) begin : g_slot
      logic         slot_clk;
      logic [127:0] slot_q;

      obv_clock_gate u_slot_gate (
        .clk     (clk_core),
        .en      (take && (stage_wr[k] == 2'(s))),
        .test_en (test_en),
        .gclk    (slot_clk)
      );

      always_ff @(posedge slot_clk) begin
        slot_q <= in_data;
      end

      assign stage[k][s] = slot_q;
    end

    assert property (@(posedge clk_core) disable iff (!core_rst_n) take |-> ((stage_count[k] != 3'd4) || drained[k]));

    // Line-buffer write, low half to the even word
    always_ff @(posedge clk_core or negedge core_rst_n) begin
      if (!core_rst_n) begin
        lb_wr[k] <= 1'b0;
      end else begin
        lb_wr[k] <= (stage_count[k] != 3'd0) && !clear;
      end
    end

    always_ff @(posedge clk_core) begin
      lb_wbuf[k]  <= fill_buf[k];
      lb_waddr[k] <= {pair[k], half[k]};
      lb_wdata[k] <= half[k] ? stage[k][stage_rd[k]][127:64] : stage[k][stage_rd[k]][63:0];
    end
  end

  // ---------------------------------------------------------------------------
  // Fill time of a round, first address to last write

  logic        timing_run;
  logic [15:0] fill_cycles;
  logic        timing_start;
  logic        timing_count;
  logic        maximum_load;
  logic        count_clk;
  logic        maximum_clk;

  assign timing_start = !clear && issue && !timing_run;
  assign timing_count = !clear && !timing_start && !round_end && timing_run && (fill_cycles != 16'hFFFF);
  assign maximum_load = perf_clear || (round_end && timing_run && (fill_cycles > fill_cycles_max));

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      timing_run <= 1'b0;
    end else if (clear) begin
      timing_run <= 1'b0;
    end else if (timing_start) begin
      timing_run <= 1'b1;
    end else if (round_end) begin
      timing_run <= 1'b0;
    end
  end

  // Count cycles of the fill
  obv_clock_gate u_count_gate (
    .clk     (clk_core),
    .en      (timing_start || timing_count),
    .test_en (test_en),
    .gclk    (count_clk)
  );

  always_ff @(posedge count_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      fill_cycles <= 16'd0;
    end else if (timing_start) begin
      fill_cycles <= 16'd1;
    end else begin
      fill_cycles <= fill_cycles + 16'd1;
    end
  end

  // Keep the largest fill
  obv_clock_gate u_maximum_gate (
    .clk     (clk_core),
    .en      (maximum_load),
    .test_en (test_en),
    .gclk    (maximum_clk)
  );

  always_ff @(posedge maximum_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      fill_cycles_max <= 16'd0;
    end else if (perf_clear) begin
      fill_cycles_max <= 16'd0;
    end else begin
      fill_cycles_max <= fill_cycles;
    end
  end

  assign fetch_idle = !frame_active && !round_active && !channel_busy && !draining;

  // ---------------------------------------------------------------------------
  // Stream join: a pixel is presented once every layer holds it

  logic [10:0] pos_x;
  logic [10:0] pos_y;
  logic [10:0] next_x;
  logic [10:0] next_y;
  logic [10:0] width_last;
  logic [10:0] height_last;

  assign width_last  = fcfg.width - 11'd1;
  assign height_last = fcfg.height - 11'd1;
  assign next_x      = ls_eol ? 11'd0 : pos_x + 11'd1;
  assign next_y      = ls_eol ? pos_y + 11'd1 : pos_y;

  logic       position_clk;
  logic [3:0] first_owed;
  logic       first_lines_in;

  // Hold the frame's first pixel until lines 0 and 1 of every layer are in
  // Pixels left of the layers would otherwise start the first line long before the rest
  // of it can follow, and its line time would count the wait. A layer stays eligible
  // until its line 1 is in, because all three of its buffers are free at frame start.
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      first_owed[k] = eligible[k] && (line_next[k][10:1] == 10'd0);
    end
  end

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      first_lines_in <= 1'b0;
    end else if (clear) begin
      first_lines_in <= 1'b0;
    end else if (first_owed == 4'd0) begin
      first_lines_in <= 1'b1;
    end
  end

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      ls_valid <= 1'b0;
    end else if (clear) begin
      ls_valid <= 1'b0;
    end else begin
      ls_valid <= first_lines_in && &(px_more | (px_avail & {4{!pop}}));
    end
  end

  // Advance the position at each pixel taken
  obv_clock_gate u_position_gate (
    .clk     (clk_core),
    .en      (clear || pop),
    .test_en (test_en),
    .gclk    (position_clk)
  );

  always_ff @(posedge position_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      pos_x  <= 11'd0;
      pos_y  <= 11'd0;
      ls_sof <= 1'b0;
      ls_sol <= 1'b0;
      ls_eol <= 1'b0;
      ls_eof <= 1'b0;
    end else if (clear) begin
      pos_x  <= 11'd0;
      pos_y  <= 11'd0;
      ls_sof <= 1'b1;
      ls_sol <= 1'b1;
      ls_eol <= width_last == 11'd0;
      ls_eof <= (width_last == 11'd0) && (height_last == 11'd0);
    end else begin
      pos_x  <= next_x;
      pos_y  <= next_y;
      ls_sof <= 1'b0;
      ls_sol <= ls_eol;
      ls_eol <= next_x == width_last;
      ls_eof <= (next_x == width_last) && (next_y == height_last);
    end
  end

endmodule
