// Scanout tap

module obv_tap (
  input  logic        clk_pix,
  input  logic        pix_rst_n,
  input  logic        test_en,

  // Compositor scanout
  input  logic [23:0] tap_rgb,
  input  logic        tap_de,
  // Position comes from DE and vsync alone, so hsync is not read.
  // verilator lint_off UNUSEDSIGNAL
  input  logic        tap_hsync,
  // verilator lint_on UNUSEDSIGNAL
  input  logic        tap_vsync,

  // Prediction FIFO head
  input  logic        pf_valid,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [31:0] pf_data,
  // verilator lint_on UNUSEDSIGNAL
  output logic        pf_pop,

  // Frame control
  input  logic [23:0] tolerance,
  input  logic [3:0]  expected_tag,
  input  logic        judge,
  input  logic        resync,
  output logic        vsync_rise,
  output logic        underrun,
  output logic        misalign,
  output logic        spoil,
  output logic        unaligned_pixel,

  // Broadcast to the regions
  output logic        pixel_valid,
  output logic        frame_start,
  output logic [10:0] next_x,
  output logic [10:0] pixel_y,
  output logic        pixel_miss,
  output logic [23:0] pixel_rgb
);

  logic [23:0] scan_rgb;
  logic        scan_de;
  logic        scan_vsync;
  logic        de_last;
  logic        vsync_last;
  logic        seeking;
  logic        aligned;
  logic        vsync_seen;
  logic        first_line;
  logic [23:0] frame_tolerance;
  logic        tolerance_clk;
  logic        clocks_open;

  logic        line_start;
  logic        line_end;
  logic        head_sof;
  logic        head_sol;
  logic [3:0]  head_tag;
  logic        head_spoil;
  logic [23:0] head_rgb;
  logic        head_expected;
  logic        marker_ok;
  logic        frame_left;
  logic        take;
  logic        arm;
  logic        compared;
  logic        miss;

  // Open the gates in reset
  // The gated flops then see clock edges while the reset is low, so that a simulation that starts
  // in reset, with no falling reset edge, still loads their reset values.
  assign clocks_open = test_en | ~pix_rst_n;

  // Register the tap pins
  // The vsync flops start high so that a vsync level held through reset is not taken for an edge.
  always_ff @(posedge clk_pix or negedge pix_rst_n) begin
    if (!pix_rst_n) begin
      scan_rgb <= '0;
      scan_de <= 1'b0;
      scan_vsync <= 1'b1;
    end else begin
      scan_rgb <= tap_rgb;
      scan_de <= tap_de;
      scan_vsync <= tap_vsync;
    end
  end

  // Find raster edges
  always_ff @(posedge clk_pix or negedge pix_rst_n) begin
    if (!pix_rst_n) begin
      de_last <= 1'b0;
      vsync_last <= 1'b1;
    end else begin
      de_last <= scan_de;
      vsync_last <= scan_vsync;
    end
  end

  assign vsync_rise = scan_vsync & ~vsync_last;
  assign line_start = scan_de & ~de_last;
  assign line_end = ~scan_de & de_last;

  // Split the FIFO head
  assign head_rgb = pf_data[23:0];
  assign head_sof = pf_data[24];
  assign head_sol = pf_data[25];
  assign head_tag = pf_data[29:26];
  assign head_spoil = pf_data[30];
  assign head_expected = pf_valid & head_sof & (head_tag == expected_tag);

  // Check line markers
  always_comb begin
    if (line_start && first_line)
      marker_ok = head_sof && (head_tag == expected_tag);
    else if (line_start)
      marker_ok = head_sol && !head_sof;
    else
      marker_ok = !head_sol && !head_sof;
  end

  // Classify the pixel
  // Entries still at the head when vsync rises belong to the frame that just ended, which was short.
  assign take = aligned & scan_de;
  assign frame_left = aligned & vsync_rise & pf_valid;
  assign underrun = take & ~pf_valid;
  assign misalign = (take & pf_valid & ~marker_ok) | frame_left;
  assign spoil = take & pf_valid & marker_ok & head_spoil;
  assign compared = take & pf_valid & marker_ok & ~head_spoil;
  assign unaligned_pixel = ~aligned & scan_de;

  // Pop or discard entries
  // seeking is low in reset and the cycle after, so that nothing is popped while the tap is in reset.
  assign arm = ~aligned & vsync_seen & ~scan_de & head_expected;
  assign pf_pop = pf_valid & (aligned ? scan_de : seeking & ~arm);

  // Track alignment
  // Every frame aligns afresh after its vsync, so that a first pixel that comes before its start
  // entry leaves the frame unjudged instead of counting as an underrun.
  always_ff @(posedge clk_pix or negedge pix_rst_n) begin
    if (!pix_rst_n) begin
      aligned <= 1'b0;
      seeking <= 1'b0;
    end else begin
      if (vsync_rise)
        aligned <= 1'b0;
      else if (aligned)
        aligned <= ~(underrun | misalign);
      else
        aligned <= arm;

      seeking <= ~aligned;
    end
  end

  // A frame that shows DE before its start entry is at the head is left to the next vsync.
  // The edge counts even while aligned, because the alignment of the frame before ends there.
  always_ff @(posedge clk_pix or negedge pix_rst_n) begin
    if (!pix_rst_n)
      vsync_seen <= 1'b0;
    else if (resync || scan_de)
      vsync_seen <= 1'b0;
    else if (vsync_rise)
      vsync_seen <= 1'b1;
    else if (aligned)
      vsync_seen <= 1'b0;
  end

  // Count raster position
  // next_x is the x of the pixel one stage behind, which the regions compare a cycle ahead.
  always_ff @(posedge clk_pix or negedge pix_rst_n) begin
    if (!pix_rst_n) begin
      first_line <= 1'b0;
      next_x <= '0;
      pixel_y <= '0;
    end else begin
      if (vsync_rise)
        first_line <= 1'b1;
      else if (line_end)
        first_line <= 1'b0;

      next_x <= scan_de ? next_x + 11'd1 : 11'd0;

      if (vsync_rise)
        pixel_y <= '0;
      else if (line_end)
        pixel_y <= pixel_y + 11'd1;
    end
  end

  // Sample the tolerance for the frame
  obv_clock_gate u_tolerance_gate (
    .clk(clk_pix),
    .en(vsync_rise),
    .test_en(clocks_open),
    .gclk(tolerance_clk)
  );

  always_ff @(posedge tolerance_clk or negedge pix_rst_n) begin
    if (!pix_rst_n)
      frame_tolerance <= 24'h020202;
    else
      frame_tolerance <= tolerance;
  end

  // Compare within tolerance
  function automatic logic outside(logic [7:0] scan, logic [7:0] pred, logic [7:0] limit);
    logic [7:0] distance;
    distance = (scan > pred) ? scan - pred : pred - scan;
    return distance > limit;
  endfunction

  assign miss = outside(scan_rgb[23:16], head_rgb[23:16], frame_tolerance[7:0])
              | outside(scan_rgb[15:8], head_rgb[15:8], frame_tolerance[15:8])
              | outside(scan_rgb[7:0], head_rgb[7:0], frame_tolerance[23:16]);

  // Register the broadcast
  always_ff @(posedge clk_pix or negedge pix_rst_n) begin
    if (!pix_rst_n) begin
      pixel_valid <= 1'b0;
      frame_start <= 1'b0;
      pixel_miss <= 1'b0;
      pixel_rgb <= '0;
    end else begin
      pixel_valid <= compared & judge;
      frame_start <= vsync_rise;
      pixel_miss <= miss;
      pixel_rgb <= scan_rgb;
    end
  end

endmodule
