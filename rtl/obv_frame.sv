// Frame sequencing and rate switch

module obv_frame (
  input  logic       clk_pix,
  input  logic       pix_rst_n,
  input  logic       blk_pix_rst_n,

  // Levels from other domains
  input  logic       rate_prog,
  input  logic       commit_pending,
  input  logic       core_idle,
  input  logic       rate_ack,

  // Tap events
  input  logic       pf_valid,
  input  logic       vsync_rise,
  input  logic       underrun,
  input  logic       misalign,
  input  logic       spoil,
  input  logic       unaligned_pixel,
  input  logic       check_en,

  // Core frame control
  output logic       rate_applied,
  output logic       rate_target,
  output logic       switching,
  output logic       frame_go_tgl,
  output logic [3:0] frame_go_tag,
  output logic       frame_go_apply,
  output logic       abort_tgl,

  // Tap and checker
  output logic       judge,
  output logic       resync,
  output logic       frame_judged,
  output logic       frame_skipped
);

  logic rate_prog_sync;
  logic commit_sync;
  logic core_idle_sync;
  logic rate_ack_sync;
  logic draining;
  logic awaiting_ack;

  logic settled;
  logic switch_wanted;
  logic switch_start;
  logic drained;
  logic broken;
  logic lost;
  logic go;
  logic abort;

  // Synchronize foreign levels
  obv_sync #(.WIDTH(1), .STAGES(2)) u_sync_rate_prog (
    .clk(clk_pix),
    .rst_n(pix_rst_n),
    .d(rate_prog),
    .q(rate_prog_sync)
  );

  obv_sync #(.WIDTH(1), .STAGES(2)) u_sync_commit (
    .clk(clk_pix),
    .rst_n(pix_rst_n),
    .d(commit_pending),
    .q(commit_sync)
  );

  obv_sync #(.WIDTH(1), .STAGES(2)) u_sync_core_idle (
    .clk(clk_pix),
    .rst_n(pix_rst_n),
    .d(core_idle),
    .q(core_idle_sync)
  );

  // The acknowledge outlasts a pixel reset, like rate_applied.
  obv_sync #(.WIDTH(1), .STAGES(2)) u_sync_rate_ack (
    .clk(clk_pix),
    .rst_n(blk_pix_rst_n),
    .d(rate_ack),
    .q(rate_ack_sync)
  );

  // Decide at vsync
  // An error seen in the vsync cycle ends the old frame only. Its abort is left out, because an
  // abort that reaches the core after the go would cancel the new frame. A busy core is aborted
  // at every edge that skips a frame or starts a switch, where no go follows.
  assign settled = ~draining & ~awaiting_ack;
  assign switch_wanted = commit_sync & (rate_prog_sync != rate_applied);
  assign broken = underrun | misalign;
  assign lost = broken | spoil | unaligned_pixel;
  assign switch_start = vsync_rise & settled & switch_wanted;
  assign go = vsync_rise & settled & ~switch_wanted & core_idle_sync;
  assign frame_skipped = vsync_rise & settled & ~switch_wanted & ~core_idle_sync;
  assign abort = (broken & ~vsync_rise) | frame_skipped | (switch_start & ~core_idle_sync);
  assign resync = vsync_rise & ~go;
  assign frame_judged = vsync_rise & judge & check_en & ~lost;

  // Drain before the switch
  assign drained = draining & core_idle_sync & ~pf_valid;

  always_ff @(posedge clk_pix or negedge pix_rst_n) begin
    if (!pix_rst_n)
      draining <= 1'b0;
    else if (switch_start)
      draining <= 1'b1;
    else if (drained)
      draining <= 1'b0;
  end

  // Report the switch
  // switching goes to a synchronizer in the cfg domain, so it is taken from a flop. It stays high
  // until the first frame in the new mode goes.
  always_ff @(posedge clk_pix or negedge pix_rst_n) begin
    if (!pix_rst_n)
      switching <= 1'b0;
    else
      switching <= switch_start | draining | awaiting_ack | (switching & ~go);
  end

  // Judge the frame
  always_ff @(posedge clk_pix or negedge pix_rst_n) begin
    if (!pix_rst_n)
      judge <= 1'b0;
    else if (vsync_rise)
      judge <= go & check_en;
    else
      judge <= judge & check_en & ~lost;
  end

  // Hold state across a pixel reset
  always_ff @(posedge clk_pix or negedge blk_pix_rst_n) begin
    if (!blk_pix_rst_n) begin
      rate_applied <= 1'b0;
      rate_target <= 1'b0;
      awaiting_ack <= 1'b0;
      frame_go_tgl <= 1'b0;
      frame_go_tag <= '0;
      frame_go_apply <= 1'b0;
      abort_tgl <= 1'b0;
    end else begin
      // Keep the rate that the switch was started for
      // CTRL.RATE can be written, or reloaded by a configuration reset, while the drain goes
      // on, and the switch must still end at the committed rate. Outside a drain the target
      // follows the applied rate, also after a pixel reset ends one.
      if (switch_start)
        rate_target <= rate_prog_sync;
      else if (!draining)
        rate_target <= rate_applied;
      if (drained)
        rate_applied <= rate_target;

      // Wait for the chip's clocks to follow, and ignore the acknowledge otherwise
      if (drained)
        awaiting_ack <= 1'b1;
      else if (rate_ack_sync == rate_applied)
        awaiting_ack <= 1'b0;

      // Decide the commit with the go
      // A commit that reaches this side after the vsync waits for the next frame, so that the
      // applied copies never change without the rate decision made here.
      if (go) begin
        frame_go_tgl <= ~frame_go_tgl;
        frame_go_tag <= frame_go_tag + 4'd1;
        frame_go_apply <= commit_sync;
      end

      if (abort)
        abort_tgl <= ~abort_tgl;
    end
  end

endmodule
