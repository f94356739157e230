// Overlay blend verifier testbench

`timescale 1ns / 1ps

module obv_tb;

  import obv_pkg::*;
  import obv_tb_pkg::*;

  localparam int NOT_JUDGED = 0;
  localparam int MAYBE = 1;
  localparam int SURE = 2;

  // Register map
  localparam logic [15:0] ID = 16'h0000;
  localparam logic [15:0] CTRL = 16'h0004;
  localparam logic [15:0] COMMIT = 16'h0008;
  localparam logic [15:0] STATUS = 16'h000C;
  localparam logic [15:0] ACTIVE = 16'h0010;
  localparam logic [15:0] BG = 16'h0014;
  localparam logic [15:0] PERF_LINE = 16'h0018;
  localparam logic [15:0] PERF_FILL = 16'h001C;
  localparam logic [15:0] LAYER = 16'h0100;
  localparam logic [15:0] TOL = 16'h1000;
  localparam logic [15:0] PCTRL = 16'h1004;
  localparam logic [15:0] PSTATUS = 16'h1008;
  localparam logic [15:0] FRAMES = 16'h100C;
  localparam logic [15:0] REGION = 16'h2000;
  localparam logic [31:0] ID_VALUE = 32'h4F42_5601;

  // Lines start at least 1,400 core cycles apart in both modes
  localparam int LINE_TOTAL = 1180;

  localparam int OKAY = 0;
  localparam int SLVERR = 2;
  localparam int ANY = -1;

  // Clocks with unrelated phases
  // After power-on a run stops the sources that it does not select, because each running source
  // costs simulation time. The muxes need both sources of a pair only during a rate switch.
  real core_a_period = 7.692;
  logic clk_core_a = 0;
  logic clk_core_b = 0;
  logic clk_pix_a = 0;
  logic clk_pix_b = 0;
  logic clk_scan = 0;
  bit   a_sources_on = 1;
  bit   b_sources_on = 1;
  bit   scan_on = 1;

  initial begin
    #0.31;
    forever begin
      #(core_a_period / 2.0) clk_core_a = ~clk_core_a;
      if (!clk_core_a && !a_sources_on)
        wait (a_sources_on);
    end
  end

  initial begin
    #1.73;
    forever begin
      #6.41 clk_core_b = ~clk_core_b;
      if (!clk_core_b && !b_sources_on)
        wait (b_sources_on);
    end
  end

  initial begin
    #2.9;
    forever begin
      #4.629 clk_pix_a = 1;
      #4.630 clk_pix_a = 0;
      if (!a_sources_on)
        wait (a_sources_on);
    end
  end

  initial begin
    #5.06;
    forever begin
      #7.692 clk_pix_b = ~clk_pix_b;
      if (!clk_pix_b && !b_sources_on)
        wait (b_sources_on);
    end
  end

  initial begin
    #3.3;
    forever begin
      #20.0 clk_scan = ~clk_scan;
      if (!clk_scan && !scan_on)
        wait (scan_on);
    end
  end

  // Ports of the design
  logic                   rst_cfg_n = 0;
  logic                   rst_core_n = 0;
  logic                   rst_pix_n = 0;
  logic                   test_mode = 0;
  logic                   scan_en = 0;
  logic [7:0]             scan_in = '0;
  logic [7:0]             scan_out;
  logic                   rate_applied;
  logic                   rate_ack = 0;
  logic                   axi_arvalid;
  logic                   axi_arready;
  logic [31:0]            axi_araddr;
  logic                   axi_rvalid;
  logic                   axi_rready;
  logic [127:0]           axi_rdata;
  logic [1:0]             axi_rresp;
  logic                   axi_rlast;
  logic [23:0]            tap_rgb;
  logic                   tap_de;
  logic                   tap_hsync;
  logic                   tap_vsync;
  logic [NUM_REGIONS-1:0] flt_region;
  logic                   flt_irq;
  logic                   clk_cfg_out;
  logic                   lite_awvalid;
  logic                   lite_awready;
  logic [15:0]            lite_awaddr;
  logic                   lite_wvalid;
  logic                   lite_wready;
  logic [31:0]            lite_wdata;
  logic [3:0]             lite_wstrb;
  logic                   lite_bvalid;
  logic                   lite_bready;
  logic [1:0]             lite_bresp;
  logic                   lite_arvalid;
  logic                   lite_arready;
  logic [15:0]            lite_araddr;
  logic                   lite_rvalid;
  logic                   lite_rready;
  logic [31:0]            lite_rdata;
  logic [1:0]             lite_rresp;

  obv dut (
    .clk_core_a   (clk_core_a),
    .clk_core_b   (clk_core_b),
    .clk_pix_a    (clk_pix_a),
    .clk_pix_b    (clk_pix_b),
    .clk_scan     (clk_scan),
    .rst_cfg_n    (rst_cfg_n),
    .rst_core_n   (rst_core_n),
    .rst_pix_n    (rst_pix_n),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .rate_applied (rate_applied),
    .rate_ack     (rate_ack),
    .axi_arvalid  (axi_arvalid),
    .axi_arready  (axi_arready),
    .axi_araddr   (axi_araddr),
    .axi_rvalid   (axi_rvalid),
    .axi_rready   (axi_rready),
    .axi_rdata    (axi_rdata),
    .axi_rresp    (axi_rresp),
    .axi_rlast    (axi_rlast),
    .tap_rgb      (tap_rgb),
    .tap_de       (tap_de),
    .tap_hsync    (tap_hsync),
    .tap_vsync    (tap_vsync),
    .flt_region   (flt_region),
    .flt_irq      (flt_irq),
    .clk_cfg_out  (clk_cfg_out),
    .lite_awvalid (lite_awvalid),
    .lite_awready (lite_awready),
    .lite_awaddr  (lite_awaddr),
    .lite_wvalid  (lite_wvalid),
    .lite_wready  (lite_wready),
    .lite_wdata   (lite_wdata),
    .lite_wstrb   (lite_wstrb),
    .lite_bvalid  (lite_bvalid),
    .lite_bready  (lite_bready),
    .lite_bresp   (lite_bresp),
    .lite_arvalid (lite_arvalid),
    .lite_arready (lite_arready),
    .lite_araddr  (lite_araddr),
    .lite_rvalid  (lite_rvalid),
    .lite_rready  (lite_rready),
    .lite_rdata   (lite_rdata),
    .lite_rresp   (lite_rresp)
  );


  // Chip clocks that follow the applied rate, switched without glitches
  logic rate_b;
  logic core_en_a = 1;
  logic core_en_b = 0;
  logic pix_en_a = 1;
  logic pix_en_b = 0;
  logic tb_core_clk;
  logic tb_pix_clk;

  assign rate_b = rate_applied === 1'b1;

  always @(negedge clk_core_a)
    core_en_a <= !rate_b && !core_en_b;

  always @(negedge clk_core_b)
    core_en_b <= rate_b && !core_en_a;

  always @(negedge clk_pix_a)
    pix_en_a <= !rate_b && !pix_en_b;

  always @(negedge clk_pix_b)
    pix_en_b <= rate_b && !pix_en_a;

  // In test mode the memory and the compositor run on clk_scan, like every tree of the block
  assign tb_core_clk = test_mode ? clk_scan : (clk_core_a && core_en_a) || (clk_core_b && core_en_b);
  assign tb_pix_clk = test_mode ? clk_scan : (clk_pix_a && pix_en_a) || (clk_pix_b && pix_en_b);

  // Confirm the applied rate after the chip's clocks have moved
  always begin
    @(rate_b);
    #200;
    rate_ack = rate_b;
  end

  // Bench components
  logic bench_active = 0;

  obv_tb_axi_slave u_slave (
    .clk     (tb_core_clk),
    .arvalid (axi_arvalid),
    .arready (axi_arready),
    .araddr  (axi_araddr),
    .rvalid  (axi_rvalid),
    .rready  (axi_rready),
    .rdata   (axi_rdata),
    .rresp   (axi_rresp),
    .rlast   (axi_rlast)
  );

  obv_tb_axi_monitor u_axi_monitor (
    .clk          (tb_core_clk),
    .active       (bench_active),
    .core_reset_n (rst_core_n),
    .arvalid      (axi_arvalid),
    .arready      (axi_arready),
    .araddr       (axi_araddr),
    .rvalid       (axi_rvalid),
    .rready       (axi_rready),
    .rlast        (axi_rlast)
  );

  obv_tb_lite_master u_lite (
    .clk     (clk_cfg_out),
    .awvalid (lite_awvalid),
    .awready (lite_awready),
    .awaddr  (lite_awaddr),
    .wvalid  (lite_wvalid),
    .wready  (lite_wready),
    .wdata   (lite_wdata),
    .wstrb   (lite_wstrb),
    .bvalid  (lite_bvalid),
    .bready  (lite_bready),
    .bresp   (lite_bresp),
    .arvalid (lite_arvalid),
    .arready (lite_arready),
    .araddr  (lite_araddr),
    .rvalid  (lite_rvalid),
    .rready  (lite_rready),
    .rdata   (lite_rdata),
    .rresp   (lite_rresp)
  );

  obv_tb_lite_monitor u_lite_monitor (
    .clk          (clk_cfg_out),
    .active       (bench_active),
    .cfg_reset_n  (rst_cfg_n),
    .core_reset_n (rst_core_n),
    .pix_reset_n  (rst_pix_n),
    .test_mode    (test_mode),
    .rate_applied (rate_applied),
    .awvalid      (lite_awvalid),
    .awready      (lite_awready),
    .awaddr       (lite_awaddr),
    .wvalid       (lite_wvalid),
    .wready       (lite_wready),
    .bvalid       (lite_bvalid),
    .bready       (lite_bready),
    .bresp        (lite_bresp),
    .arvalid      (lite_arvalid),
    .arready      (lite_arready),
    .araddr       (lite_araddr),
    .rvalid       (lite_rvalid),
    .rready       (lite_rready),
    .rdata        (lite_rdata),
    .rresp        (lite_rresp)
  );

  obv_tb_clock_monitor u_clock_monitor (
    .clk    (clk_cfg_out),
    .active (bench_active)
  );

  obv_tb_scanout u_scan (
    .clk      (tb_pix_clk),
    .rate     (rate_b),
    .rate_ack (rate_ack),
    .rgb      (tap_rgb),
    .de       (tap_de),
    .hsync    (tap_hsync),
    .vsync    (tap_vsync)
  );

  obv_tb_flag_check #(
    .REGIONS (NUM_REGIONS)
  ) u_flags (
    .clk         (tb_pix_clk),
    .active      (bench_active),
    .pix_reset_n (rst_pix_n),
    .tap_de      (tap_de),
    .tap_vsync   (tap_vsync),
    .flt_region  (flt_region),
    .flt_irq     (flt_irq)
  );

  // Model state: what the design has applied and been told
  string       test;
  obv_tb_model model;
  region_t     region [NUM_REGIONS];
  int          sure_from = 0;
  int          frame_class [int];
  int          forced_class [int];
  int          suppress_a [NUM_REGIONS];
  int          suppress_b [NUM_REGIONS];
  verdict_t    current [NUM_REGIONS];
  bit          decided [NUM_REGIONS];
  bit          may_decide [NUM_REGIONS];
  verdict_t    latched [NUM_REGIONS];
  bit          latched_known [NUM_REGIONS];
  int          closed_frame = -1;
  int          switch_frame = -1;
  int          switch_count = 0;
  int          commit_due = 1 << 30;

  initial
    for (int r = 0; r < NUM_REGIONS; r++) begin
      region[r] = '{default: 0};
      suppress_a[r] = -10;
      suppress_b[r] = -10;
      decided[r] = 0;
      may_decide[r] = 0;
      latched[r] = '{default: 0};
      latched_known[r] = 1;
    end

  function automatic scene_t make_scene(int width, int height, logic [23:0] bg);
    scene_t s;
    s.width = width;
    s.height = height;
    s.bg = bg;
    for (int k = 0; k < NUM_LAYERS; k++)
      s.layer[k] = no_layer();
    return s;
  endfunction

  function automatic void build_images(scene_t s);
    model.build(s);
    u_scan.width = s.width;
    u_scan.height = s.height;
    u_scan.hblank = s.width >= 1280 ? 1688 - s.width : LINE_TOTAL - s.width;
  endfunction

  function automatic region_t strict_region(int x0, int y0, int x1, int y1);
    return model.strict_region(x0, y0, x1, y1);
  endfunction

  // Latch the decisions of a finished frame
  function automatic void close_frame(int f);
    if (f <= closed_frame)
      return;
    closed_frame = f;
    for (int r = 0; r < NUM_REGIONS; r++) begin
      if (decided[r]) begin
        latched[r] = current[r];
        latched_known[r] = 1;
      end else if (may_decide[r]) begin
        latched_known[r] = 0;
      end
      decided[r] = 0;
      may_decide[r] = 0;
    end
    if (frame_class.exists(f) && frame_class[f] == SURE)
      u_axi_monitor.end_frame();
    u_axi_monitor.frame_checked = 0;
  endfunction

  // Expectation of each frame, set at its vsync
  task automatic prepare_frame(int f);
    string judgment;
    int cls;
    int faults;
    close_frame(f - 1);
    cls = forced_class.exists(f) ? forced_class[f] : (f >= sure_from ? SURE : MAYBE);
    frame_class[f] = cls;
    faults = 0;
    for (int r = 0; r < NUM_REGIONS; r++) begin
      region_t g;
      bit watched;
      bit suppressed;
      verdict_t v;
      g = region[r];
      watched = model.check_en && model.inside_frame(g);
      v = watched ? model.verdict(f, g) : '{default: 0};
      suppressed = suppress_a[r] == f || suppress_b[r] == f;
      u_flags.watched[r] = watched;
      u_flags.last_x[r] = g.x1;
      u_flags.last_y[r] = g.y1;
      u_flags.can_fault[r] = watched && v.fault && !suppressed && cls != NOT_JUDGED;
      u_flags.must_fault[r] = watched && v.fault && !suppressed && cls == SURE;
      current[r] = v;
      decided[r] = watched && !suppressed && cls == SURE;
      u_flags.decides[r] = decided[r];
      may_decide[r] = watched && !suppressed && cls != NOT_JUDGED;
      if (u_flags.can_fault[r])
        faults++;
    end

    // Expect every source line that the frame reads
    if (cls == SURE && !u_scan.switch_frame) begin
      int bursts [logic [31:0]];
      model.frame_bursts(bursts);
      u_axi_monitor.expect_frame(f, bursts);
    end

    case (cls)
      SURE: judgment = "judged";
      MAYBE: judgment = "judgment optional";
      default: judgment = "not judged";
    endcase
    note($sformatf("%s: frame %0d starts, %s, %0d region faults expected", test, f, judgment, faults));
  endtask

  initial
    forever begin
      @(u_scan.frame);
      prepare_frame(u_scan.frame);
    end

  // Note an event after which judgment resumes with a later frame
  task automatic disturb(int frames, string reason);
    int f;
    f = u_scan.frame;
    if (sure_from < f + frames)
      sure_from = f + frames;
    if (u_scan.phase != u_scan.IDLE && frame_class.exists(f) && frame_class[f] == SURE)
      frame_class[f] = MAYBE;
    for (int r = 0; r < NUM_REGIONS; r++) begin
      u_flags.must_fault[r] = 0;
      u_flags.decides[r] = 0;
      decided[r] = 0;
    end
    u_axi_monitor.frame_checked = 0;
    note($sformatf("%s: %s in frame %0d, judgment certain again from frame %0d", test, reason, f, sure_from));
  endtask

  function automatic void mark_not_judged(int f);
    forced_class[f] = NOT_JUDGED;
    if (frame_class.exists(f))
      frame_class[f] = NOT_JUDGED;
  endfunction

  // Switches of the applied rate, only in vertical blanking
  always @(rate_b)
    if (bench_active) begin
      if (u_scan.phase != u_scan.VBLANK)
        fail($sformatf("rate_applied changed outside vertical blanking (scanout phase %0d)", u_scan.phase));
      switch_frame = u_scan.frame;
      switch_count++;
      start_new_sources();
      disturb(1, $sformatf("rate switch to %s", rate_b ? "B" : "A"));
      mark_not_judged(switch_frame);
    end

  // Register access helpers
  task automatic mark_region_write(int r);
    int f;
    f = u_scan.frame;
    if (u_scan.phase != u_scan.IDLE) begin
      if (suppress_a[r] != f)
        suppress_b[r] = suppress_a[r];
      suppress_a[r] = f;
      u_flags.can_fault[r] = 0;
      u_flags.must_fault[r] = 0;
      u_flags.decides[r] = 0;
      decided[r] = 0;
      may_decide[r] = 0;
    end
  endtask

  // Writes sent in order through one call
  logic [15:0] write_address [$];
  logic [31:0] write_data [$];

  function automatic void queue_write(logic [15:0] address, logic [31:0] data);
    write_address.push_back(address);
    write_data.push_back(data);
  endfunction

  task automatic send_writes();
    while (write_address.size() > 0) begin
      logic [15:0] address;
      logic [31:0] data;
      address = write_address.pop_front();
      data = write_data.pop_front();
      u_lite.write(address, data);
    end
  endtask

  task automatic write_region(int r, region_t g, bit with_rctrl = 1);
    logic [15:0] base;
    base = REGION + 16'(r * 32);
    mark_region_write(r);
    if (with_rctrl)
      queue_write(base + 16'h00, {30'b0, g.crc_check, g.enable});
    queue_write(base + 16'h04, {5'b0, 11'(g.x1), 5'b0, 11'(g.x0)});
    queue_write(base + 16'h08, {5'b0, 11'(g.y1), 5'b0, 11'(g.y0)});
    queue_write(base + 16'h0C, 32'(g.limit));
    queue_write(base + 16'h10, g.crc_ref);
    send_writes();
    region[r] = g;
    mark_region_write(r);
  endtask

  task automatic clear_fault(int r);
    u_flags.clearing[r] = 1;
    u_lite.write(REGION + 16'(r * 32) + 16'h1C, 32'h1);
    fork
      begin
        automatic int index = r;
        #400;
        u_flags.clearing[index] = 0;
      end
    join_none
  endtask

  task automatic set_pctrl(bit check, bit irq);
    u_flags.irq_settling = 1;
    u_lite.write(PCTRL, {30'b0, irq, check});
    model.check_en = check;
    u_flags.irq_en = irq;
    fork
      begin
        #400;
        u_flags.irq_settling = 0;
      end
    join_none
  endtask

  task automatic set_tol(logic [23:0] value);
    u_lite.write(TOL, {8'b0, value});
    model.tol = value;
  endtask

  // Register n of a layer block and the bits it holds
  function automatic logic [31:0] layer_word(layer_cfg_t l, int n);
    case (n)
      0: return {31'b0, l.enable};
      1: return l.color_base;
      2: return l.alpha_base;
      3: return {l.alpha_stride, l.color_stride};
      4: return {5'b0, l.src_h, 5'b0, l.src_w};
      5: return {5'b0, l.dst_y, 5'b0, l.dst_x};
      6: return {5'b0, l.dst_h, 5'b0, l.dst_w};
      7: return {15'b0, l.step_x};
      default: return {15'b0, l.step_y};
    endcase
  endfunction

  function automatic logic [31:0] layer_mask(int n);
    case (n)
      0: return 32'h0000_0001;
      1, 2: return 32'hFFFF_FF80;
      3: return 32'hFF80_FF80;
      4, 5, 6: return 32'h07FF_07FF;
      default: return 32'h0001_FFFF;
    endcase
  endfunction

  function automatic void queue_layer(int k, layer_cfg_t l);
    for (int n = 0; n < 9; n++)
      queue_write(LAYER + 16'(k * 64 + 4 * n), layer_word(l, n));
  endfunction

  // Queue the programmed registers of a scene and let the monitor know its planes
  function automatic void queue_scene(scene_t s);
    queue_write(ACTIVE, {5'b0, 11'(s.height), 5'b0, 11'(s.width)});
    queue_write(BG, {8'b0, s.bg});
    for (int k = 0; k < NUM_LAYERS; k++) begin
      layer_cfg_t l;
      l = s.layer[k];
      queue_layer(k, l);
      if (l.enable) begin
        u_axi_monitor.allow_range(l.color_base,
                                  l.color_base + (l.src_h - 1) * l.color_stride + ((3 * l.src_w + 127) / 128) * 128 - 1);
        u_axi_monitor.allow_range(l.alpha_base,
                                  l.alpha_base + (l.src_h - 1) * l.alpha_stride + ((l.src_w + 127) / 128) * 128 - 1);
      end
    end
  endfunction

  // Program a scene, commit it and let the monitor know its planes
  task automatic apply_scene(scene_t s, bit rate);
    build_images(s);
    queue_write(CTRL, {31'b0, rate});
    queue_scene(s);
    queue_write(COMMIT, 32'h1);
    send_writes();
    u_lite.read_check(COMMIT, 32'h1, 32'h1, "COMMIT pending");
    commit_due = u_scan.frame + (rate == rate_b ? 1 : 2);
    if (rate != rate_b)
      u_scan.switch_next = 1;
  endtask

  task automatic program_regions(int first, int last);
    for (int r = first; r <= last; r++)
      write_region(r, region[r]);
  endtask

  // Scanout control
  task automatic queue_frames(int n);
    u_scan.frames_requested += n;
  endtask

  task automatic run_frames(int n);
    queue_frames(n);
    while (u_scan.frames_done < u_scan.frames_requested)
      @(posedge tb_pix_clk);
    note($sformatf("%s: scanout paused after frame %0d", test, u_scan.frame));
    if (u_scan.frame >= commit_due) begin
      u_lite.read_check(COMMIT, 32'h0, 32'h1, "COMMIT after its frame boundary");
      commit_due = 1 << 30;
    end
  endtask

  task automatic wait_frame(int f, int cycles = 0);
    while (u_scan.frame < f)
      @(posedge tb_pix_clk);
    repeat (cycles)
      @(posedge tb_pix_clk);
  endtask

  task automatic wait_pixel(int f, int line, int column);
    while (!(u_scan.frame > f || (u_scan.frame == f && u_scan.line > line)
             || (u_scan.frame == f && u_scan.line == line && u_scan.column >= column)))
      @(posedge tb_pix_clk);
  endtask

  task automatic wait_porch(int f);
    while (!(u_scan.frame > f || (u_scan.frame == f && u_scan.phase == u_scan.PORCH)))
      @(posedge tb_pix_clk);
  endtask

  // Readback of the last judged frame
  task automatic check_regions(int first, int last, bit status = 1);
    int checked;
    checked = 0;
    if (u_scan.phase == u_scan.IDLE)
      close_frame(u_scan.frame);
    for (int r = first; r <= last; r++) begin
      logic [15:0] base;
      base = REGION + 16'(r * 32);
      if (latched_known[r]) begin
        u_lite.read_check(base + 16'h14, 32'(latched[r].count), 32'h001F_FFFF, $sformatf("COUNT of region %0d", r));
        u_lite.read_check(base + 16'h18, latched[r].crc, 32'hFFFF_FFFF, $sformatf("CRC of region %0d", r));
        checked++;
      end
      if (status)
        u_lite.read_check(base + 16'h1C, {31'b0, flt_region[r] === 1'b1}, 32'h1,
                          $sformatf("RSTATUS of region %0d against its pin", r));
    end
    note($sformatf("%s: COUNT and CRC of %0d regions read back", test, checked));
  endtask

  task automatic read_value(logic [15:0] address, output logic [31:0] value);
    u_lite.read(address, value);
  endtask

  task automatic check_pstatus(logic [3:0] expected, logic [3:0] mask, string what);
    logic [31:0] value;
    u_lite.read(PSTATUS, value);
    note($sformatf("%s: PSTATUS %b (%s)", test, value[3:0], what));
    if (((value[3:0] ^ expected) & mask) != 0)
      fail($sformatf("PSTATUS is %b, expected %b under mask %b (%s)", value[3:0], expected, mask, what));
  endtask

  function automatic int count_class(int first, int last, int cls);
    int n;
    n = 0;
    for (int f = first; f <= last; f++)
      if (frame_class.exists(f) && frame_class[f] == cls)
        n++;
    return n;
  endfunction

  // FRAMES read in vertical blanking counts the frames before it
  task automatic read_frames_in_blanking(int f, output int value);
    logic [31:0] data;
    wait_frame(f, 200);
    u_lite.read(FRAMES, data);
    value = int'(data[15:0]);
    note($sformatf("%s: FRAMES %0d in the blanking of frame %0d", test, value, f));
  endtask

  task automatic check_frames_window(int first, int last, int value_before, int value_after);
    int delta;
    int sure;
    int maybe;
    delta = (value_after - value_before) & 16'hFFFF;
    sure = count_class(first, last, SURE);
    maybe = count_class(first, last, MAYBE);
    if (delta < sure || delta > sure + maybe)
      fail($sformatf("FRAMES grew by %0d over frames %0d to %0d, expected %0d to %0d", delta, first, last,
                     sure, sure + maybe));
  endtask

  // Power-on and reset values
  task automatic check_outputs_known();
    if ($isunknown({rate_applied, axi_arvalid, axi_rready, flt_region, flt_irq, clk_cfg_out, scan_out,
                    lite_awready, lite_wready, lite_bvalid, lite_arready, lite_rvalid}))
      fail("a control output is unknown after reset");
  endtask

  task automatic power_on();
    logic [31:0] data;
    #400;
    rst_pix_n = 1;
    #3;
    rst_core_n = 1;
    #5;
    rst_cfg_n = 1;
    repeat (24)
      @(posedge clk_cfg_out);
    bench_active = 1;
    u_clock_monitor.min_phase = 0.99 * core_a_period;
    check_outputs_known();
    note($sformatf("%s: out of reset, NUM_REGIONS %0d", test, NUM_REGIONS));

    // Reset values
    u_lite.read_check(ID, ID_VALUE, 32'hFFFF_FFFF, "ID");
    u_lite.read_check(CTRL, 32'h0, 32'h1, "CTRL reset");
    u_lite.read_check(COMMIT, 32'h0, 32'h1, "COMMIT reset");
    u_lite.read_check(STATUS, 32'h0, 32'h3, "STATUS reset");
    u_lite.read_check(ACTIVE, {5'b0, 11'd1024, 5'b0, 11'd1280}, 32'h07FF_07FF, "ACTIVE reset");
    u_lite.read_check(LAYER + 16'h1C, 32'h0001_0000, 32'h0001_FFFF, "STEP_X reset");
    u_lite.read_check(LAYER + 16'h20, 32'h0001_0000, 32'h0001_FFFF, "STEP_Y reset");
    u_lite.read_check(TOL, 32'h0002_0202, 32'h00FF_FFFF, "TOL reset");
    u_lite.read_check(PCTRL, 32'h0, 32'h3, "PCTRL reset");
    u_lite.read_check(REGION, 32'h0, 32'h3, "RCTRL reset");
    if (rate_applied !== 1'b0)
      fail("rate_applied is not A after reset");

    // Unmapped addresses, byte strobes and address fields
    u_lite.read(16'h0040, data, SLVERR);
    if (data !== 32'h0)
      fail($sformatf("unmapped read returned %h", data));
    u_lite.write(16'h0FF0, 32'h1234_5678, SLVERR);
    u_lite.write(BG, 32'h0011_2233);
    u_lite.write(BG, 32'hAABB_CCDD, OKAY, 4'b0010);
    u_lite.read_check(BG, 32'h0011_CC33, 32'h00FF_FFFF, "BG after a one-byte write");
    u_lite.write(LAYER + 16'hC0 + 16'h0C, 32'hFFFF_FFFF);
    u_lite.read_check(LAYER + 16'hC0 + 16'h0C, 32'hFF80_FF80, 32'hFFFF_FFFF, "STRIDE low bits");
    u_lite.write(LAYER + 16'hC0 + 16'h04, 32'hFFFF_FFFF);
    u_lite.read_check(LAYER + 16'hC0 + 16'h04, 32'hFFFF_FF80, 32'hFFFF_FFFF, "COLOR_BASE low bits");

    // Write and read waiting together: the write goes first
    u_lite.write_and_read(BG, 32'h0055_6677, data);
    if (data !== 32'h0055_6677)
      fail($sformatf("a read waiting with a write of BG returned %h", data));

    // Offer a write while a pixel-space read is in progress
    u_lite.write(TOL, 32'h0003_0201);
    u_lite.read_then_write(TOL, REGION + 16'h10, 32'hC0DE_0F0F, data);
    if (data !== 32'h0003_0201)
      fail($sformatf("TOL read %h with a write waiting, expected 00030201", data));
    u_lite.read_check(REGION + 16'h10, 32'hC0DE_0F0F, 32'hFFFF_FFFF, "CRC_REF written after a read");
    u_lite.write(TOL, 32'h0002_0202);
    u_lite.write(REGION + 16'h10, 32'h0);
  endtask

  // Final verdict
  task automatic finish_run();
    if (u_scan.phase == u_scan.IDLE && u_scan.frame >= 0)
      close_frame(u_scan.frame);
    if (u_lite_monitor.write_responses != u_lite.writes_done || u_lite_monitor.read_responses != u_lite.reads_done)
      fail($sformatf("AXI4-Lite: %0d writes and %0d reads made, %0d and %0d responses counted",
                     u_lite.writes_done, u_lite.reads_done, u_lite_monitor.write_responses,
                     u_lite_monitor.read_responses));
    u_lite_monitor.report();
    if (apply_check_bound)
      note($sformatf("%s: applied copies checked at every core edge, %0d applies seen", test, apply_check_applies));
    else
      note($sformatf("%s: applied copies not checked, no check is bound into obv_regs in this build", test));
    $display("[%0.3f us] %s: %0d bursts, %0d beats, %0d outstanding at most, %0d flag rises, %0d errors",
             $realtime / 1000.0, test, u_axi_monitor.bursts, u_axi_monitor.beats,
             u_axi_monitor.max_outstanding, u_flags.total_rises, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  // Common regions over a frame
  task automatic strict_regions(int count);
    int w;
    int h;
    w = model.scene.width;
    h = model.scene.height;
    region[0] = strict_region(0, 0, w - 1, h - 1);
    for (int r = 1; r < count; r++) begin
      int x0;
      int y0;
      x0 = rand_range(0, w - 1);
      y0 = rand_range(0, h - 1);
      region[r] = strict_region(x0, y0, rand_range(x0, w - 1), rand_range(y0, h - 1));
    end
  endtask

  // Regions of the workload
  function automatic bit planned_fault(int r);
    return r % 2 == 1;
  endfunction

  function automatic bit region_covers(region_t g, int x, int y);
    return x >= g.x0 && x <= g.x1 && y >= g.y0 && y <= g.y1;
  endfunction

  // Place every region, odd ones set to fault by CRC (r % 4 == 1) or by COUNT (r % 4 == 3)
  task automatic workload_regions(int f);
    int w;
    int h;
    int slot;
    int planned;
    w = model.scene.width;
    h = model.scene.height;
    // Keep the last 80 columns for the regions placed below
    slot = (w - 80) / NUM_REGIONS;
    for (int r = 0; r < NUM_REGIONS; r++) begin
      int x0;
      x0 = slot * r;
      case (r % 3)
        0: region[r] = strict_region(x0, 0, x0 + slot - 1, h - 1);
        1: region[r] = strict_region(x0, 0, x0 + slot + slot / 2, 0);
        default: region[r] = strict_region(x0 + slot / 2 - 1, 0, x0 + slot / 2 + 1, h - 1);
      endcase
    end

    // End four regions of two groups at the last pixel of the frame and one at the end of line 0
    region[3] = strict_region(0, 0, w - 1, h - 1);
    region[4] = strict_region(w - 80, 0, w - 1, h - 1);
    region[5] = strict_region(0, 0, w - 1, h - 1);
    region[NUM_REGIONS - 2] = strict_region(w - 80, 0, w - 1, 0);
    region[NUM_REGIONS - 1] = strict_region(w / 2, 0, w - 1, h - 1);

    // Set the causes
    for (int r = 0; r < NUM_REGIONS; r++)
      if (r % 4 == 1) begin
        region[r].crc_ref ^= 32'h0000_0100;
        region[r].limit = 32'h001F_FFFF;
      end else if (r % 4 == 3) begin
        region[r].crc_check = 0;
      end

    // Corrupt, for each COUNT region, its last pixel that no passing region contains
    for (int r = 3; r < NUM_REGIONS; r += 4) begin
      bit placed;
      placed = 0;
      for (int y = region[r].y1; y >= region[r].y0 && !placed; y--)
        for (int x = region[r].x1; x >= region[r].x0 && !placed; x--) begin
          bit shared;
          shared = 0;
          for (int q = 0; q < NUM_REGIONS; q += 2)
            shared |= region_covers(region[q], x, y);
          if (!shared) begin
            model.inject(f, x, y, model.scan_image[y * w + x] ^ 24'h80_00_00);
            placed = 1;
          end
        end
      if (!placed)
        fail($sformatf("workload: no pixel of region %0d lies outside the passing regions", r));
    end

    // Hold the plan against the model before the design sees it
    planned = 0;
    for (int r = 0; r < NUM_REGIONS; r++) begin
      verdict_t v;
      region_t g;
      g = region[r];
      v = model.verdict(f, g);
      if ((v.count > g.limit) != (r % 4 == 3) || (g.crc_check && v.crc != g.crc_ref) != (r % 4 == 1))
        fail($sformatf("workload: region %0d does not meet its planned cause (COUNT %0d, LIMIT %0d)", r, v.count,
                       g.limit));
      if (planned_fault(r))
        planned++;
    end
    note($sformatf("workload: %0d regions, %0d set to fault in frame %0d", NUM_REGIONS, planned, f));
  endtask

  // Every region decided, every required fault seen rising at its due cycle
  task automatic check_decisions(string when);
    int faulting;
    faulting = 0;
    for (int r = 0; r < NUM_REGIONS; r++) begin
      if (u_flags.decisions[r] == 0)
        fail($sformatf("workload: region %0d was never decided (%s)", r, when));
      if (u_flags.on_time[r] != u_flags.required[r])
        fail($sformatf("workload: region %0d rose on time for %0d of %0d required faults (%s)", r, u_flags.on_time[r],
                       u_flags.required[r], when));
      if (u_flags.required[r] > 0)
        faulting++;
    end
    if (u_flags.regions_on_time != faulting)
      fail($sformatf("workload: %0d regions faulted on time, %0d were required to (%s)", u_flags.regions_on_time,
                     faulting, when));
    note($sformatf("workload: %0d regions decided, %0d faulted on time after their last pixel (%s)", NUM_REGIONS,
                   u_flags.regions_on_time, when));
  endtask

  // Tests
  task automatic test_workload();
    scene_t s;
    logic [31:0] line_cycles;
    logic [31:0] fill_cycles;
    logic [31:0] first_cycles;
    logic [31:0] frames;
    s = make_scene(1280, 2, 24'h20_30_40);
    for (int k = 0; k < NUM_LAYERS; k++)
      s.layer[k] = make_layer(k, 1024, 4, 64 * k, 0, 1024, 2);
    apply_scene(s, 0);
    set_pctrl(1, 1);
    workload_regions(u_scan.frame + 1);
    program_regions(0, NUM_REGIONS - 1);
    note("workload: four 1024-pixel layers at 1:1");
    run_frames(1);
    check_regions(0, NUM_REGIONS - 1);
    check_pstatus(4'b0000, 4'b0011, "after 1:1 frames");

    // Compare the flags with the plan
    for (int r = 0; r < NUM_REGIONS; r++) begin
      if ((flt_region[r] === 1'b1) != planned_fault(r))
        fail($sformatf("workload: flag of region %0d is %b after the first frame", r, flt_region[r]));
      if (planned_fault(r) && u_flags.on_time[r] == 0)
        fail($sformatf("workload: region %0d did not fault on time in the first frame", r));
    end
    check_decisions("first frame");

    // Clear the flags so that the next frame raises them again
    for (int r = 0; r < NUM_REGIONS; r++)
      if (flt_region[r] === 1'b1)
        clear_fault(r);
    #500;
    if (flt_region !== '0)
      fail($sformatf("workload: flags still set after clearing: %h", flt_region));

    // Upscale layer 0 to the full line against the same references
    s.layer[0] = make_layer(0, 1024, 2, 0, 0, 1280, 2);
    s.layer[0].step_x = 17'h0CCCC;
    s.layer[0].step_y = 17'h08000;
    apply_scene(s, 0);
    note("workload: layer 0 upscaled from 1024 to 1280");
    run_frames(1);
    check_regions(0, NUM_REGIONS - 1);
    check_decisions("both frames");
    read_value(FRAMES, frames);
    if (frames[15:0] != 1)
      fail($sformatf("FRAMES is %0d after two frames, expected 1", frames[15:0]));

    // Throughput of the frames with every layer at x = 0
    read_value(PERF_LINE, line_cycles);
    read_value(PERF_FILL, fill_cycles);
    note($sformatf("workload: PERF_LINE %0d and PERF_FILL %0d over the 1:1 and upscaled frames", line_cycles[15:0],
                   fill_cycles[15:0]));
    if (fill_cycles[15:0] == 0 || fill_cycles[15:0] > 1400)
      fail($sformatf("PERF_FILL is %0d, expected 1 to 1400", fill_cycles[15:0]));
    check_pstatus(4'b0000, 4'b0011, "no underrun or misalignment over two frames");

    // Clear each PERF register alone, with the first-line frame between
    perf_clear_case(PERF_FILL);
    first_line_step(first_cycles);
    perf_clear_case(PERF_LINE);

    // The figure bounds every line seen, the first line of the last frame included
    if (first_cycles[15:0] > line_cycles[15:0])
      line_cycles = first_cycles;
    $display("FIGURE line_cycles %0d", line_cycles[15:0]);
    $display("FIGURE fill_cycles %0d", fill_cycles[15:0]);
    if (line_cycles[15:0] == 0 || line_cycles[15:0] > 1400)
      fail($sformatf("PERF_LINE is %0d, expected 1 to 1400", line_cycles[15:0]));
  endtask

  // First line of a frame whose layers start right of x = 0
  // Pixels 0 to 599 are background and reach the predictor at once, so the line count
  // also covers the wait for source lines 0 and 1 unless the line starts after them.
  task automatic first_line_step(output logic [31:0] cycles);
    scene_t s;
    s = make_scene(1280, 2, 24'h18_30_48);
    for (int k = 0; k < NUM_LAYERS; k++) begin
      s.layer[k] = make_layer(k, 1024, 6, 600, 0, 680, 2);
      s.layer[k].color_stride = 16'd3072;
      s.layer[k].alpha_stride = 16'd1024;
      s.layer[k].step_x = 17'h0AAAA;
    end
    apply_scene(s, 0);
    u_lite.write(PERF_LINE, 32'h0);
    u_lite.read_check(PERF_LINE, 32'h0, 32'hFFFF, "PERF_LINE cleared before the first-line frame");
    note("first_line: four 1024 x 6 layers at x = 600 scaled to 680 x 2, PERF_LINE cleared");
    run_frames(1);
    read_value(PERF_LINE, cycles);
    check_pstatus(4'b0000, 4'b0011, "after the first-line frame");
    if (cycles[15:0] == 0 || cycles[15:0] > 1400)
      fail($sformatf("first_line: PERF_LINE is %0d after a frame of 1,280-pixel lines, expected 1 to 1400",
                     cycles[15:0]));
    else
      note($sformatf("first_line: passed, PERF_LINE %0d", cycles[15:0]));
  endtask

  // Write one PERF register and read both
  // A write clears only the register written, and the other keeps its maximum.
  task automatic perf_clear_case(logic [15:0] written);
    logic [15:0] other;
    string written_name;
    string other_name;
    logic [31:0] written_before;
    logic [31:0] other_before;
    logic [31:0] written_after;
    logic [31:0] other_after;
    other = written == PERF_LINE ? PERF_FILL : PERF_LINE;
    written_name = written == PERF_LINE ? "PERF_LINE" : "PERF_FILL";
    other_name = written == PERF_LINE ? "PERF_FILL" : "PERF_LINE";
    read_value(written, written_before);
    read_value(other, other_before);
    if (written_before[15:0] == 0 || other_before[15:0] == 0)
      fail($sformatf("perf_clear: %s %0d and %s %0d before the write, both must be above 0", written_name,
                     written_before[15:0], other_name, other_before[15:0]));
    u_lite.write(written, 32'h0);
    read_value(written, written_after);
    read_value(other, other_after);
    note($sformatf("perf_clear: %s written, %s %0d to %0d, %s %0d to %0d", written_name, written_name,
                   written_before[15:0], written_after[15:0], other_name, other_before[15:0], other_after[15:0]));
    if (written_after[15:0] != 0)
      fail($sformatf("perf_clear: %s reads %0d after a write, expected 0", written_name, written_after[15:0]));
    if (other_after[15:0] != other_before[15:0])
      fail($sformatf("perf_clear: %s reads %0d after a write to %s, expected %0d kept", other_name,
                     other_after[15:0], written_name, other_before[15:0]));
    else
      note($sformatf("perf_clear: %s kept its value over a write to %s", other_name, written_name));
  endtask

  // One 64 x 2 layer, a frame before each clear
  task automatic test_perf_clear();
    scene_t s;
    s = make_scene(64, 2, 24'h24_48_6C);
    s.layer[0] = make_layer(0, 64, 2, 0, 0, 64, 2);
    apply_scene(s, 0);
    run_frames(1);
    perf_clear_case(PERF_FILL);
    run_frames(1);
    perf_clear_case(PERF_LINE);
  endtask

  task automatic test_mode_b();
    scene_t s;
    s = make_scene(512, 2, 24'h10_80_F0);
    s.layer[0] = make_layer(0, 388, 3, 0, 0, 388, 2);
    s.layer[1] = make_layer(1, 257, 1, 128, 0, 512, 2);
    s.layer[1].step_x = 17'h08000;
    s.layer[1].step_y = 17'h08000;
    s.layer[2] = make_layer(2, 160, 2, 300, 1, 200, 1);
    s.layer[3] = make_layer(3, 20, 2, 480, 0, 32, 2);
    apply_scene(s, 1);
    set_tol(24'h0);
    strict_regions(8);
    program_regions(0, 7);
    set_pctrl(1, 1);
    queue_frames(2);
    wait (rate_b && rate_ack === 1'b1);
    settle_sources();
    run_frames(0);
    if (switch_frame != 0)
      fail("mode_b: the rate did not switch to B at the first frame");
    u_lite.read_check(STATUS, 32'h1, 32'h3, "STATUS in mode B");
    u_lite.read_check(COMMIT, 32'h0, 32'h1, "COMMIT after the switch");
    if (rate_applied !== 1'b1)
      fail("mode_b: rate_applied is not 1");
    check_regions(0, 7);
    check_pstatus(4'b0000, 4'b0011, "mode B frames");
  endtask

  task automatic test_scale();
    scene_t s;
    int held;
    s = make_scene(1280, 2, 24'h00_00_00);
    s.layer[0] = make_layer(0, 1024, 2, 0, 0, 1280, 2);
    s.layer[0].step_x = 17'h0CCCC;
    s.layer[0].step_y = 17'h08000;
    s.layer[1] = make_layer(1, 64, 2, 1216, 0, 64, 2);
    s.layer[2] = make_layer(2, 40, 2, 300, 0, 100, 2);
    s.layer[2].step_x = 17'h08000;
    s.layer[2].step_y = 17'h08000;
    s.layer[3] = make_layer(3, 129, 2, 700, 0, 129, 2);
    apply_scene(s, 0);
    region[0] = strict_region(1216, 0, 1279, 1);
    region[1] = strict_region(0, 0, 1279, 1);
    region[2] = strict_region(1270, 0, 1279, 1);
    region[3] = strict_region(0, 0, 255, 1);
    region[4] = strict_region(300, 0, 399, 1);
    region[5] = strict_region(700, 0, 828, 1);
    for (int r = 0; r < 6; r++)
      note($sformatf("scale: region %0d expects %0d misses", r, region[r].limit));
    if (region[0].limit != 0 || region[2].limit != 0)
      fail("scale: the model itself misses at the right edge");
    program_regions(0, 5);
    set_pctrl(1, 1);

    // Deliver beats slower than the SRAM writes, with each burst right behind the last
    // The staging then never fills, so no beat may wait for RREADY. Layer 0 has most of the
    // bursts, which therefore often follow one of the same layer.
    u_slave.beat_gap = 2;
    held = u_axi_monitor.held_cycles;
    run_frames(1);
    u_slave.beat_gap = 0;
    held = u_axi_monitor.held_cycles - held;
    note($sformatf("scale: beats paced at one in three cycles waited %0d cycles for RREADY", held));
    if (held != 0)
      fail($sformatf("scale: RREADY low in %0d cycles with a beat offered below the SRAM write rate", held));
    check_regions(0, 5);
  endtask

  task automatic test_regions();
    scene_t s;
    int w;
    int h;
    int faulting;
    s = make_scene(128, 2, 24'h40_40_40);
    s.layer[0] = make_layer(0, 80, 2, 10, 0, 110, 2);
    s.layer[0].step_x = 17'h0BA2E;
    s.layer[0].step_y = 17'h0AAAA;
    s.layer[1] = make_layer(1, 48, 2, 60, 0, 48, 2);
    s.layer[2] = make_layer(2, 32, 1, 0, 1, 128, 1);
    s.layer[2].step_x = 17'h04000;
    s.layer[2].step_y = 17'h08000;
    apply_scene(s, 0);
    model.tol = 24'h0;
    w = s.width;
    h = s.height;

    // Regions: full frame, single pixels, random overlapping rectangles
    strict_regions(NUM_REGIONS);
    region[1] = strict_region(37, 1, 37, 1);
    region[2] = strict_region(w - 1, h - 1, w - 1, h - 1);
    region[4] = strict_region(0, 0, w - 1, h - 1);
    faulting = 0;
    for (int r = 0; r < NUM_REGIONS; r++) begin
      if (r % 4 == 1 && region[r].limit > 0) begin
        region[r].limit--;
        faulting++;
      end else if (r % 4 == 3 || r == 0) begin
        region[r].crc_ref ^= 32'h0000_0100;
        faulting++;
      end else if (r % 8 == 2) begin
        region[r].crc_check = 0;
      end
    end
    note($sformatf("regions: %0d regions, %0d set to fault", NUM_REGIONS, faulting));
    set_tol(24'h0);
    set_pctrl(1, 1);

    // Program every region in a frame whose pixels all miss, so that any decision would fault
    model.frame_change[u_scan.frame + 1] = 24'h01_00_00;
    queue_frames(1);
    wait_frame(u_scan.frame + 1, 20);
    for (int r = 0; r < NUM_REGIONS; r++) begin
      mark_region_write(r);
      u_lite.write(REGION + 16'(r * 32), {30'b0, region[r].crc_check, region[r].enable});
    end
    if (u_scan.phase != u_scan.VBLANK)
      fail("regions: the RCTRL writes ran past the vertical blanking");
    for (int r = 0; r < NUM_REGIONS; r++)
      write_region(r, region[r], 0);
    note($sformatf("regions: all regions written in frame %0d, scanout phase %0d", u_scan.frame, u_scan.phase));
    run_frames(0);
    if (flt_region !== '0)
      fail($sformatf("regions: flags set in the frame that wrote every region: %h", flt_region));
    check_regions(0, 7);

    // Read region 4 after the first line of the next frame has passed it, before its decision
    queue_frames(1);
    wait_pixel(u_scan.frame + 1, 0, w + 20);
    u_lite.read_check(REGION + 16'(4 * 32) + 16'h14, 32'(latched[4].count), 32'h001F_FFFF,
                      "COUNT of region 4 during a frame");
    u_lite.read_check(REGION + 16'(4 * 32) + 16'h18, latched[4].crc, 32'hFFFF_FFFF, "CRC of region 4 during a frame");
    if (u_scan.line != 0)
      fail("regions: the reads of region 4 ran past the first line");

    // Decide with the values written in the frame before
    run_frames(0);
    check_regions(0, NUM_REGIONS - 1, 0);
    for (int r = 0; r < 8; r++)
      u_lite.read_check(REGION + 16'(r * 32) + 16'h1C, {31'b0, flt_region[r] === 1'b1}, 32'h1,
                        $sformatf("RSTATUS of region %0d against its pin", r));
    if (flt_region[0] !== 1'b1 || flt_region[3] !== 1'b1)
      fail("regions: the regions with a wrong CRC_REF did not fault in the frame after their writes");
  endtask

  task automatic test_faults();
    scene_t s;
    logic [23:0] pixel;
    s = make_scene(128, 2, 24'h60_20_90);
    s.layer[0] = make_layer(0, 96, 2, 0, 0, 96, 2);
    s.layer[1] = make_layer(1, 32, 1, 64, 0, 64, 2);
    s.layer[1].step_x = 17'h08000;
    s.layer[1].step_y = 17'h08000;
    apply_scene(s, 0);
    model.tol = 24'h01_01_01;
    region[0] = strict_region(0, 0, 127, 1);
    region[0].crc_check = 0;
    region[1] = strict_region(32, 0, 63, 1);
    region[1].crc_check = 0;
    region[2] = strict_region(0, 1, 20, 1);
    region[3] = strict_region(90, 0, 110, 1);
    region[4] = strict_region(40, 1, 40, 1);
    region[4].crc_check = 0;
    region[5] = strict_region(30, 0, 105, 1);
    region[6] = strict_region(110, 0, 127, 0);
    region[7] = strict_region(0, 0, 20, 1);
    region[7].crc_check = 0;
    set_tol(24'h01_01_01);
    program_regions(0, 7);
    set_pctrl(1, 1);

    // Corrupted pixel out of tolerance, another changed within it
    pixel = model.scan_image[1 * s.width + 40];
    model.inject(u_scan.frame + 1, 40, 1, pixel ^ 24'h80_00_00);
    pixel = model.scan_image[1 * s.width + 100];
    pixel[15:8] = pixel[15:8] == 8'hFF ? 8'hFE : pixel[15:8] + 8'h01;
    model.inject(u_scan.frame + 1, 100, 1, pixel);
    note("faults: one pixel corrupted and one changed within tolerance in the next frame");
    run_frames(1);
    check_regions(0, 7);
    for (int r = 0; r < 8; r++)
      if ((flt_region[r] === 1'b1) != current[r].fault)
        fail($sformatf("faults: flag of region %0d is %b after the changed frame", r, flt_region[r]));
    if (flt_region[1] !== 1'b1 || flt_region[3] !== 1'b1 || flt_region[4] !== 1'b1)
      fail("faults: the regions around the changed pixels did not flag");
    if (flt_irq !== 1'b1)
      fail("faults: flt_irq not set");
    for (int r = 0; r < 8; r++)
      if (flt_region[r] === 1'b1)
        clear_fault(r);
    #500;
    if (flt_irq !== 1'b0 || flt_region !== '0)
      fail("faults: flags or flt_irq still set after clearing");

    // Frozen frame changed by a new background, interrupt disabled
    set_pctrl(1, 0);
    s.bg = 24'h61_20_90;
    apply_scene(s, 0);
    note("faults: background changed in the next frame");
    run_frames(1);
    check_regions(0, 7);
    if (u_flags.total_rises == 0)
      fail("faults: the changed background raised no flag");
    if (flt_irq !== 1'b0)
      fail("faults: flt_irq set while IRQ_EN is 0");
  endtask

  // AXI4-Lite outputs move only at the rising edge of clk_cfg_out
  // Every change is judged 10 ps after it happens, once the edge of its time step has been
  // recorded, so that the order of events inside one time step does not matter.
  localparam realtime LITE_EDGE_WINDOW = 1.0;

  bit      lite_timing_on = 0;
  int      lite_changes = 0;
  int      lite_changes_between = 0;
  realtime cfg_rise_time = 0;
  realtime lite_change_time = -1.0;
  logic [4:0] lite_settled = '0;

  always @(posedge clk_cfg_out)
    cfg_rise_time = $realtime;

  // Judge once for each time step that has a change
  always @(lite_awready or lite_wready or lite_arready or lite_bvalid or lite_bresp or lite_rvalid or lite_rdata
           or lite_rresp)
    if (lite_timing_on && $realtime != lite_change_time) begin
      lite_change_time = $realtime;
      fork
        judge_lite_change($realtime);
      join_none
    end

  function automatic logic [4:0] lite_handshake();
    return {lite_awready, lite_wready, lite_arready, lite_bvalid, lite_rvalid};
  endfunction

  function automatic string lite_outputs(logic [4:0] handshake);
    return $sformatf("awready %b wready %b arready %b bvalid %b rvalid %b", handshake[4], handshake[3],
                     handshake[2], handshake[1], handshake[0]);
  endfunction

  task automatic judge_lite_change(realtime when);
    #0.01;
    lite_changes++;
    if (when - cfg_rise_time > LITE_EDGE_WINDOW) begin
      lite_changes_between++;
      if (lite_changes_between <= 3)
        fail($sformatf("lite_timing: outputs changed %0.3f ns after the last rising edge of clk_cfg_out, from %s to %s",
                       when - cfg_rise_time, lite_outputs(lite_settled), lite_outputs(lite_handshake())));
    end
    lite_settled = lite_handshake();
  endtask

  // Accesses with every input moved a third of a period after the edge
  task automatic lite_timing_step();
    realtime period;
    logic [31:0] data;
    int n;
    @(posedge clk_cfg_out);
    period = $realtime;
    @(posedge clk_cfg_out);
    period = $realtime - period;
    u_lite.launch_delay = period / 3.0;
    lite_changes = 0;
    lite_changes_between = 0;
    lite_settled = lite_handshake();
    lite_timing_on = 1;
    note($sformatf("lite_timing: inputs move %0.2f ns after each rising edge of clk_cfg_out (period %0.2f ns)",
                   u_lite.launch_delay, period));

    // Write with its data, then read it back
    u_lite.write(BG, 32'h0012_3456);
    u_lite.read_check(BG, 32'h0012_3456, 32'h00FF_FFFF, "BG after a write");
    note("lite_timing: write and read done");

    // Write address alone, its data four cycles later
    u_lite.hold_data = 1;
    fork
      u_lite.write(BG, 32'h0065_4321);
    join_none
    repeat (4)
      @(posedge clk_cfg_out);
    u_lite.hold_data = 0;
    @(posedge clk_cfg_out);
    while (u_lite.busy)
      @(posedge clk_cfg_out);
    u_lite.read_check(BG, 32'h0065_4321, 32'h00FF_FFFF, "BG after a write whose data came late");
    note("lite_timing: write with late data done");

    // Responses held for four cycles, then taken
    u_lite.hold_response = 1;
    fork
      u_lite.write(LAYER + 16'h04, 32'h0123_4580);
    join_none
    for (n = 0; n < 100 && lite_bvalid !== 1'b1; n++)
      @(posedge clk_cfg_out);
    repeat (4)
      @(posedge clk_cfg_out);
    u_lite.hold_response = 0;
    @(posedge clk_cfg_out);
    while (u_lite.busy)
      @(posedge clk_cfg_out);
    u_lite.hold_response = 1;
    fork
      u_lite.read(LAYER + 16'h04, data);
    join_none
    for (n = 0; n < 100 && lite_rvalid !== 1'b1; n++)
      @(posedge clk_cfg_out);
    repeat (4)
      @(posedge clk_cfg_out);
    u_lite.hold_response = 0;
    @(posedge clk_cfg_out);
    while (u_lite.busy)
      @(posedge clk_cfg_out);
    if (data !== 32'h0123_4580)
      fail($sformatf("lite_timing: COLOR_BASE read %h after held responses, expected 01234580", data));
    note("lite_timing: held responses done");

    // Write and read valid together: the write first, the read returns its value
    u_lite.write_and_read(BG, 32'h0077_8899, data);
    if (data !== 32'h0077_8899)
      fail($sformatf("lite_timing: a read waiting with a write of BG returned %h", data));
    note("lite_timing: write and read together done");

    // Report
    @(posedge clk_cfg_out);
    #1;
    lite_timing_on = 0;
    u_lite.launch_delay = 1.0;
    if (lite_changes_between > 0)
      fail($sformatf("lite_timing: %0d of %0d output changes came between edges of clk_cfg_out",
                     lite_changes_between, lite_changes));
    else
      note($sformatf("lite_timing: passed, all %0d output changes at a rising edge of clk_cfg_out", lite_changes));
    u_lite.write(BG, 32'h0);
  endtask

  task automatic test_axi_stress();
    scene_t s;
    int v1;
    lite_timing_step();
    s = make_scene(256, 2, 24'h00_40_80);
    s.layer[0] = make_layer(0, 256, 3, 0, 0, 256, 2);
    s.layer[1] = make_layer(1, 128, 2, 64, 0, 192, 2);
    s.layer[1].step_x = 17'h0AAAA;
    s.layer[1].step_y = 17'h08000;
    s.layer[2] = make_layer(2, 200, 3, 30, 0, 200, 2);
    s.layer[3] = make_layer(3, 100, 2, 150, 1, 100, 1);
    apply_scene(s, 0);
    strict_regions(8);
    program_regions(0, 7);
    set_pctrl(1, 1);
    u_slave.ar_stall_pct = 30;
    u_slave.r_stall_pct = 25;
    queue_frames(2);

    // Error responses on two bursts of frame 0
    u_slave.error_bursts.push_back(u_slave.bursts_accepted + 5);
    u_slave.error_bursts.push_back(u_slave.bursts_accepted + 30);
    wait_frame(0, 20);
    disturb(1, "error responses armed");
    mark_not_judged(0);
    read_frames_in_blanking(1, v1);
    check_frames_window(0, 0, 0, v1);
    check_pstatus(4'b0100, 4'b0100, "after the error frame");
    u_lite.write(PSTATUS, 32'hF);
    run_frames(0);
    if (u_slave.error_beats_sent == 0)
      fail("axi_stress: no error beat was sent");
    check_regions(0, 7);
    check_pstatus(4'b0000, 4'b0111, "after a clean frame");
  endtask

  task automatic test_underrun();
    scene_t s;
    int v1;
    int start;
    s = make_scene(1024, 3, 24'h30_30_30);
    for (int k = 0; k < NUM_LAYERS; k++)
      s.layer[k] = make_layer(k, 1024, 4, 0, 0, 1024, 3);
    apply_scene(s, 0);
    strict_regions(8);
    program_regions(0, 7);
    set_pctrl(1, 1);
    queue_frames(2);

    // Let source lines 0 and 1 of frame 0 in, then withhold the rest of the frame
    start = u_axi_monitor.bursts;
    wait_frame(0);
    for (int n = 0; n < 20000 && u_axi_monitor.bursts - start < 2 * NUM_LAYERS * 32; n++)
      @(posedge tb_core_clk);
    u_slave.hold_ar = 1;
    disturb(1, "memory withheld after the first two source lines");
    mark_not_judged(0);
    wait_porch(0);
    u_slave.hold_ar = 0;
    read_frames_in_blanking(1, v1);
    check_frames_window(0, 0, 0, v1);
    check_pstatus(4'b0001, 4'b0001, "after the starved frame");
    u_lite.write(PSTATUS, 32'h1);
    run_frames(0);
    check_regions(0, 7);
    check_pstatus(4'b0000, 4'b0011, "after a clean frame");

    // Mode A: a frame 1,024 pixels short, its last line carrying 256 of 1,280
    s = make_scene(1280, 2, 24'h28_50_78);
    for (int k = 0; k < NUM_LAYERS; k++)
      s.layer[k] = make_layer(k, 1024, 4, 64 * k, 0, 1024, 2);
    apply_scene(s, 0);
    strict_regions(8);
    program_regions(0, 7);
    run_frames(1);
    short_then_judged(2, 256, "1,024 pixels short in mode A");

    // Mode B: a frame one line short
    s = make_scene(1024, 3, 24'h60_48_30);
    for (int k = 0; k < NUM_LAYERS; k++)
      s.layer[k] = make_layer(k, 1024, 4, 0, 0, 1024, 3);
    start_sources();
    apply_scene(s, 1);
    strict_regions(8);
    program_regions(0, 7);
    queue_frames(2);
    for (int n = 0; n < 200000 && !(rate_b && rate_ack === 1'b1); n++)
      @(posedge tb_pix_clk);
    settle_sources();
    run_frames(0);
    if (rate_applied !== 1'b1)
      fail("underrun: no switch to B");
    short_then_judged(2, -1, "one line short in mode B");
  endtask

  // A frame that ends with predictions left, which the next vsync aborts, then a frame that must be judged
  task automatic short_then_judged(int lines, int last_width, string what);
    int f;
    int value_before;
    int value_short;
    int value_after;
    f = u_scan.frame + 1;
    forced_class[f] = MAYBE;
    u_scan.short_frame = f;
    u_scan.short_vblank = u_scan.vblank;
    u_scan.short_height = lines;
    u_scan.short_last_width = last_width;
    note($sformatf("underrun: frame %0d %s, frame %0d must be judged", f, what, f + 1));
    queue_frames(3);
    read_frames_in_blanking(f, value_before);
    read_frames_in_blanking(f + 1, value_short);
    check_frames_window(f, f, value_before, value_short);
    check_pstatus(4'b0010, 4'b1011, $sformatf("after the frame %s", what));
    u_lite.write(PSTATUS, 32'hF);
    read_frames_in_blanking(f + 2, value_after);
    if (((value_after - value_short) & 16'hFFFF) != 1)
      fail($sformatf("underrun: frame %0d after the frame %s was not judged (FRAMES %0d, then %0d)", f + 1, what,
                     value_short, value_after));
    run_frames(0);
    u_scan.short_frame = -1;
    u_scan.short_last_width = -1;
    check_regions(0, 7);
    check_pstatus(4'b0000, 4'b1111, $sformatf("after the frame that followed the frame %s", what));
  endtask

  task automatic test_reset_core();
    scene_t s;
    s = make_scene(512, 2, 24'h50_50_50);
    for (int k = 0; k < NUM_LAYERS; k++)
      s.layer[k] = make_layer(k, 512, 3, 0, 0, 512, 2);
    apply_scene(s, 0);
    strict_regions(8);
    program_regions(0, 7);
    set_pctrl(1, 1);
    queue_frames(2);

    // Hold beats during the prefetch, then hold an address with many bursts outstanding
    wait_frame(0, 10);
    for (int n = 0; n < 4000 && u_axi_monitor.outstanding < 2; n++)
      @(posedge tb_core_clk);
    u_slave.hold_r = 1;
    for (int n = 0; n < 4000 && u_axi_monitor.outstanding < 15; n++)
      @(posedge tb_core_clk);
    u_slave.hold_ar = 1;
    for (int n = 0; n < 4000 && axi_arvalid !== 1'b1; n++)
      @(posedge tb_core_clk);
    if (axi_arvalid !== 1'b1)
      fail("reset_core: no address waiting before the reset");
    @(posedge tb_core_clk);
    #1;
    rst_core_n = 0;
    disturb(1, $sformatf("core reset with %0d bursts outstanding and an address waiting",
                         u_axi_monitor.outstanding));
    repeat (40)
      @(posedge tb_core_clk);

    // Answer the address and the owed beats in the first cycle after release
    #0.5;
    u_slave.hold_ar = 0;
    u_slave.hold_r = 0;
    #0.5;
    rst_core_n = 1;
    note("reset_core: released");
    run_frames(0);
    check_regions(0, 7);
    if (u_axi_monitor.outstanding != 0)
      fail($sformatf("reset_core: %0d bursts still outstanding at the end", u_axi_monitor.outstanding));
  endtask

  logic [31:0] reset_data;

  task automatic pix_reset_case(int frame, int line, int cycles);
    logic [31:0] data;
    region_t g;
    bit missed;

    // Last region write before the reset
    wait_pixel(frame, line, 0);
    g = region[3];
    g.limit = g.limit + 5;
    write_region(3, g);
    wait_pixel(frame, line, 100);

    // Let a long reset meet a pixel-space read already in the pixel side
    if (cycles > 50) begin
      int reads;
      reads = u_lite_monitor.address_reads;
      fork
        u_lite.read(TOL, reset_data, ANY);
      join_none
      while (u_lite_monitor.address_reads == reads)
        @(posedge clk_cfg_out);
      repeat (2)
        @(posedge clk_cfg_out);
    end
    @(posedge tb_pix_clk);
    #1;
    rst_pix_n = 0;
    disturb(1, $sformatf("pixel reset of %0d cycles", cycles));
    if (cycles > 50)
      fork
        begin
          repeat (30)
            @(posedge tb_pix_clk);
          u_lite.read(TOL, reset_data, SLVERR);
          u_lite.read_check(ID, ID_VALUE, 32'hFFFF_FFFF, "ID during the pixel reset");
        end
      join_none
    repeat (cycles)
      @(posedge tb_pix_clk);
    #1;
    rst_pix_n = 1;

    // Access in the first cycle after release
    u_lite.read(TOL, data, ANY);
    note($sformatf("reset_pix: read at release answered %0d", u_lite.last_resp));
    if (u_lite.last_resp == OKAY && data[23:0] !== 24'h02_02_02 && data[23:0] !== model.tol)
      fail($sformatf("reset_pix: TOL read %h right after the pixel reset", data));

    // A one-cycle reset may be missed, a longer one resets the whole pixel space
    repeat (20)
      @(posedge tb_pix_clk);
    u_lite.read(PCTRL, data);
    missed = cycles < 2 && data[0] === 1'b1;
    if (missed) begin
      note("reset_pix: the one-cycle reset was missed");
      u_lite.read_check(REGION + 16'(3 * 32) + 16'h0C, 32'(region[3].limit), 32'h001F_FFFF,
                        "LIMIT of region 3 after a missed reset");
      return;
    end
    u_lite.read_check(TOL, 32'h0002_0202, 32'h00FF_FFFF, "TOL after the pixel reset");
    u_lite.read_check(PCTRL, 32'h0, 32'h3, "PCTRL after the pixel reset");
    u_lite.read_check(REGION + 16'(3 * 32) + 16'h0C, 32'h0, 32'h001F_FFFF, "LIMIT of region 3 after the pixel reset");
    u_lite.read_check(REGION + 16'(3 * 32), 32'h0, 32'h3, "RCTRL of region 3 after the pixel reset");
    if (flt_region !== '0)
      fail("reset_pix: flags set after the pixel reset");
    program_after_pixel_reset();
  endtask

  // Forget the pixel space and program the checker again
  task automatic program_after_pixel_reset();
    for (int r = 0; r < NUM_REGIONS; r++) begin
      region[r].enable = 0;
      latched[r] = '{default: 0};
      latched_known[r] = 1;
      decided[r] = 0;
      may_decide[r] = 0;
    end
    model.check_en = 0;
    model.tol = 24'h02_02_02;
    u_flags.irq_en = 0;
    strict_regions(6);
    program_regions(0, 5);
    set_pctrl(1, 1);
  endtask

  // Pixel reset from the blanking, with the start of frame waiting, to the middle of line 0
  task automatic pix_reset_into_line(int frame);
    wait_frame(frame, 1500);
    @(posedge tb_pix_clk);
    #1;
    rst_pix_n = 0;
    disturb(1, "pixel reset from the blanking into line 0");
    wait_pixel(frame, 0, model.scene.width / 2);
    @(posedge tb_pix_clk);
    #1;
    rst_pix_n = 1;

    // The tap must wait for the next vsync, so the rest of the frame raises no error
    wait_pixel(frame, 1, 40);
    check_pstatus(4'b0000, 4'b1111, "after a pixel reset that ended inside a line");
    if (flt_region !== '0)
      fail("reset_pix: flags set after the pixel reset");
    program_after_pixel_reset();
  endtask

  task automatic test_reset_pix();
    scene_t s;
    s = make_scene(256, 4, 24'h70_10_10);
    s.layer[0] = make_layer(0, 256, 4, 0, 0, 256, 4);
    s.layer[1] = make_layer(1, 128, 2, 32, 0, 192, 4);
    s.layer[1].step_x = 17'h0AAAA;
    s.layer[1].step_y = 17'h04000;
    apply_scene(s, 0);
    strict_regions(6);
    program_regions(0, 5);
    set_pctrl(1, 1);

    // Start with a frame whose first pixel comes before its start of frame can be ready
    u_scan.short_frame = 0;
    mark_not_judged(0);
    queue_frames(3);
    wait_frame(1, 10);
    check_pstatus(4'b0000, 4'b1111, "after a frame that began before its start of frame");

    // Resets of the pixel domain alone
    pix_reset_into_line(1);
    pix_reset_case(1, 2, 1);
    pix_reset_case(1, 3, 100);
    run_frames(0);
    check_regions(0, 5);
    check_pstatus(4'b0000, 4'b1111, "after the judged frame");
  endtask

  logic [31:0] owed_data;
  bit          owed_valid;

  task automatic test_reset_cfg();
    scene_t s;
    u_scan.last_hblank = 64;
    s = make_scene(256, 2, 24'h22_44_66);
    s.layer[0] = make_layer(0, 256, 2, 0, 0, 256, 2);
    s.layer[1] = make_layer(1, 64, 2, 100, 0, 128, 2);
    s.layer[1].step_x = 17'h08000;
    apply_scene(s, 1);
    strict_regions(6);
    program_regions(0, 5);
    set_pctrl(1, 1);
    queue_frames(2);
    wait_frame(1);
    if (rate_applied !== 1'b1)
      fail("reset_cfg: not in mode B");
    settle_sources();

    // Owed read response when the reset comes
    // A response already valid must complete as given, one not yet valid ends with SLVERR.
    wait_pixel(1, 0, 20);
    u_lite.hold_response = 1;
    fork
      u_lite.read(BG, owed_data, ANY);
    join_none
    while (u_lite_monitor.address_reads == u_lite_monitor.read_responses)
      @(posedge clk_cfg_out);
    repeat (2)
      @(posedge clk_cfg_out);
    #1;
    owed_valid = lite_rvalid === 1'b1;
    rst_cfg_n = 0;
    note($sformatf("reset_cfg: configuration reset with a read response owed, RVALID %b", owed_valid));
    repeat (20)
      @(posedge clk_cfg_out);
    #1;
    rst_cfg_n = 1;
    repeat (4)
      @(posedge clk_cfg_out);
    u_lite.hold_response = 0;
    while (u_lite.busy)
      @(posedge clk_cfg_out);
    check_owed_read({8'b0, s.bg}, "read of BG owed at the reset");

    // Read in the first cycle after release
    @(posedge clk_cfg_out);
    #1;
    rst_cfg_n = 0;
    note("reset_cfg: configuration reset, then a read in the first cycle after release");
    repeat (20)
      @(posedge clk_cfg_out);
    @(posedge clk_cfg_out);
    #1;
    rst_cfg_n = 1;
    u_lite.start_now = 1;
    u_lite.read_check(ID, ID_VALUE, 32'hFFFF_FFFF, "ID in the first cycle after the configuration reset");

    // Programmed copies reloaded from the applied ones, applied rate kept
    u_lite.read_check(COMMIT, 32'h0, 32'h1, "COMMIT after the configuration reset");
    check_programmed(s, 1, "after the configuration reset");
    u_lite.read_check(STATUS, 32'h1, 32'h1, "STATUS.RATE_APPLIED after the configuration reset");
    u_lite.read_check(TOL, {8'b0, model.tol}, 32'h00FF_FFFF, "TOL kept");
    if (rate_applied !== 1'b1)
      fail("reset_cfg: rate_applied changed");
    walk_layer_registers();
    run_frames(0);
    check_regions(0, 5);

    // Responses and a write cut by the reset
    reset_with_read_valid();
    reset_with_write_response_valid();
    reset_between_address_and_data();

    // An ordinary commit after the reset, in mode B and then in mode A
    s = make_scene(256, 2, 24'h31_62_93);
    s.layer[0] = make_layer(0, 256, 2, 0, 0, 256, 2);
    s.layer[1] = make_layer(1, 64, 2, 100, 0, 128, 2);
    s.layer[1].step_x = 17'h08000;
    s.layer[2] = make_layer(2, 48, 2, 20, 0, 48, 2);
    commit_after_reset(s, 1);
    cut_pixel_accesses("B");
    s = make_scene(320, 2, 24'h70_58_40);
    s.layer[0] = make_layer(0, 96, 2, 200, 0, 96, 2);
    s.layer[1] = make_layer(1, 320, 2, 0, 0, 320, 2);
    s.layer[3] = make_layer(3, 80, 1, 10, 1, 160, 1);
    s.layer[3].step_x = 17'h08000;
    commit_after_reset(s, 0);
    cut_pixel_accesses("A");
  endtask

  // Pixel-space accesses cut by a two-cycle configuration reset, each followed at once by a read
  // The cut request still runs to its end in the pixel side, so the read right after the release
  // meets a busy bridge if the request has not returned by then. Cuts later than four cycles
  // after the handshake are left out, because the read that follows could then be cut as well.
  task automatic cut_pixel_accesses(string mode);
    logic [15:0] spare;
    int cuts;
    spare = REGION + 16'((NUM_REGIONS - 1) * 32) + 16'h10;
    cuts = u_lite_monitor.cut_count;
    for (int delay = 0; delay <= 4; delay++)
      for (int kind = 0; kind < 2; kind++) begin
        int taken;
        taken = u_lite_monitor.address_reads + u_lite_monitor.data_writes;
        fork
          if (kind == 0)
            u_lite.read(TOL, owed_data, ANY);
          else
            u_lite.write(spare, 32'(delay), ANY);
        join_none
        while (u_lite_monitor.address_reads + u_lite_monitor.data_writes == taken)
          @(posedge clk_cfg_out);
        repeat (delay)
          @(posedge clk_cfg_out);
        #1;
        rst_cfg_n = 0;
        repeat (2)
          @(posedge clk_cfg_out);
        #1;
        rst_cfg_n = 1;
        u_lite.start_now = 1;
        u_lite.read_check(TOL, {8'b0, model.tol}, 32'h00FF_FFFF,
                          $sformatf("TOL right after a pixel-space %s cut %0d cycles in", kind ? "write" : "read",
                                    delay));
      end
    note($sformatf("reset_cfg: %0d pixel-space accesses cut in mode %s", u_lite_monitor.cut_count - cuts, mode));
    if (u_lite_monitor.cut_count == cuts)
      fail($sformatf("reset_cfg: no pixel-space access was cut in mode %s", mode));
  endtask

  // Outcome of a read that a configuration reset met
  task automatic check_owed_read(logic [31:0] expected, string what);
    note($sformatf("reset_cfg: %s answered %0d with %h", what, u_lite.last_resp, owed_data));
    if (u_lite.last_resp == OKAY) begin
      if (owed_data !== expected)
        fail($sformatf("reset_cfg: %s read %h with OKAY, expected %h", what, owed_data, expected));
    end else if (u_lite.last_resp == SLVERR) begin
      if (owed_valid)
        fail($sformatf("reset_cfg: %s was valid at the reset but ended with SLVERR", what));
      if (owed_data !== 32'h0)
        fail($sformatf("reset_cfg: %s read %h with SLVERR, expected 0", what, owed_data));
    end else begin
      fail($sformatf("reset_cfg: %s answered %0d", what, u_lite.last_resp));
    end
  endtask

  task automatic cfg_reset_pulse(int cycles, string why);
    @(posedge clk_cfg_out);
    #1;
    rst_cfg_n = 0;
    note($sformatf("reset_cfg: configuration reset %s", why));
    repeat (cycles)
      @(posedge clk_cfg_out);
    #1;
    rst_cfg_n = 1;
  endtask

  // Read programmed copies back against a scene and a rate, reporting the first few that differ
  task automatic check_programmed(scene_t s, bit rate, string when);
    logic [15:0] address [$];
    logic [31:0] expected [$];
    logic [31:0] mask [$];
    string wrong;
    int mismatches;
    address = '{CTRL, ACTIVE, BG};
    expected = '{{31'b0, rate}, {5'b0, 11'(s.height), 5'b0, 11'(s.width)}, {8'b0, s.bg}};
    mask = '{32'h1, 32'h07FF_07FF, 32'h00FF_FFFF};
    for (int k = 0; k < NUM_LAYERS; k++)
      for (int n = 0; n < 9; n++) begin
        address.push_back(LAYER + 16'(k * 64 + 4 * n));
        expected.push_back(layer_word(s.layer[k], n));
        mask.push_back(layer_mask(n));
      end
    wrong = "";
    mismatches = 0;
    foreach (address[m]) begin
      logic [31:0] data;
      u_lite.read(address[m], data);
      if (((data ^ expected[m]) & mask[m]) != 0) begin
        mismatches++;
        if (mismatches <= 4)
          wrong = {wrong, $sformatf(" %h read %h expected %h;", address[m], data & mask[m], expected[m] & mask[m])};
      end
    end
    if (mismatches > 0)
      fail($sformatf("%s: %0d of %0d programmed registers differ from the applied setup %s:%s", test, mismatches,
                     address.size(), when, wrong));
    else
      note($sformatf("%s: programmed copies read back %s", test, when));
  endtask

  // Read response valid and held by the master when the reset comes
  task automatic reset_with_read_valid();
    int n;
    u_lite.write(BG, 32'h0013_5700);
    u_lite.hold_response = 1;
    fork
      u_lite.read(BG, owed_data, ANY);
    join_none
    for (n = 0; n < 200 && lite_rvalid !== 1'b1; n++)
      @(posedge clk_cfg_out);
    if (lite_rvalid !== 1'b1)
      fail("reset_cfg: no read response before the reset");
    repeat (2)
      @(posedge clk_cfg_out);
    owed_valid = 1;
    cfg_reset_pulse(20, "with RVALID high and RREADY low");
    repeat (4)
      @(posedge clk_cfg_out);
    u_lite.hold_response = 0;
    while (u_lite.busy)
      @(posedge clk_cfg_out);
    check_owed_read(32'h0013_5700, "read of BG held over the reset");
  endtask

  // Write response valid and held by the master when the reset comes
  task automatic reset_with_write_response_valid();
    int n;
    u_lite.hold_response = 1;
    fork
      u_lite.write(BG, 32'h0024_6800, OKAY);
    join_none
    for (n = 0; n < 200 && lite_bvalid !== 1'b1; n++)
      @(posedge clk_cfg_out);
    if (lite_bvalid !== 1'b1)
      fail("reset_cfg: no write response before the reset");
    repeat (2)
      @(posedge clk_cfg_out);
    cfg_reset_pulse(20, "with BVALID high and BREADY low");
    repeat (4)
      @(posedge clk_cfg_out);
    u_lite.hold_response = 0;
    while (u_lite.busy)
      @(posedge clk_cfg_out);
    note($sformatf("reset_cfg: write held over the reset answered %0d", u_lite.last_resp));
  endtask

  // Reset after the write address and before its data
  task automatic reset_between_address_and_data();
    int n;
    int writes;
    writes = u_lite_monitor.address_writes;
    u_lite.hold_data = 1;
    fork
      u_lite.write(BG, 32'h0035_7900, SLVERR);
    join_none
    for (n = 0; n < 200 && u_lite_monitor.address_writes == writes; n++)
      @(posedge clk_cfg_out);
    if (u_lite_monitor.address_writes == writes)
      fail("reset_cfg: the write address was not taken");
    repeat (2)
      @(posedge clk_cfg_out);
    cfg_reset_pulse(20, "between a write address and its data");
    repeat (4)
      @(posedge clk_cfg_out);
    if (lite_bvalid === 1'b1)
      fail("reset_cfg: write response given before the W beat");
    u_lite.hold_data = 0;
    while (u_lite.busy)
      @(posedge clk_cfg_out);
    note($sformatf("reset_cfg: write cut between address and data answered %0d", u_lite.last_resp));
    u_lite.read_check(ID, ID_VALUE, 32'hFFFF_FFFF, "ID after the cut write");
  endtask

  // Configure, reset the configuration alone, then move one layer and commit as a driver does
  task automatic commit_after_reset(scene_t s, bit rate);
    int first;
    int switches;
    int value_before;
    int value_after;
    apply_scene(s, rate);
    strict_regions(6);
    program_regions(0, 5);
    if (rate != rate_b) begin
      start_sources();
      queue_frames(2);
      for (int n = 0; n < 200000 && !(rate_b == rate && rate_ack === rate); n++)
        @(posedge tb_pix_clk);
      settle_sources();
      run_frames(0);
    end else begin
      run_frames(1);
    end
    if (rate_applied !== rate)
      fail($sformatf("reset_cfg: not in mode %s before the reset", rate ? "B" : "A"));

    // Reset the configuration alone between frames
    switches = switch_count;
    cfg_reset_pulse(20, $sformatf("alone in mode %s", rate ? "B" : "A"));
    u_lite.read_check(COMMIT, 32'h0, 32'h1, "COMMIT after the configuration reset");
    check_programmed(s, rate, $sformatf("after the configuration reset in mode %s", rate ? "B" : "A"));

    // Move layer 1 by 16 pixels and commit only that
    s.layer[1].dst_x = s.layer[1].dst_x + 11'd16;
    build_images(s);
    strict_regions(6);
    program_regions(0, 5);
    u_lite.write(LAYER + 16'(64 + 16'h14), layer_word(s.layer[1], 5));
    u_lite.write(COMMIT, 32'h1);
    first = u_scan.frame + 1;
    commit_due = first;
    queue_frames(2);
    read_frames_in_blanking(first, value_before);
    read_frames_in_blanking(first + 1, value_after);
    check_frames_window(first, first, value_before, value_after);
    run_frames(0);
    if (switch_count != switches || rate_applied !== rate)
      fail($sformatf("reset_cfg: the commit after the configuration reset switched the rate to %s",
                     rate_b ? "B" : "A"));
    u_lite.read_check(STATUS, {30'b0, 1'b0, rate}, 32'h3, "STATUS after the commit that followed the reset");
    check_programmed(s, rate, "after the commit that followed the reset");
    check_regions(0, 5);
    check_pstatus(4'b0000, 4'b1111, $sformatf("after the commit that followed the reset in mode %s", rate ? "B" : "A"));
    settle_sources();
  endtask

  // Write every layer register with its own value, write another register, and read them all back
  task automatic walk_layer_registers();
    logic [31:0] value [NUM_LAYERS * 9];
    logic [31:0] mask [9];
    logic [31:0] other [2];
    mask = '{32'h0000_0001, 32'hFFFF_FF80, 32'hFFFF_FF80, 32'hFF80_FF80, 32'h07FF_07FF, 32'h07FF_07FF,
             32'h07FF_07FF, 32'h0001_FFFF, 32'h0001_FFFF};
    other = '{32'h0000_0000, 32'hFFFF_FFFF};
    for (int n = 0; n < NUM_LAYERS * 9; n++) begin
      value[n] = rand32() & mask[n % 9];
      u_lite.write(LAYER + 16'(64 * (n / 9) + 4 * (n % 9)), value[n]);
    end
    foreach (other[m]) begin
      u_lite.write(BG, other[m]);
      for (int n = 0; n < NUM_LAYERS * 9; n++)
        u_lite.read_check(LAYER + 16'(64 * (n / 9) + 4 * (n % 9)), value[n], 32'hFFFF_FFFF,
                          $sformatf("layer %0d register %0d after a write of %h elsewhere", n / 9, n % 9, other[m]));
    end
    note($sformatf("%s: %0d layer registers written and read back twice", test, NUM_LAYERS * 9));
  endtask

  // Back-to-back accesses while the rate switches
  bit traffic_on = 0;
  int traffic_count = 0;

  task automatic background_traffic();
    logic [15:0] spare;
    spare = REGION + 16'((NUM_REGIONS - 1) * 32);
    while (traffic_on) begin
      traffic_count++;
      u_lite.read_check(ID, ID_VALUE, 32'hFFFF_FFFF, "ID under traffic");
      u_lite.write(spare + 16'h10, 32'(traffic_count));
      u_lite.read_check(spare + 16'h10, 32'(traffic_count), 32'hFFFF_FFFF, "spare CRC_REF under traffic");
      u_lite.write(BG, {8'b0, model.scene.bg});
      u_lite.read_check(BG, {8'b0, model.scene.bg}, 32'h00FF_FFFF, "BG under traffic");
    end
  endtask

  // Run traffic from a commit until the switch has settled
  task automatic switch_with_traffic(bit rate, int frames);
    traffic_on = 1;
    fork
      background_traffic();
    join_none
    u_lite.write(CTRL, {31'b0, rate});
    u_lite.write(COMMIT, 32'h1);
    u_scan.switch_next = 1;
    queue_frames(frames);
    note($sformatf("rate_switch: %s committed", rate ? "B" : "A"));
    for (int n = 0; n < 200000 && !(rate_b == rate && rate_ack == rate); n++)
      @(posedge tb_pix_clk);
    #2000;
    traffic_on = 0;
    while (u_lite.busy)
      @(posedge tb_pix_clk);
  endtask

  task automatic test_rate_switch();
    scene_t s;
    u_scan.last_hblank = 64;
    s = make_scene(256, 2, 24'h33_66_99);
    s.layer[0] = make_layer(0, 256, 2, 0, 0, 256, 2);
    s.layer[1] = make_layer(1, 128, 2, 64, 0, 128, 2);
    apply_scene(s, 0);
    strict_regions(6);
    program_regions(0, 5);
    set_pctrl(1, 1);

    // A to B at the first frame, then B to A, committed in the frame before
    switch_with_traffic(1, 4);
    if (switch_frame != 0 || rate_applied !== 1'b1)
      fail("rate_switch: no switch to B at frame 0");
    u_lite.read_check(STATUS, 32'h3, 32'h3, "STATUS while switching to B");
    settle_sources();
    wait_frame(1, 10);
    u_lite.read_check(STATUS, 32'h1, 32'h3, "STATUS in B");
    wait_pixel(1, 0, 10);
    start_sources();
    switch_with_traffic(0, 0);
    if (switch_frame != 2 || rate_applied !== 1'b0)
      fail("rate_switch: no switch back to A at frame 2");
    settle_sources();
    run_frames(0);
    u_lite.read_check(STATUS, 32'h0, 32'h3, "STATUS after the switch back");
    check_regions(0, 5);
    note($sformatf("rate_switch: %0d traffic rounds, shortest clk_cfg_out phase %0.3f ns", traffic_count,
                   u_clock_monitor.shortest));
    vsync_during_drain();
    rate_sweep();
    drain_cases();
    switch_abort_step();
  endtask

  // A vsync while the block drains before a switch starts nothing
  // Read data is withheld from the start of the frame before the switch, so the core stays busy
  // through the next vsync. CTRL.RATE points back at the applied rate over that vsync only, so
  // that a vsync taken for a frame boundary would skip a frame there.
  task automatic vsync_during_drain();
    int f;
    f = u_scan.frame + 1;
    mark_not_judged(f);
    mark_not_judged(f + 1);
    mark_not_judged(f + 2);
    queue_frames(1);
    wait_frame(f);
    u_slave.hold_r = 1;
    u_lite.write(CTRL, 32'h1);
    u_lite.write(COMMIT, 32'h1);
    u_scan.switch_next = 1;
    u_scan.switch_limit = 2000;
    queue_frames(1);
    note($sformatf("rate_switch: read data withheld from frame %0d, switch to B committed", f));

    // Move CTRL.RATE back to A for the vsync of frame f + 2
    wait_frame(f + 1, 300);
    u_lite.read_check(STATUS, 32'h2, 32'h3, "STATUS while draining for B");
    u_lite.write(CTRL, 32'h0);
    u_scan.switch_maybe = 1;
    queue_frames(1);
    wait_frame(f + 2, 40);
    u_scan.switch_limit = 20000;
    check_pstatus(4'b0000, 4'b1000, "after a vsync during the drain");
    u_lite.read_check(COMMIT, 32'h1, 32'h1, "COMMIT after a vsync during the drain");
    u_lite.read_check(STATUS, 32'h2, 32'h3, "STATUS after a vsync during the drain");

    // Let the drain finish into B and judge the first frame there
    u_lite.write(CTRL, 32'h1);
    start_sources();
    u_slave.hold_r = 0;
    for (int n = 0; n < 200000 && !(rate_b && rate_ack === 1'b1); n++)
      @(posedge tb_pix_clk);
    if (!rate_b || switch_frame != f + 2)
      fail($sformatf("rate_switch: the drained switch did not reach B in frame %0d", f + 2));
    settle_sources();
    finish_frames();
    run_frames(1);
    u_lite.read_check(STATUS, 32'h1, 32'h3, "STATUS after the drained switch");
    u_lite.read_check(COMMIT, 32'h0, 32'h1, "COMMIT after the drained switch");
    check_pstatus(4'b0000, 4'b1011, "after the frame that followed the drained switch");
    check_regions(0, 5);

    // Return to A
    start_sources();
    u_lite.write(CTRL, 32'h0);
    u_lite.write(COMMIT, 32'h1);
    u_scan.switch_next = 1;
    queue_frames(2);
    for (int n = 0; n < 200000 && !(!rate_b && rate_ack === 1'b0); n++)
      @(posedge tb_pix_clk);
    settle_sources();
    run_frames(0);
    if (rate_applied !== 1'b0)
      fail("rate_switch: no switch back to A after the drained switch");
    check_pstatus(4'b0000, 4'b1011, "back in A after the drained switch");
  endtask

  // Rate switch disturbed during its drain
  // Read data is withheld from the frame before the switch, so the drain lasts until the bench
  // lets it go. While the block drains, CTRL.RATE is moved back to the applied rate, by a write
  // without COMMIT or by a configuration reset alone. The switch already started must still
  // reach the committed rate.
  bit undisturbed = 0;
  bit expect_start_rate = 0;

  function automatic string rate_name(bit rate);
    return rate ? "B" : "A";
  endfunction

  // Switch without disturbance and let the first frame in the new rate pass
  task automatic reach_rate(bit rate);
    if (rate_b == rate)
      return;
    start_sources();
    u_lite.write(CTRL, {31'b0, rate});
    u_lite.write(COMMIT, 32'h1);
    u_scan.switch_next = 1;
    queue_frames(2);
    finish_frames();
    if (rate_b != rate)
      fail($sformatf("%s: no switch to %s before the drain case", test, rate_name(rate)));
    u_lite.write(PSTATUS, 32'hF);
    settle_sources();
  endtask

  task automatic drain_case(bit rate, bit by_reset);
    string what;
    bit start;
    bit expected;
    int f;
    int frames_before;
    int frames_after;
    logic [31:0] value;
    undisturbed = $test$plusargs("undisturbed");
    expect_start_rate = $test$plusargs("expect_start_rate");
    start = !rate;
    expected = expect_start_rate ? start : rate;
    what = $sformatf("%s: %s to %s with %s", test, rate_name(start), rate_name(rate),
                     undisturbed ? "an undisturbed drain" : (by_reset ? "a configuration reset during the drain"
                     : "CTRL.RATE written back during the drain"));
    reach_rate(start);

    // Commit the switch in a frame whose read data is withheld
    f = u_scan.frame + 1;
    mark_not_judged(f);
    mark_not_judged(f + 1);
    queue_frames(1);
    wait_frame(f);
    u_slave.hold_r = 1;
    u_lite.write(CTRL, {31'b0, rate});
    u_lite.write(COMMIT, 32'h1);
    u_scan.switch_next = 1;
    u_scan.switch_limit = 4000;
    queue_frames(1);
    note($sformatf("%s, read data withheld from frame %0d", what, f));

    // Disturb the drain
    wait_frame(f + 1, 300);
    u_lite.read_check(STATUS, {30'b0, 1'b1, start}, 32'h3, "STATUS while draining");
    if (rate_applied !== start)
      fail($sformatf("%s: rate_applied is %b before the drain was disturbed", what, rate_applied));
    if (!undisturbed && !by_reset) begin
      u_lite.write(CTRL, {31'b0, start});
      u_lite.read_check(CTRL, {31'b0, start}, 32'h1, "CTRL written back during the drain");
      u_lite.read_check(COMMIT, 32'h1, 32'h1, "COMMIT after CTRL.RATE was written back");
    end
    if (!undisturbed && by_reset) begin
      @(posedge clk_cfg_out);
      #1;
      rst_cfg_n = 0;
      repeat (4)
        @(posedge clk_cfg_out);
      #1;
      rst_cfg_n = 1;
      u_lite.start_now = 1;
      u_lite.read_check(CTRL, {31'b0, expected}, 32'h1, "CTRL in the first cycle after the configuration reset");
      u_lite.read_check(COMMIT, 32'h0, 32'h1, "COMMIT after the configuration reset");
    end
    u_lite.read_check(STATUS, {30'b0, 1'b1, start}, 32'h3, "STATUS after the drain was disturbed");
    if (rate_applied !== start)
      fail($sformatf("%s: the drain ended before it was disturbed", what));
    start_sources();
    note($sformatf("%s: disturbed with rate_applied still %s, read data released", what, rate_name(start)));
    u_slave.hold_r = 0;

    // End of the switch, ahead of the first frame in the new rate
    finish_frames();
    u_scan.switch_limit = 20000;
    if (rate_applied !== expected) begin
      fail($sformatf("%s: the switch ended with rate_applied %b and rate_ack %b, expected %s", what,
                     rate_applied, rate_ack, rate_name(expected)));
      read_value(STATUS, value);
      note($sformatf("%s: STATUS %b at the end of the switch frame", what, value[1:0]));
      read_value(COMMIT, value);
      note($sformatf("%s: COMMIT %b at the end of the switch frame", what, value[0]));
      read_value(CTRL, value);
      note($sformatf("%s: CTRL.RATE %b at the end of the switch frame", what, value[0]));
    end else begin
      if (rate_ack !== expected)
        fail($sformatf("%s: rate_ack has not followed rate_applied", what));
      u_lite.read_check(STATUS, {30'b0, 1'b1, expected}, 32'h3, "STATUS before the first frame in the new rate");
      u_lite.read_check(COMMIT, by_reset && !undisturbed ? 32'h0 : 32'h1, 32'h1,
                        "COMMIT before the first frame in the new rate");

      // Take the restored CTRL.RATE back out of the pending commit, so that no second switch follows
      if (!undisturbed && !by_reset)
        u_lite.write(CTRL, {31'b0, expected});
    end
    u_lite.write(PSTATUS, 32'hF);
    settle_sources();

    // Judge the frames that follow
    read_value(FRAMES, value);
    frames_before = int'(value[15:0]);
    run_frames(2);
    read_value(FRAMES, value);
    frames_after = int'(value[15:0]);
    check_frames_window(f + 2, f + 2, frames_before, frames_after);
    if (rate_applied !== expected)
      fail($sformatf("%s: rate_applied is %b after the frames that followed the switch", what, rate_applied));
    u_lite.read_check(STATUS, {31'b0, expected}, 32'h3, "STATUS after the frames that followed the switch");
    u_lite.read_check(COMMIT, 32'h0, 32'h1, "COMMIT after the frames that followed the switch");
    // Check CTRL.RATE, which a configuration reset during the drain reloads from the rate the switch reaches
    read_value(CTRL, value);
    note($sformatf("%s: CTRL.RATE %b after the frames that followed the switch", what, value[0]));
    if (value[0] !== expected)
      fail($sformatf("%s: CTRL.RATE reads %b, expected %b", what, value[0], expected));
    check_pstatus(4'b0000, 4'b1111, "after the frames that followed the switch");
    check_regions(0, 5);
    if (flt_region !== '0 || flt_irq !== 1'b0)
      fail($sformatf("%s: flags %h, flt_irq %b after the frames that followed the switch", what, flt_region,
                     flt_irq));
    note($sformatf("%s: frames %0d to %0d judged in %s, FRAMES %0d to %0d", what, f + 2, u_scan.frame,
                   rate_name(rate_b), frames_before, frames_after));
  endtask

  // Program a scene that both rates show, with regions over it
  task automatic drain_setup();
    scene_t s;
    s = make_scene(256, 2, 24'h44_22_88);
    s.layer[0] = make_layer(0, 256, 2, 0, 0, 256, 2);
    s.layer[2] = make_layer(2, 96, 2, 80, 0, 96, 2);
    apply_scene(s, 0);
    strict_regions(6);
    program_regions(0, 5);
    set_pctrl(1, 1);
    run_frames(1);
  endtask

  task automatic drain_cases();
    drain_case(1, 0);
    drain_case(0, 0);
    drain_case(1, 1);
    drain_case(0, 1);
  endtask

  // Rate switch committed shortly before vsync
  // The two scenes differ in width, so a commit applied without its switch misaligns every line.
  localparam int SWEEP_PAIRS = 18;

  realtime vsync_time = 0;
  bit      prev_tap_vsync = 0;
  int      sweep_from = -1;
  int      sweep_frames = 0;
  int      sweep_deferred = 0;

  // Time the tap samples the rising edge of vsync
  always @(posedge tb_pix_clk) begin
    if (tap_vsync === 1'b1 && !prev_tap_vsync)
      vsync_time = $realtime;
    prev_tap_vsync = tap_vsync === 1'b1;
  end

  function automatic scene_t sweep_scene(bit rate);
    scene_t s;
    if (rate) begin
      s = make_scene(192, 1, 24'h50_20_70);
      s.layer[0] = make_layer(0, 192, 2, 0, 0, 192, 1);
      s.layer[2] = make_layer(2, 64, 2, 40, 0, 128, 1);
      s.layer[2].step_x = 17'h08000;
    end else begin
      s = make_scene(256, 1, 24'h10_60_30);
      s.layer[1] = make_layer(1, 256, 2, 0, 0, 256, 1);
      s.layer[3] = make_layer(3, 96, 2, 100, 0, 96, 1);
    end
    return s;
  endfunction

  // Region on line 0 of both scenes, limited to the larger miss count and without a CRC reference
  function automatic region_t sweep_region(obv_tb_model first, obv_tb_model second, int x0, int x1);
    region_t g;
    verdict_t a;
    verdict_t b;
    g = '{default: 0};
    g.enable = 1;
    g.x0 = x0;
    g.x1 = x1;
    a = first.verdict(-1, g);
    b = second.verdict(-1, g);
    g.limit = a.count > b.count ? a.count : b.count;
    return g;
  endfunction

  // Find the clk_cfg_out edge that completes the COMMIT write, one cycle before it comes
  task automatic commit_edge_ahead(output realtime commit_time);
    bit address_done;
    bit data_done;
    realtime last;
    realtime period;
    address_done = 0;
    data_done = 0;
    @(posedge clk_cfg_out);
    last = $realtime;
    forever begin
      @(posedge clk_cfg_out);
      period = $realtime - last;
      last = $realtime;
      #2;
      if (lite_awaddr == COMMIT) begin
        bit address_next;
        bit data_next;
        address_next = address_done || (lite_awvalid && lite_awready === 1'b1);
        data_next = data_done || (lite_wvalid && lite_wready === 1'b1);
        if (address_next && data_next) begin
          commit_time = last + period;
          return;
        end
        address_done = address_next;
        data_done = data_next;
      end
    end
  endtask

  task automatic finish_frames();
    while (u_scan.frames_done < u_scan.frames_requested)
      @(posedge tb_pix_clk);
  endtask

  // Commit a switch a chosen time before vsync and follow it to the first judged frame after it
  task automatic sweep_point(bit rate, real target, output bit usable);
    scene_t s;
    int first;
    real pix_period;
    realtime commit_ahead;
    realtime commit_time;
    realtime offset;
    logic [31:0] status;
    logic [31:0] commit;
    logic [31:0] frames;
    bit switched;
    string where;
    usable = 1;
    s = sweep_scene(rate);
    queue_scene(s);
    send_writes();

    // Hold the next frame until the edge that completes COMMIT is known
    pix_period = rate_b ? 15.384 : 9.259;
    first = u_scan.frame + 1;
    forced_class[first] = MAYBE;
    u_scan.start_at = 1.0e15;
    u_scan.switch_maybe = 1;
    queue_frames(1);
    fork
      begin
        u_lite.write(CTRL, {31'b0, rate});
        u_lite.write(COMMIT, 32'h1);
      end
    join_none
    commit_edge_ahead(commit_ahead);
    u_scan.start_at = commit_ahead + target - 2.0 * pix_period;
    @(posedge clk_cfg_out);
    commit_time = $realtime;
    wait_frame(first, 1);
    u_scan.start_at = 0;
    #1;
    offset = vsync_time - commit_time;
    where = $sformatf("rate_switch: %s to %s committed %0.1f ns before vsync", rate ? "A" : "B", rate ? "B" : "A",
                      offset);

    // Block's view in the blanking of the first frame: the commit still pending, and FRAMES
    wait_frame(first, 200);
    u_lite.read(STATUS, status);
    u_lite.read(COMMIT, commit);
    u_lite.read(FRAMES, frames);
    if (sweep_from >= 0)
      check_frames_window(sweep_from, first - 1, sweep_frames, int'(frames[15:0]));
    sweep_from = first;
    sweep_frames = int'(frames[15:0]);
    if (commit[0] !== 1'b1)
      fail($sformatf("%s: COMMIT reads 0 in the blanking of frame %0d, before any switch", where, first));
    finish_frames();
    switched = rate_b == rate;
    if (switched && status[1] !== 1'b1)
      fail($sformatf("%s: switched at frame %0d, but STATUS.SWITCHING read 0 in its blanking", where, first));
    if (!switched && status[1] === 1'b1)
      fail($sformatf("%s: STATUS.SWITCHING read 1 in frame %0d, but the rate did not change", where, first));

    // Take the switch at the next vsync when the commit came too late for this one
    if (!switched) begin
      sweep_deferred++;
      note($sformatf("%s: no switch at frame %0d, waiting for the next vsync", where, first));
      forced_class[first + 1] = MAYBE;
      u_scan.switch_next = 1;
      u_scan.switch_limit = 4000;
      queue_frames(1);
      finish_frames();
      u_scan.switch_limit = 20000;
      if (rate_b != rate) begin
        fail($sformatf("%s: no switch at frame %0d or %0d", where, first, first + 1));

        // Commit again, well before the next vsync, to go on with the sweep
        u_lite.write(PSTATUS, 32'hF);
        u_lite.write(CTRL, {31'b0, rate});
        u_lite.write(COMMIT, 32'h1);
        forced_class[u_scan.frame + 1] = MAYBE;
        u_scan.switch_next = 1;
        u_scan.switch_limit = 4000;
        queue_frames(1);
        finish_frames();
        u_scan.switch_limit = 20000;
        if (rate_b != rate) begin
          usable = 0;
          return;
        end
        u_lite.write(PSTATUS, 32'hF);
        note($sformatf("%s: switched only after a second commit, at frame %0d", where, switch_frame));
      end
    end
    if (rate_ack !== rate)
      fail($sformatf("%s: rate_ack has not followed rate_applied", where));
    settle_sources();

    // First frame after the switch, in the new mode and with the new setup
    build_images(s);
    queue_frames(1);
    finish_frames();
    u_lite.read_check(STATUS, {30'b0, 1'b0, rate}, 32'h3, $sformatf("STATUS after the switch (%s)", where));
    u_lite.read_check(COMMIT, 32'h0, 32'h1, $sformatf("COMMIT after the switch (%s)", where));
    u_lite.read(PSTATUS, status);
    if (status[3:0] != 4'b0000) begin
      fail($sformatf("%s: PSTATUS %b after the frame that followed the switch", where, status[3:0]));
      u_lite.write(PSTATUS, 32'hF);
    end
    note($sformatf("%s: switched at frame %0d, frame %0d judged in %s", where, switch_frame, u_scan.frame,
                   rate ? "B" : "A"));
  endtask

  task automatic rate_sweep();
    obv_tb_model scene_a;
    obv_tb_model scene_b;
    bit usable;
    logic [31:0] frames;

    // Regions valid in both scenes
    scene_a = new();
    scene_b = new();
    scene_a.build(sweep_scene(0));
    scene_b.build(sweep_scene(1));
    region[0] = sweep_region(scene_a, scene_b, 0, 191);
    region[1] = sweep_region(scene_a, scene_b, 0, 63);
    region[2] = sweep_region(scene_a, scene_b, 100, 191);
    region[3] = sweep_region(scene_a, scene_b, 40, 167);
    region[4] = sweep_region(scene_a, scene_b, 150, 150);
    region[5] = sweep_region(scene_a, scene_b, 191, 191);
    program_regions(0, 5);
    apply_scene(sweep_scene(0), 0);
    run_frames(1);

    // Alternate the direction and move the commit by 5.5 ns a point over 200 ns before vsync
    for (int n = 0; n < 2 * SWEEP_PAIRS; n++) begin
      sweep_point(n % 2 == 0, 2.0 + 5.5 * real'(n), usable);
      if (!usable) begin
        fail("rate_switch: the sweep stops because the block no longer switches");
        break;
      end
    end

    // Close the last point with one more frame
    queue_frames(1);
    wait_frame(u_scan.frame + 1, 200);
    u_lite.read(FRAMES, frames);
    check_frames_window(sweep_from, u_scan.frame - 1, sweep_frames, int'(frames[15:0]));
    finish_frames();
    check_regions(0, 5);
    note($sformatf("rate_switch: %0d switches committed just before vsync, %0d taken one frame later",
                   2 * SWEEP_PAIRS, sweep_deferred));
  endtask

  // Rate switch started by the edge that aborts a short frame
  // The same short frame ended by an edge with no commit pending gives the bursts that an abort
  // still lets through while it crosses into the core. The window is long enough for the owed
  // beats and a full prediction FIFO, and ends long before the next frame's fetch.
  localparam int ABORT_WINDOW_CYCLES = 3000;

  // Bursts taken in the window after an edge, and the time rate_applied changed in it
  task automatic bursts_after_edge(output int bursts, output realtime changed);
    realtime edge_time;
    int bursts_before;
    bit rate_before;
    edge_time = $realtime;
    bursts_before = u_axi_monitor.bursts;
    rate_before = rate_b;
    changed = -1.0;
    while ($realtime - edge_time < real'(ABORT_WINDOW_CYCLES) * core_a_period) begin
      #5;
      if (changed < 0.0 && rate_b != rate_before)
        changed = $realtime - edge_time;
    end
    bursts = u_axi_monitor.bursts - bursts_before;
  endtask

  function automatic scene_t abort_scene();
    scene_t s;
    s = make_scene(1000, 8, 24'h40_30_20);
    for (int k = 0; k < 2; k++) begin
      s.layer[k] = make_layer(k, 1000, 10, 0, 0, 1000, 8);
      s.layer[k].color_stride = 16'd3072;
      s.layer[k].alpha_stride = 16'd1024;
    end
    return s;
  endfunction

  task automatic switch_abort_step();
    scene_t s;
    int f;
    int porch;
    int last_blank;
    int reference;
    int aborted;
    realtime changed;
    realtime unused;

    // A full frame in A
    reach_rate(0);
    settle_sources();
    s = abort_scene();
    apply_scene(s, 0);
    strict_regions(6);
    program_regions(0, 5);
    set_pctrl(1, 1);
    run_frames(1);
    u_lite.write(PSTATUS, 32'hF);
    note("switch_abort: full 1000 x 8 frame in A");

    // Three frames of line 0 alone, each ended by vsync 20 pixel clocks after its last pixel
    f = u_scan.frame + 1;
    porch = u_scan.front_porch;
    last_blank = u_scan.last_hblank;
    forced_class[f] = MAYBE;
    mark_not_judged(f + 1);
    forced_class[f + 2] = MAYBE;
    u_scan.short_frame = f;
    u_scan.short_vblank = u_scan.vblank;
    u_scan.short_height = 1;
    u_scan.short_last_width = -1;
    u_scan.last_hblank = 18;
    u_scan.front_porch = 0;
    queue_frames(3);
    wait_frame(f);
    u_scan.short_frame = f + 1;

    // Reference: the edge after frame f with no commit pending
    wait_frame(f + 1);
    u_scan.short_frame = f + 2;
    bursts_after_edge(reference, unused);
    note($sformatf("switch_abort: %0d bursts in the %0d core cycles after the edge that ended frame %0d with no commit pending",
                   reference, ABORT_WINDOW_CYCLES, f));
    check_pstatus(4'b1010, 4'b1010, "after the edge with no commit pending");
    u_lite.write(PSTATUS, 32'hF);

    // Commit a switch to B in frame f + 2, with a small scene for the first frame there
    wait_frame(f + 2, 200);
    s = make_scene(256, 2, 24'h22_66_AA);
    s.layer[0] = make_layer(0, 256, 2, 0, 0, 256, 2);
    queue_write(CTRL, 32'h1);
    queue_scene(s);
    queue_write(COMMIT, 32'h1);
    send_writes();
    u_lite.read_check(COMMIT, 32'h1, 32'h1, "COMMIT pending in the short frame");
    u_scan.short_frame = -1;
    u_scan.switch_next = 1;
    start_sources();
    queue_frames(1);
    note($sformatf("switch_abort: switch to B committed in frame %0d", f + 2));

    // The edge that ends frame f + 2 starts the switch
    wait_frame(f + 3);
    u_scan.front_porch = porch;
    u_scan.last_hblank = last_blank;
    bursts_after_edge(aborted, changed);
    if (changed >= 0.0)
      note($sformatf("switch_abort: %0d bursts after the switch edge, rate_applied changed %0.0f core cycles after it",
                     aborted, changed / core_a_period));
    else
      note($sformatf("switch_abort: %0d bursts after the switch edge, rate_applied unchanged after %0d core cycles",
                     aborted, ABORT_WINDOW_CYCLES));
    check_pstatus(4'b0010, 4'b0010, "after the switch edge");
    if (aborted > reference + 1)
      fail($sformatf("switch_abort: the aborted frame took %0d bursts in the %0d core cycles after the switch edge, against %0d after an edge with no commit pending",
                     aborted, ABORT_WINDOW_CYCLES, reference));
    if (changed < 0.0)
      fail($sformatf("switch_abort: rate_applied still A %0d core cycles after the switch edge", ABORT_WINDOW_CYCLES));

    // The switch completes, and the first frame in B is judged with the committed scene
    for (int n = 0; n < 200000 && !(rate_b && rate_ack === 1'b1); n++)
      @(posedge tb_pix_clk);
    if (!rate_b || rate_ack !== 1'b1) begin
      fail("switch_abort: the switch did not reach B");
      return;
    end
    settle_sources();
    finish_frames();
    u_lite.write(PSTATUS, 32'hF);
    build_images(s);
    strict_regions(6);
    program_regions(0, 5);
    run_frames(1);
    u_lite.read_check(STATUS, 32'h1, 32'h3, "STATUS after the first frame in B");
    u_lite.read_check(COMMIT, 32'h0, 32'h1, "COMMIT after the first frame in B");
    check_pstatus(4'b0000, 4'b1111, "after the first frame in B");
    check_regions(0, 5);
    if (aborted <= reference + 1 && changed >= 0.0)
      note("switch_abort: passed");
  endtask

  // Stop the sources of the rate not applied, and start them again before a switch
  // A switch that a run did not prepare for starts the new rate's sources as
  // rate_applied changes, so that a wrong switch is still followed to its end.
  function automatic void start_new_sources();
    if (rate_b)
      b_sources_on = 1;
    else
      a_sources_on = 1;
  endfunction

  task automatic settle_sources();
    a_sources_on = !rate_b;
    b_sources_on = rate_b;
  endtask

  task automatic start_sources();
    a_sources_on = 1;
    b_sources_on = 1;
    #200;
  endtask

  // Functional checks on clk_scan, with every reset straight from its port
  task automatic test_test_mode();
    logic [31:0] data;
    logic [31:0] owed;
    int reads;

    // A one-cycle configuration reset clears the programmed copies and keeps the pixel space
    u_lite.write(BG, 32'h0012_3456);
    u_lite.write(TOL, 32'h0004_0506);
    u_lite.write(PCTRL, 32'h2);
    @(posedge clk_cfg_out);
    #1;
    rst_cfg_n = 0;
    #2;
    if (lite_awready !== 1'b0 || lite_wready !== 1'b0 || lite_arready !== 1'b0)
      fail("test_mode: a ready is high in the cycle that rst_cfg_n falls");
    @(posedge clk_cfg_out);
    #1;
    rst_cfg_n = 1;
    u_lite.start_now = 1;
    u_lite.read_check(BG, 32'h0, 32'h00FF_FFFF, "BG after a one-cycle rst_cfg_n");
    u_lite.read_check(TOL, 32'h0004_0506, 32'h00FF_FFFF, "TOL kept over rst_cfg_n");

    // Cut a pixel-space read with a configuration reset, then read another register at once
    for (int delay = 1; delay <= 4; delay++) begin
      u_lite.write(TOL, 32'h0001_0100 + 32'(delay));
      reads = u_lite_monitor.address_reads;
      fork
        u_lite.read(TOL, owed, SLVERR);
      join_none
      while (u_lite_monitor.address_reads == reads)
        @(posedge clk_cfg_out);
      repeat (delay)
        @(posedge clk_cfg_out);
      #1;
      rst_cfg_n = 0;
      @(posedge clk_cfg_out);
      #1;
      rst_cfg_n = 1;
      u_lite.read_check(PCTRL, 32'h2, 32'h3, $sformatf("PCTRL after a read cut %0d cycles in", delay));
      if (owed !== 32'h0)
        fail($sformatf("test_mode: the cut read returned %h", owed));
    end

    // A pixel reset refuses pixel-space access and clears the pixel space
    @(posedge clk_cfg_out);
    #1;
    rst_pix_n = 0;
    u_lite.read(TOL, data, SLVERR);
    if (data !== 32'h0)
      fail($sformatf("test_mode: TOL read %h during the pixel reset", data));
    rst_pix_n = 1;

    // The bridge learns of the release through a synchronizer, so the first access may still be refused
    u_lite.read(TOL, data, ANY);
    u_lite.read_check(TOL, 32'h0002_0202, 32'h00FF_FFFF, "TOL after a pixel reset");
    u_lite.read_check(PCTRL, 32'h0, 32'h3, "PCTRL after a pixel reset");
    u_lite.read_check(ID, ID_VALUE, 32'hFFFF_FFFF, "ID in test mode");
  endtask

  // Commits in test mode at each phase of the vsync edge against the divider
  // Each case starts from a block reset, which sets the divider's phase, and moves the edge one
  // clk_scan cycle later than the case before.
  localparam int COMMIT_PHASES = 4;
  localparam int COMMIT_EDGE_CYCLES = 600;

  task automatic test_mode_commit_step();
    scene_t s;
    int failed;
    s = make_scene(16, 1, 24'h30_60_90);
    s.layer[0] = make_layer(0, 16, 3, 0, 0, 16, 1);
    s.layer[0].color_base = 32'h0090_0000;
    s.layer[0].alpha_base = 32'h00A0_0000;
    s.layer[0].color_stride = 16'd128;
    s.layer[0].alpha_stride = 16'd128;
    u_scan.vblank = 3000;
    u_scan.last_hblank = 64;
    failed = 0;
    for (int shift = 0; shift < COMMIT_PHASES; shift++) begin
      bit applied;
      test_mode_commit_case(s, shift, applied);
      if (!applied)
        failed++;
    end
    u_scan.vblank = 3440;
    u_scan.last_hblank = -1;
    if (failed > 0)
      fail($sformatf("test_mode_commit: the commit was not applied at %0d of %0d edge positions", failed,
                     COMMIT_PHASES));
    else
      note($sformatf("test_mode_commit: passed, the commit applied at all %0d edge positions", COMMIT_PHASES));
  endtask

  task automatic test_mode_commit_case(scene_t s, int shift, output bit applied);
    realtime released;
    int f;
    int bursts_before;
    int bursts;
    logic [31:0] commit;
    logic [31:0] pstatus;
    logic [31:0] frames;
    string where;
    string outcome;

    // Block reset, the three resets released together
    while (u_axi_monitor.outstanding > 0)
      @(posedge clk_scan);
    @(posedge clk_scan);
    #1;
    rst_cfg_n = 0;
    rst_core_n = 0;
    rst_pix_n = 0;
    repeat (4)
      @(posedge clk_scan);
    #1;
    rst_cfg_n = 1;
    rst_core_n = 1;
    rst_pix_n = 1;
    released = $realtime;
    model.check_en = 0;
    model.tol = 24'h02_02_02;
    u_flags.irq_en = 0;
    where = $sformatf("test_mode_commit: vsync edge moved by %0d clk_scan cycles", shift);

    // Hold the frame for its edge, then program, commit and enable the check
    f = u_scan.frame + 1;
    u_scan.start_at = released + 40.0 * real'(COMMIT_EDGE_CYCLES + shift) - 20.0;
    u_scan.short_frame = f + 1;
    u_scan.short_vblank = 400;
    u_scan.short_height = 1;
    mark_not_judged(f + 1);
    queue_frames(2);
    apply_scene(s, 0);
    set_pctrl(1, 0);
    if (u_scan.frame >= f)
      fail($sformatf("%s: the setup was still being written at the edge", where));

    // Frame f: COMMIT cleared at its edge, and the applied layer fetched
    wait_frame(f);
    bursts_before = u_axi_monitor.bursts;
    note($sformatf("%s: edge %0.0f ns after the block reset", where, $realtime - released));
    wait_frame(f, 40);
    u_lite.read(COMMIT, commit);
    wait_frame(f + 1);
    bursts = u_axi_monitor.bursts - bursts_before;

    // Edge of frame f + 1: frame f ended judged, with no prediction left
    wait_frame(f + 1, 200);
    u_lite.read(PSTATUS, pstatus);
    u_lite.read(FRAMES, frames);
    finish_frames();
    u_scan.start_at = 0;
    u_scan.short_frame = -1;
    applied = commit[0] === 1'b0 && bursts > 0 && pstatus[3:0] == 4'b0000 && frames[15:0] == 16'd1;
    outcome = applied ? "applied" : "not applied";
    note($sformatf("%s: COMMIT %0d after the edge, %0d bursts in the frame, PSTATUS %b and FRAMES %0d at the next edge, %s",
                   where, commit[0], bursts, pstatus[3:0], frames[15:0], outcome));
    if (commit[0] !== 1'b0)
      fail($sformatf("%s: COMMIT still reads 1 after the edge", where));
    if (bursts == 0)
      fail($sformatf("%s: no burst in the committed frame, the layer was not applied", where));
    if (pstatus[3:0] != 4'b0000)
      fail($sformatf("%s: PSTATUS %b at the edge after the committed frame", where, pstatus[3:0]));
    if (frames[15:0] != 16'd1)
      fail($sformatf("%s: FRAMES %0d at the edge after the committed frame, expected 1", where, frames[15:0]));
  endtask

  // Run one test under a watchdog
  initial begin
    real period;
    int seed;
    int lead;
    crc_init();
    if (~crc_pixel(crc_pixel(crc_pixel(32'hFFFF_FFFF, "123"), "456"), "789") !== 32'hCBF4_3926)
      fail("bench CRC-32 fails its check value");
    model = new();
    u_scan.model = model;
    if (!$value$plusargs("test=%s", test))
      test = "workload";
    if ($value$plusargs("period_ns=%f", period) && period > 1.0)
      core_a_period = period;
    // Delay each frame by a few pixel clocks to move the frame boundaries against clk_cfg
    if ($value$plusargs("lead=%d", lead))
      u_scan.lead = lead;
    if ($value$plusargs("seed=%d", seed))
      rand_state = 32'(seed) ^ 32'h1234_5678;
    test_mode = test == "test_mode" || test == "test_mode_commit";
    note($sformatf("%s: starting, clk_core_a period %0.3f ns", test, core_a_period));
    power_on();

    // Stop the sources that the run never selects
    if (test_mode)
      a_sources_on = 0;
    else
      scan_on = 0;
    if (test != "mode_b" && test != "reset_cfg" && test != "rate_switch" && test != "switch_abort")
      b_sources_on = 0;
    case (test)
      "workload": test_workload();
      "perf_clear": test_perf_clear();
      "first_line": begin
        logic [31:0] cycles;
        first_line_step(cycles);
      end
      "mode_b": test_mode_b();
      "axi_stress": test_axi_stress();
      "lite_timing": lite_timing_step();
      "reset_cfg": test_reset_cfg();
      "reset_core": test_reset_core();
      "reset_pix": test_reset_pix();
      "regions": test_regions();
      "faults": test_faults();
      "scale": test_scale();
      "rate_switch": test_rate_switch();
      "drain_write_ab": begin
        drain_setup();
        drain_case(1, 0);
      end
      "drain_write_ba": begin
        drain_setup();
        drain_case(0, 0);
      end
      "drain_reset_ab": begin
        drain_setup();
        drain_case(1, 1);
      end
      "drain_reset_ba": begin
        drain_setup();
        drain_case(0, 1);
      end
      "rate_drain": begin
        drain_setup();
        drain_cases();
      end
      "switch_abort": switch_abort_step();
      "underrun": test_underrun();
      "test_mode": begin
        test_test_mode();
        test_mode_commit_step();
      end
      "test_mode_commit": test_mode_commit_step();
      default: fail($sformatf("unknown test %s", test));
    endcase
    finish_run();
  end

  // Give the rate switch sweep and the drain cases four more milliseconds
  initial begin
    #3ms;
    if (test == "rate_switch")
      #4ms;
    fail($sformatf("watchdog: %s still running at %0.1f ms", test, $realtime / 1.0e6));
    finish_run();
  end

endmodule
