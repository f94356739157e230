// Region checker array and pixel registers

module obv_checker (
  input  logic                            clk_pix,
  input  logic                            pix_rst_n,
  input  logic                            test_en,

  // Broadcast from the tap
  input  logic                            pixel_valid,
  input  logic                            frame_start,
  input  logic [10:0]                     next_x,
  input  logic [10:0]                     pixel_y,
  input  logic                            pixel_miss,
  input  logic [23:0]                     pixel_rgb,

  // Status events
  input  logic                            underrun,
  input  logic                            misalign,
  input  logic                            spoil,
  input  logic                            frame_skipped,
  input  logic                            frame_judged,

  // Pixel register port
  input  logic                            pr_wr,
  input  logic                            pr_rd,
  input  logic [13:2]                     pr_addr,
  input  logic [31:0]                     pr_wdata,
  output logic [31:0]                     pr_rdata,

  // Settings
  output logic [23:0]                     tolerance,
  output logic                            check_en,

  // Fault outputs
  output logic [obv_pkg::NUM_REGIONS-1:0] flt_region,
  output logic                            flt_irq
);

  localparam int NUM_REGIONS = obv_pkg::NUM_REGIONS;
  localparam int NUM_GROUPS = (NUM_REGIONS + 7) / 8;

  logic        irq_en;
  logic [3:0]  status;
  logic [15:0] frames;

  logic        global_space;
  logic        region_space;
  logic [7:0]  region_index;
  logic [2:0]  offset;
  logic [3:0]  status_set;
  logic [31:0] global_rdata;
  logic [31:0] read_value;

  logic        group_valid [NUM_GROUPS];
  logic        group_start [NUM_GROUPS];
  logic [10:0] group_x [NUM_GROUPS];
  logic [10:0] group_y [NUM_GROUPS];
  logic        group_miss [NUM_GROUPS];
  logic [23:0] group_rgb [NUM_GROUPS];

  logic        tolerance_clk;
  logic        clocks_open;
  logic        frames_clk;
  logic        read_clk;

  logic [NUM_REGIONS-1:0] region_write;
  logic [31:0]            region_rdata [NUM_REGIONS];

  // Open the gates in reset
  // The gated flops then see clock edges while the reset is low, so that a simulation that starts
  // in reset, with no falling reset edge, still loads their reset values.
  assign clocks_open = test_en | ~pix_rst_n;

  // Decode the address
  assign global_space = (pr_addr[13:12] == 2'b01) & (pr_addr[11:4] == 8'd0);
  assign region_space = pr_addr[13];
  assign region_index = pr_addr[12:5];
  assign offset = pr_addr[4:2];

  // Hold global registers
  // Status bits set in the same cycle as a software clear stay set.
  assign status_set = {frame_skipped, spoil, misalign, underrun};

  always_ff @(posedge clk_pix or negedge pix_rst_n) begin
    if (!pix_rst_n) begin
      check_en <= 1'b0;
      irq_en <= 1'b0;
      status <= '0;
    end else begin
      if (pr_wr && global_space && pr_addr[3:2] == 2'd1) begin
        check_en <= pr_wdata[0];
        irq_en <= pr_wdata[1];
      end

      if (pr_wr && global_space && pr_addr[3:2] == 2'd2)
        status <= status_set | (status & ~pr_wdata[3:0]);
      else
        status <= status_set | status;
    end
  end

  // Hold the tolerance
  obv_clock_gate u_tolerance_gate (
    .clk(clk_pix),
    .en(pr_wr & global_space & (pr_addr[3:2] == 2'd0)),
    .test_en(clocks_open),
    .gclk(tolerance_clk)
  );

  always_ff @(posedge tolerance_clk or negedge pix_rst_n) begin
    if (!pix_rst_n)
      tolerance <= 24'h020202;
    else
      tolerance <= pr_wdata[23:0];
  end

  // Count judged frames
  obv_clock_gate u_frames_gate (
    .clk(clk_pix),
    .en(frame_judged),
    .test_en(clocks_open),
    .gclk(frames_clk)
  );

  always_ff @(posedge frames_clk or negedge pix_rst_n) begin
    if (!pix_rst_n)
      frames <= '0;
    else
      frames <= frames + 16'd1;
  end

  // Copy the broadcast per group
  // Each group of eight regions reads its own copy, which is placed at the group.
  // The keep attribute stops synthesis from joining the copies.
  for (genvar g = 0; g < NUM_GROUPS; g++) begin : g_group
    (* keep *) logic        valid_q;
    (* keep *) logic        start_q;
    (* keep *) logic [10:0] x_q;
    (* keep *) logic [10:0] y_q;
    (* keep *) logic        miss_q;
    (* keep *) logic [23:0] rgb_q;

    always_ff @(posedge clk_pix or negedge pix_rst_n) begin
      if (!pix_rst_n) begin
        valid_q <= 1'b0;
        start_q <= 1'b0;
        x_q <= '0;
        y_q <= '0;
        miss_q <= 1'b0;
        rgb_q <= '0;
      end else begin
        valid_q <= pixel_valid;
        start_q <= frame_start;
        x_q <= next_x;
        y_q <= pixel_y;
        miss_q <= pixel_miss;
        rgb_q <= pixel_rgb;
      end
    end

    assign group_valid[g] = valid_q;
    assign group_start[g] = start_q;
    assign group_x[g] = x_q;
    assign group_y[g] = y_q;
    assign group_miss[g] = miss_q;
    assign group_rgb[g] = rgb_q;
  end

  // Instance the regions
  for (genvar r = 0; r < NUM_REGIONS; r++) begin : g_region
    assign region_write[r] = pr_wr & region_space & (region_index == 8'(r));

    obv_region u_region (
      .clk_pix(clk_pix),
      .pix_rst_n(pix_rst_n),
      .test_en(clocks_open),
      .pixel_valid(group_valid[r / 8]),
      .frame_start(group_start[r / 8]),
      .next_x(group_x[r / 8]),
      .pixel_y(group_y[r / 8]),
      .pixel_miss(group_miss[r / 8]),
      .pixel_rgb(group_rgb[r / 8]),
      .write(region_write[r]),
      .offset(offset),
      .wdata(pr_wdata),
      .rdata(region_rdata[r]),
      .fault(flt_region[r])
    );
  end

  // Select read data
  always_comb begin
    case (pr_addr[3:2])
      2'd0: global_rdata = {8'd0, tolerance};
      2'd1: global_rdata = {30'd0, irq_en, check_en};
      2'd2: global_rdata = {28'd0, status};
      default: global_rdata = {16'd0, frames};
    endcase
  end

  // Select the region by AND-OR, which synthesizes smaller than an indexed multiplexer.
  always_comb begin
    if (global_space)
      read_value = global_rdata;
    else if (region_space) begin
      read_value = '0;
      for (int r = 0; r < NUM_REGIONS; r++)
        read_value = read_value | (region_rdata[r] & {32{region_index == 8'(r)}});
    end else
      read_value = '0;
  end

  // Capture read data
  obv_clock_gate u_read_gate (
    .clk(clk_pix),
    .en(pr_rd),
    .test_en(clocks_open),
    .gclk(read_clk)
  );

  always_ff @(posedge read_clk or negedge pix_rst_n) begin
    if (!pix_rst_n)
      pr_rdata <= '0;
    else
      pr_rdata <= read_value;
  end

  // Drive the interrupt
  always_ff @(posedge clk_pix or negedge pix_rst_n) begin
    if (!pix_rst_n)
      flt_irq <= 1'b0;
    else
      flt_irq <= irq_en & (|flt_region);
  end

endmodule
