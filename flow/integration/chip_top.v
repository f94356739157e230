// Chip top with one block per display head

module chip_top (
  clk_core_a,
  clk_core_b,
  clk_pix_a,
  clk_pix_b,
  clk_scan,
  head0_axi_araddr,
  head0_axi_arready,
  head0_axi_arvalid,
  head0_axi_rdata,
  head0_axi_rlast,
  head0_axi_rready,
  head0_axi_rresp,
  head0_axi_rvalid,
  head0_clk_cfg_out,
  head0_flt_irq,
  head0_flt_region,
  head0_lite_araddr,
  head0_lite_arready,
  head0_lite_arvalid,
  head0_lite_awaddr,
  head0_lite_awready,
  head0_lite_awvalid,
  head0_lite_bready,
  head0_lite_bresp,
  head0_lite_bvalid,
  head0_lite_rdata,
  head0_lite_rready,
  head0_lite_rresp,
  head0_lite_rvalid,
  head0_lite_wdata,
  head0_lite_wready,
  head0_lite_wstrb,
  head0_lite_wvalid,
  head0_rate_ack,
  head0_rate_applied,
  head0_rst_cfg_n,
  head0_rst_core_n,
  head0_rst_pix_n,
  head0_scan_en,
  head0_scan_in,
  head0_scan_out,
  head0_tap_de,
  head0_tap_hsync,
  head0_tap_rgb,
  head0_tap_vsync,
  head0_test_mode,
  head1_axi_araddr,
  head1_axi_arready,
  head1_axi_arvalid,
  head1_axi_rdata,
  head1_axi_rlast,
  head1_axi_rready,
  head1_axi_rresp,
  head1_axi_rvalid,
  head1_clk_cfg_out,
  head1_flt_irq,
  head1_flt_region,
  head1_lite_araddr,
  head1_lite_arready,
  head1_lite_arvalid,
  head1_lite_awaddr,
  head1_lite_awready,
  head1_lite_awvalid,
  head1_lite_bready,
  head1_lite_bresp,
  head1_lite_bvalid,
  head1_lite_rdata,
  head1_lite_rready,
  head1_lite_rresp,
  head1_lite_rvalid,
  head1_lite_wdata,
  head1_lite_wready,
  head1_lite_wstrb,
  head1_lite_wvalid,
  head1_rate_ack,
  head1_rate_applied,
  head1_rst_cfg_n,
  head1_rst_core_n,
  head1_rst_pix_n,
  head1_scan_en,
  head1_scan_in,
  head1_scan_out,
  head1_tap_de,
  head1_tap_hsync,
  head1_tap_rgb,
  head1_tap_vsync,
  head1_test_mode
);

  // Clock sources shared by both heads
  input clk_core_a;
  input clk_core_b;
  input clk_pix_a;
  input clk_pix_b;
  input clk_scan;

  // Head 0
  output [31:0] head0_axi_araddr;
  input head0_axi_arready;
  output head0_axi_arvalid;
  input [127:0] head0_axi_rdata;
  input head0_axi_rlast;
  output head0_axi_rready;
  input [1:0] head0_axi_rresp;
  input head0_axi_rvalid;
  output head0_clk_cfg_out;
  output head0_flt_irq;
  output [47:0] head0_flt_region;
  input [15:0] head0_lite_araddr;
  output head0_lite_arready;
  input head0_lite_arvalid;
  input [15:0] head0_lite_awaddr;
  output head0_lite_awready;
  input head0_lite_awvalid;
  input head0_lite_bready;
  output [1:0] head0_lite_bresp;
  output head0_lite_bvalid;
  output [31:0] head0_lite_rdata;
  input head0_lite_rready;
  output [1:0] head0_lite_rresp;
  output head0_lite_rvalid;
  input [31:0] head0_lite_wdata;
  output head0_lite_wready;
  input [3:0] head0_lite_wstrb;
  input head0_lite_wvalid;
  input head0_rate_ack;
  output head0_rate_applied;
  input head0_rst_cfg_n;
  input head0_rst_core_n;
  input head0_rst_pix_n;
  input head0_scan_en;
  input [7:0] head0_scan_in;
  output [7:0] head0_scan_out;
  input head0_tap_de;
  input head0_tap_hsync;
  input [23:0] head0_tap_rgb;
  input head0_tap_vsync;
  input head0_test_mode;

  // Head 1
  output [31:0] head1_axi_araddr;
  input head1_axi_arready;
  output head1_axi_arvalid;
  input [127:0] head1_axi_rdata;
  input head1_axi_rlast;
  output head1_axi_rready;
  input [1:0] head1_axi_rresp;
  input head1_axi_rvalid;
  output head1_clk_cfg_out;
  output head1_flt_irq;
  output [47:0] head1_flt_region;
  input [15:0] head1_lite_araddr;
  output head1_lite_arready;
  input head1_lite_arvalid;
  input [15:0] head1_lite_awaddr;
  output head1_lite_awready;
  input head1_lite_awvalid;
  input head1_lite_bready;
  output [1:0] head1_lite_bresp;
  output head1_lite_bvalid;
  output [31:0] head1_lite_rdata;
  input head1_lite_rready;
  output [1:0] head1_lite_rresp;
  output head1_lite_rvalid;
  input [31:0] head1_lite_wdata;
  output head1_lite_wready;
  input [3:0] head1_lite_wstrb;
  input head1_lite_wvalid;
  input head1_rate_ack;
  output head1_rate_applied;
  input head1_rst_cfg_n;
  input head1_rst_core_n;
  input head1_rst_pix_n;
  input head1_scan_en;
  input [7:0] head1_scan_in;
  output [7:0] head1_scan_out;
  input head1_tap_de;
  input head1_tap_hsync;
  input [23:0] head1_tap_rgb;
  input head1_tap_vsync;
  input head1_test_mode;

  obv u_head0 (
    .axi_araddr(head0_axi_araddr),
    .axi_arready(head0_axi_arready),
    .axi_arvalid(head0_axi_arvalid),
    .axi_rdata(head0_axi_rdata),
    .axi_rlast(head0_axi_rlast),
    .axi_rready(head0_axi_rready),
    .axi_rresp(head0_axi_rresp),
    .axi_rvalid(head0_axi_rvalid),
    .clk_cfg_out(head0_clk_cfg_out),
    .clk_core_a(clk_core_a),
    .clk_core_b(clk_core_b),
    .clk_pix_a(clk_pix_a),
    .clk_pix_b(clk_pix_b),
    .clk_scan(clk_scan),
    .flt_irq(head0_flt_irq),
    .flt_region(head0_flt_region),
    .lite_araddr(head0_lite_araddr),
    .lite_arready(head0_lite_arready),
    .lite_arvalid(head0_lite_arvalid),
    .lite_awaddr(head0_lite_awaddr),
    .lite_awready(head0_lite_awready),
    .lite_awvalid(head0_lite_awvalid),
    .lite_bready(head0_lite_bready),
    .lite_bresp(head0_lite_bresp),
    .lite_bvalid(head0_lite_bvalid),
    .lite_rdata(head0_lite_rdata),
    .lite_rready(head0_lite_rready),
    .lite_rresp(head0_lite_rresp),
    .lite_rvalid(head0_lite_rvalid),
    .lite_wdata(head0_lite_wdata),
    .lite_wready(head0_lite_wready),
    .lite_wstrb(head0_lite_wstrb),
    .lite_wvalid(head0_lite_wvalid),
    .rate_ack(head0_rate_ack),
    .rate_applied(head0_rate_applied),
    .rst_cfg_n(head0_rst_cfg_n),
    .rst_core_n(head0_rst_core_n),
    .rst_pix_n(head0_rst_pix_n),
    .scan_en(head0_scan_en),
    .scan_in(head0_scan_in),
    .scan_out(head0_scan_out),
    .tap_de(head0_tap_de),
    .tap_hsync(head0_tap_hsync),
    .tap_rgb(head0_tap_rgb),
    .tap_vsync(head0_tap_vsync),
    .test_mode(head0_test_mode)
  );

  obv u_head1 (
    .axi_araddr(head1_axi_araddr),
    .axi_arready(head1_axi_arready),
    .axi_arvalid(head1_axi_arvalid),
    .axi_rdata(head1_axi_rdata),
    .axi_rlast(head1_axi_rlast),
    .axi_rready(head1_axi_rready),
    .axi_rresp(head1_axi_rresp),
    .axi_rvalid(head1_axi_rvalid),
    .clk_cfg_out(head1_clk_cfg_out),
    .clk_core_a(clk_core_a),
    .clk_core_b(clk_core_b),
    .clk_pix_a(clk_pix_a),
    .clk_pix_b(clk_pix_b),
    .clk_scan(clk_scan),
    .flt_irq(head1_flt_irq),
    .flt_region(head1_flt_region),
    .lite_araddr(head1_lite_araddr),
    .lite_arready(head1_lite_arready),
    .lite_arvalid(head1_lite_arvalid),
    .lite_awaddr(head1_lite_awaddr),
    .lite_awready(head1_lite_awready),
    .lite_awvalid(head1_lite_awvalid),
    .lite_bready(head1_lite_bready),
    .lite_bresp(head1_lite_bresp),
    .lite_bvalid(head1_lite_bvalid),
    .lite_rdata(head1_lite_rdata),
    .lite_rready(head1_lite_rready),
    .lite_rresp(head1_lite_rresp),
    .lite_rvalid(head1_lite_rvalid),
    .lite_wdata(head1_lite_wdata),
    .lite_wready(head1_lite_wready),
    .lite_wstrb(head1_lite_wstrb),
    .lite_wvalid(head1_lite_wvalid),
    .rate_ack(head1_rate_ack),
    .rate_applied(head1_rate_applied),
    .rst_cfg_n(head1_rst_cfg_n),
    .rst_core_n(head1_rst_core_n),
    .rst_pix_n(head1_rst_pix_n),
    .scan_en(head1_scan_en),
    .scan_in(head1_scan_in),
    .scan_out(head1_scan_out),
    .tap_de(head1_tap_de),
    .tap_hsync(head1_tap_hsync),
    .tap_rgb(head1_tap_rgb),
    .tap_vsync(head1_tap_vsync),
    .test_mode(head1_test_mode)
  );

endmodule
