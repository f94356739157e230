// Mode-switch testbench

`timescale 1ns / 1ps

module obv_modeswitch_tb;

  import obv_pkg::*;
  import obv_test_pkg::*;

  // Half of the faster source period of each clock, less the bench's 1 ps rounding
  localparam real CORE_MIN_PHASE_NS = 7.692 / 2.0 - 0.001;
  localparam real PIX_MIN_PHASE_NS = 9.259 / 2.0 - 0.001;
  localparam real CFG_MIN_PHASE_NS = 15.384 / 2.0 - 0.001;
  localparam real RESET_NS = 400.0;
  localparam real WATCHDOG_NS = 4_000_000.0;
  localparam logic [23:0] BACKGROUND = 24'h30_60_90;
  localparam int JUDGED_PER_MODE = 3;
  localparam int REGIONS_USED = 4;

  // Ports of the design
  logic                   clk_core_a;
  logic                   clk_core_b;
  logic                   clk_pix_a;
  logic                   clk_pix_b;
  logic                   clk_scan;
  logic                   rst_cfg_n = 0;
  logic                   rst_core_n = 0;
  logic                   rst_pix_n = 0;
  logic                   test_mode = 0;
  logic                   scan_en = 0;
  logic [7:0]             scan_in = '0;
  logic [7:0]             scan_out;
  logic                   rate_applied;
  logic                   rate_ack;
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

  logic chip_core_clk;
  logic chip_pix_clk;
  logic memory_clk;
  logic scanout_clk;

  obv_test_sources u_sources (
    .clk_core_a (clk_core_a),
    .clk_core_b (clk_core_b),
    .clk_pix_a  (clk_pix_a),
    .clk_pix_b  (clk_pix_b),
    .clk_scan   (clk_scan)
  );

  obv_test_chip_clocks u_chip (
    .clk_core_a   (clk_core_a),
    .clk_core_b   (clk_core_b),
    .clk_pix_a    (clk_pix_a),
    .clk_pix_b    (clk_pix_b),
    .rate_applied (rate_applied),
    .core_clk     (chip_core_clk),
    .pix_clk      (chip_pix_clk),
    .rate_ack     (rate_ack)
  );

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

  obv_test_lite_master u_lite (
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

  obv_test_axi_slave u_memory (
    .clk     (memory_clk),
    .arvalid (axi_arvalid),
    .arready (axi_arready),
    .araddr  (axi_araddr),
    .rvalid  (axi_rvalid),
    .rready  (axi_rready),
    .rdata   (axi_rdata),
    .rresp   (axi_rresp),
    .rlast   (axi_rlast)
  );

  obv_test_scanout u_scanout (
    .clk   (scanout_clk),
    .rgb   (tap_rgb),
    .de    (tap_de),
    .hsync (tap_hsync),
    .vsync (tap_vsync)
  );

  // Clocks of the memory and the scanout
  // The interface budgets count from the clock edge at the block's registers. The routed
  // trees reach them 1 to 3 ns behind the pins, so on the netlist the memory and the scanout
  // run on the chip clocks delayed by the trees' arrival (+core_arrival_ns, +pix_arrival_ns).
  // Driven from the pin edge instead, the tap changed inside the setup and hold window of its
  // registers.
  real core_arrival_ns = 0.0;
  real pix_arrival_ns = 0.0;

`ifdef OBV_NETLIST
  initial begin
    if (!$value$plusargs("core_arrival_ns=%f", core_arrival_ns) ||
        !$value$plusargs("pix_arrival_ns=%f", pix_arrival_ns))
      fail("netlist run without +core_arrival_ns and +pix_arrival_ns");
    note($sformatf("netlist: memory clock %0.3f ns and scanout clock %0.3f ns behind the chip clocks",
                   core_arrival_ns, pix_arrival_ns));
  end

  always @(chip_core_clk)
    memory_clk <= #(core_arrival_ns) chip_core_clk;

  always @(chip_pix_clk)
    scanout_clk <= #(pix_arrival_ns) chip_pix_clk;
`else
  assign memory_clk = chip_core_clk;
  assign scanout_clk = chip_pix_clk;
`endif

  // Outputs of the test clock muxes
  // The routed netlist is flat, so OBV_NETLIST probes the output pin of each mux cell, which
  // keeps its RTL instance name there.
  wire clk_core_mux;
  wire clk_pix_mux;
  wire clk_cfg_mux;

`ifdef OBV_NETLIST
  assign clk_core_mux = dut.\u_clocks.u_test_core.u_cell .Y;
  assign clk_pix_mux = dut.\u_clocks.u_test_pix.u_cell .Y;
  assign clk_cfg_mux = dut.\u_clocks.u_test_cfg.u_cell .Y;
`else
  assign clk_core_mux = dut.u_clocks.clk_core;
  assign clk_pix_mux = dut.u_clocks.clk_pix;
  assign clk_cfg_mux = dut.u_clocks.clk_cfg;
`endif

`ifdef OBV_NETLIST
  // Check that the delays reached the core mux output
  initial begin
    realtime source_edge;
    wait (rst_core_n === 1'b1);
    @(posedge clk_core_a);
    source_edge = $realtime;
    @(posedge clk_core_mux);
    check($realtime > source_edge, $sformatf("netlist: clk_core rises %0.3f ns behind clk_core_a",
                                             $realtime - source_edge));
  end
`endif

  // Pulse monitors on the mux outputs and the forwarded clock
  logic monitoring = 0;

  obv_test_pulse_monitor #(.NAME("clk_core")) u_pulse_core (.clk(clk_core_mux), .enable(monitoring));
  obv_test_pulse_monitor #(.NAME("clk_pix")) u_pulse_pix (.clk(clk_pix_mux), .enable(monitoring));
  obv_test_pulse_monitor #(.NAME("clk_cfg")) u_pulse_cfg (.clk(clk_cfg_mux), .enable(monitoring));
  obv_test_pulse_monitor #(.NAME("clk_cfg_out")) u_pulse_cfg_out (.clk(clk_cfg_out), .enable(monitoring));

  // Tap pins during a switch
  // From the change of rate_applied the block's pixel mux moves to the new source within a
  // few cycles, while the chip's scanout runs on the old one until the chip moves its own
  // clocks. The interface specification lets the chip drive the tap pins freely until
  // rate_ack equals rate_applied, since the block ignores them then, and in the RTL run the
  // scanout goes on changing them. On the netlist those changes would fall anywhere in the
  // new clock's cycle, and the tap registers' timing checks cannot tell them from a real
  // miss, so the netlist run's chip holds the pins until rate_ack equals rate_applied.
`ifdef OBV_NETLIST
  always @(rate_applied or rate_ack)
    u_scanout.hold = rate_applied !== rate_ack;

  always @(dut.\u_clocks.u_clkmux_pix.select_b_q )
    if (monitoring)
      note($sformatf("block: pixel mux select moved to %b", dut.\u_clocks.u_clkmux_pix.select_b_q ));
`else
  always @(dut.u_clocks.u_clkmux_pix.select_b_q)
    if (monitoring)
      note($sformatf("block: pixel mux select moved to %b", dut.u_clocks.u_clkmux_pix.select_b_q));
`endif

  // Fault outputs must stay low throughout
  int fault_rises = 0;

  always @(flt_region or flt_irq)
    if (monitoring && (flt_region !== '0 || flt_irq !== 1'b0)) begin
      if (fault_rises == 0)
        note($sformatf("fault outputs moved: flt_region %h, flt_irq %b, scanout frame %0d", flt_region, flt_irq,
                       u_scanout.frame));
      fault_rises++;
    end

  // Count AXI4-Lite handshakes at the pins
  int aw_handshakes = 0;
  int w_handshakes = 0;
  int b_handshakes = 0;
  int ar_handshakes = 0;
  int r_handshakes = 0;

  always @(posedge clk_cfg_out) begin
    aw_handshakes += int'(lite_awvalid && lite_awready === 1'b1);
    w_handshakes += int'(lite_wvalid && lite_wready === 1'b1);
    b_handshakes += int'(lite_bready && lite_bvalid === 1'b1);
    ar_handshakes += int'(lite_arvalid && lite_arready === 1'b1);
    r_handshakes += int'(lite_rready && lite_rvalid === 1'b1);
  end

  string bad = "";

  typedef struct {
    int x0;
    int y0;
    int x1;
    int y1;
  } rectangle_t;

  rectangle_t region [REGIONS_USED];

  // CRC-32 of a background-only rectangle
  function automatic logic [31:0] region_crc(rectangle_t r);
    logic [31:0] crc;
    crc = 32'hFFFF_FFFF;
    for (int y = r.y0; y <= r.y1; y++)
      for (int x = r.x0; x <= r.x1; x++)
        crc = crc_pixel(crc, BACKGROUND);
    return ~crc;
  endfunction

  // Program the frame, the checks and the regions, then commit
  task automatic configure();
    int width;
    int height;
    width = u_scanout.width;
    height = u_scanout.height;
    region[0] = '{0, 0, width - 1, height - 1};
    region[1] = '{0, 0, width / 2 - 1, 1};
    region[2] = '{width / 2, 1, width - 1, height - 1};
    region[3] = '{width - 1, height - 1, width - 1, height - 1};
    u_lite.write_ok(ACTIVE, {5'b0, 11'(height), 5'b0, 11'(width)});
    u_lite.write_ok(BG, {8'b0, BACKGROUND});
    for (int r = 0; r < REGIONS_USED; r++) begin
      logic [15:0] base;
      base = REGION + 16'(32 * r);
      u_lite.write_ok(base + RX, {5'b0, 11'(region[r].x1), 5'b0, 11'(region[r].x0)});
      u_lite.write_ok(base + RY, {5'b0, 11'(region[r].y1), 5'b0, 11'(region[r].y0)});
      u_lite.write_ok(base + LIMIT, 32'h0);
      u_lite.write_ok(base + CRC_REF, region_crc(region[r]));
      u_lite.write_ok(base + RCTRL, 32'h3);
    end
    u_lite.write_ok(PCTRL, 32'h3);
    u_lite.write_ok(COMMIT, 32'h1);
  endtask

  // Wait until FRAMES has grown by the given count, reading it once a scanout frame
  task automatic wait_judged(int count, string mode);
    logic [31:0] start;
    logic [31:0] frames;
    int waited;
    u_lite.read_ok(FRAMES, start);
    frames = start;
    for (waited = 0; waited < count + 4 && frames[15:0] - start[15:0] < count; waited++) begin
      int frame;
      frame = u_scanout.frame;
      wait (u_scanout.frame > frame);
      u_lite.read_ok(FRAMES, frames);
    end
    check(16'(frames[15:0] - start[15:0]) >= 16'(count),
          $sformatf("mode %s: %0d frames judged over %0d scanout frames (FRAMES %0d)", mode,
                    16'(frames[15:0] - start[15:0]), waited, frames[15:0]));
  endtask

  // Reads and writes back to back while a switch runs
  bit traffic_on = 0;
  int traffic_rounds = 0;
  int traffic_errors = 0;

  task automatic traffic();
    logic [15:0] spare;
    logic [31:0] data;
    logic [1:0] resp;
    spare = REGION + 16'(32 * (NUM_REGIONS - 1)) + CRC_REF;
    while (traffic_on) begin
      traffic_rounds++;
      u_lite.read(ID, data, resp);
      traffic_errors += int'(resp !== OKAY || data !== ID_VALUE);
      u_lite.write(spare, 32'(traffic_rounds), resp);
      traffic_errors += int'(resp !== OKAY);
      u_lite.read(spare, data, resp);
      traffic_errors += int'(resp !== OKAY || data !== 32'(traffic_rounds));
      u_lite.write(BG, {8'b0, BACKGROUND}, resp);
      traffic_errors += int'(resp !== OKAY);
    end
  endtask

  // Commit a rate and wait until the chip has acknowledged it
  task automatic switch_rate(logic rate, string mode);
    logic [31:0] status;
    traffic_on = 1;
    fork
      traffic();
    join_none
    u_lite.write_ok(CTRL, {31'b0, rate});
    u_lite.write_ok(COMMIT, 32'h1);
    note($sformatf("rate %s committed", mode));
    wait (rate_applied === rate && rate_ack === rate);
    note($sformatf("rate_applied and rate_ack are %s", mode));
    #2000;
    traffic_on = 0;
    while (u_lite.busy)
      @(posedge clk_cfg_out);
    u_lite.read_ok(STATUS, status);
    check(status[0] == rate, $sformatf("STATUS.RATE_APPLIED reads %0d after the switch to %s", status[0], mode));
  endtask

  task automatic finish_run();
    logic [31:0] value;
    monitoring = 0;
    u_pulse_core.report();
    u_pulse_pix.report();
    u_pulse_cfg.report();
    u_pulse_cfg_out.report();
    check(fault_rises == 0, $sformatf("flt_region and flt_irq stay 0 (%0d changes)", fault_rises));
    u_lite.read_ok(PSTATUS, value);
    check(value[3:0] == 4'b0, $sformatf("PSTATUS reads %b (UNDERRUN, MISALIGN, SPOILED, SKIPPED all clear)",
                                        value[3:0]));
    for (int r = 0; r < REGIONS_USED; r++) begin
      logic [15:0] base;
      logic [31:0] count;
      logic [31:0] crc;
      logic [31:0] status;
      base = REGION + 16'(32 * r);
      u_lite.read_ok(base + COUNT, count);
      u_lite.read_ok(base + CRC, crc);
      u_lite.read_ok(base + RSTATUS, status);
      check(count == 0 && crc == region_crc(region[r]) && status[0] == 0,
            $sformatf("region %0d: COUNT %0d, CRC %h (expected %h), FAULT %0d", r, count, crc,
                      region_crc(region[r]), status[0]));
    end
    check(traffic_errors == 0, $sformatf("%0d traffic rounds across the switches, %0d wrong answers",
                                         traffic_rounds, traffic_errors));
    check(aw_handshakes == u_lite.writes && w_handshakes == u_lite.writes && b_handshakes == u_lite.writes &&
          ar_handshakes == u_lite.reads && r_handshakes == u_lite.reads,
          $sformatf("AXI4-Lite handshakes counted once: %0d writes (%0d AW, %0d W, %0d B), %0d reads (%0d AR, %0d R)",
                    u_lite.writes, aw_handshakes, w_handshakes, b_handshakes, u_lite.reads, ar_handshakes,
                    r_handshakes));
    closing();
    $finish;
  endtask

  // Stop a run that hangs
  initial begin
    #(WATCHDOG_NS);
    fail("run finished before the watchdog");
    finish_run();
  end

  initial begin
    real frame_b_ns;
    void'($value$plusargs("bad=%s", bad));
    note($sformatf("mode-switch run, NUM_REGIONS %0d%s", NUM_REGIONS, bad == "" ? "" : {", bad input ", bad}));
    u_pulse_core.min_phase = CORE_MIN_PHASE_NS;
    u_pulse_pix.min_phase = PIX_MIN_PHASE_NS;
    u_pulse_cfg.min_phase = CFG_MIN_PHASE_NS;
    u_pulse_cfg_out.min_phase = CFG_MIN_PHASE_NS;

    // Bad input: the chip acknowledges at once but moves its pixel clock one frame late
    frame_b_ns = real'(u_scanout.vblank + u_scanout.height * u_scanout.line_total) * 15.384;
    if (bad == "late_scanout")
      u_chip.pixel_lag_ns = frame_b_ns;

    #(RESET_NS);
    rst_cfg_n = 1;
    rst_core_n = 1;
    rst_pix_n = 1;
    note("resets released");
    repeat (8)
      @(posedge clk_cfg_out);
    monitoring = 1;
    configure();
    note("configured, scanout starts in mode A");
    u_scanout.background = BACKGROUND;
    u_scanout.running = 1;
    wait_judged(JUDGED_PER_MODE, "A");

    // Bad input: the combining mux of the core clock steered to B for 1 ns
    if (bad == "select_glitch") begin
      @(posedge clk_core_mux);
      #1;
      note("forcing the core combiner select to B for 1 ns");
      // The netlist keeps the select register's output net under the register's name.
`ifdef OBV_NETLIST
      force dut.\u_clocks.u_clkmux_core.select_b_q  = 1'b1;
      #1;
      release dut.\u_clocks.u_clkmux_core.select_b_q ;
`else
      force dut.u_clocks.u_clkmux_core.select_b_q = 1'b1;
      #1;
      release dut.u_clocks.u_clkmux_core.select_b_q;
`endif
    end

    switch_rate(1'b1, "B");
    wait_judged(JUDGED_PER_MODE, "B");
    switch_rate(1'b0, "A");
    wait_judged(JUDGED_PER_MODE, "A after B");
    finish_run();
  end

endmodule
