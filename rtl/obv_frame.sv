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
  input  logic       check_en,

  // Core frame control
  output logic       rate_applied,
  output logic       switching,
  output logic       frame_go_tgl,
  output logic [3:0] frame_go_tag,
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

  logic settled;
  logic switch_wanted;
  logic switch_start;
  logic drained;
  logic broken;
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

  obv_sync #(.WIDTH(1), .STAGES(2)) u_sync_rate_ack (
    .clk(clk_pix),
    .rst_n(pix_rst_n),
    .d(rate_ack),
    .q(rate_ack_sync)
  );

  // Decide at vsync
  // A frame goes only once the chip's clocks follow rate_applied. This also covers a pixel reset
  // that cleared the switch in progress, because rate_applied and the acknowledge outlast it.
  assign settled = ~draining & (rate_ack_sync == rate_applied);
  assign switch_wanted = commit_sync & (rate_prog_sync != rate_applied);
  assign broken = underrun | misalign;
  assign switch_start = vsync_rise & settled & switch_wanted;
  assign go = vsync_rise & settled & ~switch_wanted & core_idle_sync & ~broken;
  assign frame_skipped = vsync_rise & settled & ~switch_wanted & ~core_idle_sync;
  assign abort = broken | frame_skipped;
  assign resync = vsync_rise & ~go;
  assign frame_judged = vsync_rise & judge;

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
  // switching goes to a synchronizer in the cfg domain, so it is taken from a flop.
  always_ff @(posedge clk_pix or negedge pix_rst_n) begin
    if (!pix_rst_n)
      switching <= 1'b0;
    else
      switching <= switch_start | draining | (rate_ack_sync != rate_applied);
  end

  // Judge the frame
  always_ff @(posedge clk_pix or negedge pix_rst_n) begin
    if (!pix_rst_n)
      judge <= 1'b0;
    else if (vsync_rise)
      judge <= go & check_en;
    else
      judge <= judge & check_en & ~(broken | spoil);
  end

  // Hold state across a pixel reset
  always_ff @(posedge clk_pix or negedge blk_pix_rst_n) begin
    if (!blk_pix_rst_n) begin
      rate_applied <= 1'b0;
      frame_go_tgl <= 1'b0;
      frame_go_tag <= '0;
      abort_tgl <= 1'b0;
    end else begin
      if (drained)
        rate_applied <= rate_prog_sync;

      if (go) begin
        frame_go_tgl <= ~frame_go_tgl;
        frame_go_tag <= frame_go_tag + 4'd1;
      end

      if (abort)
        abort_tgl <= ~abort_tgl;
    end
  end

endmodule
