// Overlay blend verifier

module obv
  import obv_pkg::*;
(
  // Clocks, resets and test
  input  logic                   clk_core_a,
  input  logic                   clk_core_b,
  input  logic                   clk_pix_a,
  input  logic                   clk_pix_b,
  input  logic                   clk_scan,
  input  logic                   rst_cfg_n,
  input  logic                   rst_core_n,
  input  logic                   rst_pix_n,
  input  logic                   test_mode,
  input  logic                   scan_en,
  input  logic [7:0]             scan_in,
  output logic [7:0]             scan_out,
  output logic                   rate_applied,
  input  logic                   rate_ack,

  // AXI4 read master
  output logic                   axi_arvalid,
  input  logic                   axi_arready,
  output logic [31:0]            axi_araddr,
  input  logic                   axi_rvalid,
  output logic                   axi_rready,
  input  logic [127:0]           axi_rdata,
  input  logic [1:0]             axi_rresp,
  input  logic                   axi_rlast,

  // Scanout tap
  input  logic [23:0]            tap_rgb,
  input  logic                   tap_de,
  input  logic                   tap_hsync,
  input  logic                   tap_vsync,

  // Fault outputs
  output logic [NUM_REGIONS-1:0] flt_region,
  output logic                   flt_irq,

  // AXI4-Lite slave and its forwarded clock
  output logic                   clk_cfg_out,
  input  logic                   lite_awvalid,
  output logic                   lite_awready,
  input  logic [15:0]            lite_awaddr,
  input  logic                   lite_wvalid,
  output logic                   lite_wready,
  input  logic [31:0]            lite_wdata,
  input  logic [3:0]             lite_wstrb,
  output logic                   lite_bvalid,
  input  logic                   lite_bready,
  output logic [1:0]             lite_bresp,
  input  logic                   lite_arvalid,
  output logic                   lite_arready,
  input  logic [15:0]            lite_araddr,
  output logic                   lite_rvalid,
  input  logic                   lite_rready,
  output logic [31:0]            lite_rdata,
  output logic [1:0]             lite_rresp
);

  // Clocks and resets
  logic clk_core;
  logic clk_pix;
  logic clk_cfg;
  logic core_rst_n;
  logic pix_rst_n;
  logic cfg_rst_n;
  logic blk_core_rst_n;
  logic blk_pix_rst_n;
  logic blk_cfg_rst_n;

  // Register access
  logic        reg_req;
  logic        reg_write;
  logic [15:0] reg_addr;
  logic [31:0] reg_wdata;
  logic [3:0]  reg_wstrb;
  logic        reg_done;
  logic        reg_err;
  logic [31:0] reg_rdata;
  logic        pr_wr;
  logic        pr_rd;
  logic [13:2] pr_addr;
  logic [31:0] pr_wdata;
  logic [31:0] pr_rdata;

  // Applied configuration and status
  frame_cfg_t                  fcfg;
  layer_cfg_t [NUM_LAYERS-1:0] lcfg;
  logic                        rate_prog;
  logic                        commit_pending;
  logic                        switching;
  logic                        rate_target;
  logic                        apply_req;
  logic                        perf_line_clear;
  logic                        perf_fill_clear;
  logic [15:0]                 line_cycles_max;
  logic [15:0]                 fill_cycles_max;

  // Core frame control
  logic       frame_go_tgl;
  logic [3:0] frame_go_tag;
  logic       frame_go_apply;
  logic       abort_tgl;
  logic       frame_start;
  logic       frame_abort;
  logic       core_idle;
  logic       fetch_idle;
  logic       fetch_error;

  // Line buffers
  logic [NUM_LAYERS-1:0]            lb_wr;
  logic [NUM_LAYERS-1:0][1:0]       lb_wbuf;
  logic [NUM_LAYERS-1:0][8:0]       lb_waddr;
  logic [NUM_LAYERS-1:0][63:0]      lb_wdata;
  logic [NUM_LAYERS-1:0]            lb_rd;
  logic [NUM_LAYERS-1:0][8:0]       lb_raddr;
  logic [NUM_LAYERS-1:0][1:0]       lb_rbuf0;
  logic [NUM_LAYERS-1:0][1:0]       lb_rbuf1;
  logic [NUM_LAYERS-1:0]            lb_rvalid;
  logic [NUM_LAYERS-1:0][63:0]      lb_rdata0;
  logic [NUM_LAYERS-1:0][63:0]      lb_rdata1;
  logic [NUM_LAYERS-1:0]            line_ready;
  logic [NUM_LAYERS-1:0]            line_free;
  logic [NUM_LAYERS-1:0]            px_avail;
  logic [NUM_LAYERS-1:0]            px_more;

  // Layer stream
  logic                             ls_valid;
  logic                             ls_ready;
  logic                             ls_sof;
  logic                             ls_sol;
  logic                             ls_eol;
  logic                             ls_eof;
  logic [NUM_LAYERS-1:0]            ls_cov;
  logic [NUM_LAYERS*32-1:0]         ls_argb;

  // Prediction FIFO
  logic        fifo_wr;
  logic [31:0] fifo_wdata;
  logic [10:0] fifo_free;
  logic        pf_valid;
  logic [31:0] pf_data;
  logic        pf_pop;

  // Pixel side
  logic [23:0] tolerance;
  logic        check_en;
  logic        judge;
  logic        resync;
  logic        frame_judged;
  logic        frame_skipped;
  logic        vsync_rise;
  logic        underrun;
  logic        misalign;
  logic        spoil;
  logic        unaligned_pixel;
  logic        pixel_valid;
  logic        pixel_frame_start;
  logic [10:0] next_x;
  logic [10:0] pixel_y;
  logic        pixel_miss;
  logic [23:0] pixel_rgb;

  // Tie the scan outputs until the chains are stitched
  assign scan_out = '0;

  obv_clocks u_clocks (
    .clk_core_a     (clk_core_a),
    .clk_core_b     (clk_core_b),
    .clk_pix_a      (clk_pix_a),
    .clk_pix_b      (clk_pix_b),
    .clk_scan       (clk_scan),
    .test_mode      (test_mode),
    .rst_cfg_n      (rst_cfg_n),
    .rst_core_n     (rst_core_n),
    .rst_pix_n      (rst_pix_n),
    .rate_sel       (rate_applied),
    .clk_core       (clk_core),
    .clk_pix        (clk_pix),
    .clk_cfg        (clk_cfg),
    .clk_cfg_out    (clk_cfg_out),
    .core_rst_n     (core_rst_n),
    .pix_rst_n      (pix_rst_n),
    .cfg_rst_n      (cfg_rst_n),
    .blk_core_rst_n (blk_core_rst_n),
    .blk_pix_rst_n  (blk_pix_rst_n),
    .blk_cfg_rst_n  (blk_cfg_rst_n)
  );

  obv_lite u_lite (
    .clk_cfg       (clk_cfg),
    .cfg_rst_n     (cfg_rst_n),
    .blk_cfg_rst_n (blk_cfg_rst_n),
    .test_en       (scan_en),
    .lite_awvalid  (lite_awvalid),
    .lite_awready  (lite_awready),
    .lite_awaddr   (lite_awaddr),
    .lite_wvalid   (lite_wvalid),
    .lite_wready   (lite_wready),
    .lite_wdata    (lite_wdata),
    .lite_wstrb    (lite_wstrb),
    .lite_bvalid   (lite_bvalid),
    .lite_bready   (lite_bready),
    .lite_bresp    (lite_bresp),
    .lite_arvalid  (lite_arvalid),
    .lite_arready  (lite_arready),
    .lite_araddr   (lite_araddr),
    .lite_rvalid   (lite_rvalid),
    .lite_rready   (lite_rready),
    .lite_rdata    (lite_rdata),
    .lite_rresp    (lite_rresp),
    .reg_req       (reg_req),
    .reg_write     (reg_write),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_wstrb     (reg_wstrb),
    .reg_done      (reg_done),
    .reg_err       (reg_err),
    .reg_rdata     (reg_rdata)
  );

  obv_regs u_regs (
    .clk_cfg         (clk_cfg),
    .cfg_rst_n       (cfg_rst_n),
    .blk_cfg_rst_n   (blk_cfg_rst_n),
    .test_en         (scan_en),
    .test_mode       (test_mode),
    .reg_req         (reg_req),
    .reg_write       (reg_write),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_wstrb       (reg_wstrb),
    .reg_done        (reg_done),
    .reg_err         (reg_err),
    .reg_rdata       (reg_rdata),
    .clk_core        (clk_core),
    .blk_core_rst_n  (blk_core_rst_n),
    .apply_req       (apply_req),
    .fcfg            (fcfg),
    .lcfg            (lcfg),
    .rate_prog       (rate_prog),
    .commit_pending  (commit_pending),
    .rate_applied    (rate_applied),
    .rate_target     (rate_target),
    .switching       (switching),
    .line_cycles_max (line_cycles_max),
    .fill_cycles_max (fill_cycles_max),
    .perf_line_clear (perf_line_clear),
    .perf_fill_clear (perf_fill_clear),
    .clk_pix         (clk_pix),
    .pix_rst_n       (pix_rst_n),
    .blk_pix_rst_n   (blk_pix_rst_n),
    .pr_wr           (pr_wr),
    .pr_rd           (pr_rd),
    .pr_addr         (pr_addr),
    .pr_wdata        (pr_wdata),
    .pr_rdata        (pr_rdata)
  );

  obv_fetch u_fetch (
    .clk_core        (clk_core),
    .core_rst_n      (core_rst_n),
    .blk_core_rst_n  (blk_core_rst_n),
    .test_en         (scan_en),
    .fcfg            (fcfg),
    .lcfg            (lcfg),
    .frame_start     (frame_start),
    .frame_abort     (frame_abort),
    .fetch_idle      (fetch_idle),
    .fetch_error     (fetch_error),
    .fill_cycles_max (fill_cycles_max),
    .perf_clear      (perf_fill_clear),
    .axi_arvalid     (axi_arvalid),
    .axi_arready     (axi_arready),
    .axi_araddr      (axi_araddr),
    .axi_rvalid      (axi_rvalid),
    .axi_rready      (axi_rready),
    .axi_rdata       (axi_rdata),
    .axi_rresp       (axi_rresp),
    .axi_rlast       (axi_rlast),
    .lb_wr           (lb_wr),
    .lb_wbuf         (lb_wbuf),
    .lb_waddr        (lb_waddr),
    .lb_wdata        (lb_wdata),
    .line_ready      (line_ready),
    .line_free       (line_free),
    .px_avail        (px_avail),
    .px_more         (px_more),
    .ls_valid        (ls_valid),
    .ls_ready        (ls_ready),
    .ls_sof          (ls_sof),
    .ls_sol          (ls_sol),
    .ls_eol          (ls_eol),
    .ls_eof          (ls_eof)
  );

  obv_linebuf u_linebuf (
    .clk_core   (clk_core),
    .core_rst_n (core_rst_n),
    .test_en    (scan_en),
    .lb_wr      (lb_wr),
    .lb_wbuf    (lb_wbuf),
    .lb_waddr   (lb_waddr),
    .lb_wdata   (lb_wdata),
    .lb_rd      (lb_rd),
    .lb_raddr   (lb_raddr),
    .lb_rbuf0   (lb_rbuf0),
    .lb_rbuf1   (lb_rbuf1),
    .lb_rvalid  (lb_rvalid),
    .lb_rdata0  (lb_rdata0),
    .lb_rdata1  (lb_rdata1)
  );

  // Scalers, one a layer
  for (genvar layer = 0; layer < NUM_LAYERS; layer++) begin : g_layer
    obv_scaler u_scaler (
      .clk_core    (clk_core),
      .core_rst_n  (core_rst_n),
      .test_en     (scan_en),
      .fcfg        (fcfg),
      .lcfg        (lcfg[layer]),
      .frame_start (frame_start),
      .frame_abort (frame_abort),
      .line_ready  (line_ready[layer]),
      .line_free   (line_free[layer]),
      .lb_rd       (lb_rd[layer]),
      .lb_raddr    (lb_raddr[layer]),
      .lb_rbuf0    (lb_rbuf0[layer]),
      .lb_rbuf1    (lb_rbuf1[layer]),
      .lb_rvalid   (lb_rvalid[layer]),
      .lb_rdata0   (lb_rdata0[layer]),
      .lb_rdata1   (lb_rdata1[layer]),
      .ls_valid    (ls_valid),
      .ls_ready    (ls_ready),
      .ls_cov      (ls_cov[layer]),
      .ls_argb     (ls_argb[layer*32 +: 32]),
      .px_avail    (px_avail[layer]),
      .px_more     (px_more[layer])
    );
  end

  obv_predictor u_pred (
    .clk_core        (clk_core),
    .core_rst_n      (core_rst_n),
    .blk_core_rst_n  (blk_core_rst_n),
    .frame_go_tgl    (frame_go_tgl),
    .frame_go_tag    (frame_go_tag),
    .frame_go_apply  (frame_go_apply),
    .abort_tgl       (abort_tgl),
    .apply_req       (apply_req),
    .frame_start     (frame_start),
    .frame_abort     (frame_abort),
    .core_idle       (core_idle),
    .fetch_idle      (fetch_idle),
    .fetch_error     (fetch_error),
    .bg              (fcfg.bg),
    .ls_valid        (ls_valid),
    .ls_ready        (ls_ready),
    .ls_sof          (ls_sof),
    .ls_sol          (ls_sol),
    .ls_eol          (ls_eol),
    .ls_eof          (ls_eof),
    .ls_cov          (ls_cov),
    .ls_argb         (ls_argb),
    .fifo_wr         (fifo_wr),
    .fifo_wdata      (fifo_wdata),
    .fifo_free       (fifo_free),
    .perf_clear      (perf_line_clear),
    .line_cycles_max (line_cycles_max)
  );

  obv_pred_fifo u_fifo (
    .clk_core       (clk_core),
    .blk_core_rst_n (blk_core_rst_n),
    .fifo_wr        (fifo_wr),
    .fifo_wdata     (fifo_wdata),
    .fifo_free      (fifo_free),
    .clk_pix        (clk_pix),
    .blk_pix_rst_n  (blk_pix_rst_n),
    .pf_valid       (pf_valid),
    .pf_data        (pf_data),
    .pf_pop         (pf_pop)
  );

  obv_tap u_tap (
    .clk_pix      (clk_pix),
    .pix_rst_n    (pix_rst_n),
    .test_en      (scan_en),
    .tap_rgb      (tap_rgb),
    .tap_de       (tap_de),
    .tap_hsync    (tap_hsync),
    .tap_vsync    (tap_vsync),
    .pf_valid     (pf_valid),
    .pf_data      (pf_data),
    .pf_pop       (pf_pop),
    .tolerance    (tolerance),
    .expected_tag (frame_go_tag),
    .judge        (judge),
    .resync       (resync),
    .vsync_rise   (vsync_rise),
    .underrun     (underrun),
    .misalign     (misalign),
    .spoil        (spoil),
    .unaligned_pixel (unaligned_pixel),
    .pixel_valid  (pixel_valid),
    .frame_start  (pixel_frame_start),
    .next_x       (next_x),
    .pixel_y      (pixel_y),
    .pixel_miss   (pixel_miss),
    .pixel_rgb    (pixel_rgb)
  );

  obv_frame u_frame (
    .clk_pix        (clk_pix),
    .pix_rst_n      (pix_rst_n),
    .blk_pix_rst_n  (blk_pix_rst_n),
    .rate_prog      (rate_prog),
    .commit_pending (commit_pending),
    .core_idle      (core_idle),
    .rate_ack       (rate_ack),
    .pf_valid       (pf_valid),
    .vsync_rise     (vsync_rise),
    .underrun       (underrun),
    .misalign       (misalign),
    .spoil          (spoil),
    .unaligned_pixel (unaligned_pixel),
    .check_en       (check_en),
    .rate_applied   (rate_applied),
    .rate_target    (rate_target),
    .switching      (switching),
    .frame_go_tgl   (frame_go_tgl),
    .frame_go_tag   (frame_go_tag),
    .frame_go_apply (frame_go_apply),
    .abort_tgl      (abort_tgl),
    .judge          (judge),
    .resync         (resync),
    .frame_judged   (frame_judged),
    .frame_skipped  (frame_skipped)
  );

  obv_checker u_checker (
    .clk_pix       (clk_pix),
    .pix_rst_n     (pix_rst_n),
    .test_en       (scan_en),
    .pixel_valid   (pixel_valid),
    .frame_start   (pixel_frame_start),
    .next_x        (next_x),
    .pixel_y       (pixel_y),
    .pixel_miss    (pixel_miss),
    .pixel_rgb     (pixel_rgb),
    .underrun      (underrun),
    .misalign      (misalign),
    .spoil         (spoil),
    .frame_skipped (frame_skipped),
    .frame_judged  (frame_judged),
    .pr_wr         (pr_wr),
    .pr_rd         (pr_rd),
    .pr_addr       (pr_addr),
    .pr_wdata      (pr_wdata),
    .pr_rdata      (pr_rdata),
    .tolerance     (tolerance),
    .check_en      (check_en),
    .flt_region    (flt_region),
    .flt_irq       (flt_irq)
  );

endmodule
