// Four-state reset testbench

`timescale 1ns / 1ps

module obv_fourstate_tb;

  import obv_pkg::*;
  import obv_test_pkg::*;

  // Resets are held for eight periods of the slowest source and more
  localparam real RESET_NS = 400.0;
  // Every output must be known this long after release: 16 periods of clk_cfg in mode A
  localparam real SETTLE_NS = 250.0;
  localparam real CFG_PHASE_B_NS = 12.820;
  localparam real WATCHDOG_NS = 3_000_000.0;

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
    .clk     (chip_core_clk),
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
    .clk   (chip_pix_clk),
    .rgb   (tap_rgb),
    .de    (tap_de),
    .hsync (tap_hsync),
    .vsync (tap_vsync)
  );

  // Unknown-value watches on the control outputs and internal clocks
  logic watching = 0;

  obv_test_known_watch #(.NAME("axi_arvalid")) u_known_arvalid (.value(axi_arvalid), .enable(watching));
  obv_test_known_watch #(.NAME("axi_rready")) u_known_rready (.value(axi_rready), .enable(watching));
  obv_test_known_watch #(.NAME("lite_awready")) u_known_awready (.value(lite_awready), .enable(watching));
  obv_test_known_watch #(.NAME("lite_wready")) u_known_wready (.value(lite_wready), .enable(watching));
  obv_test_known_watch #(.NAME("lite_arready")) u_known_lite_arready (.value(lite_arready), .enable(watching));
  obv_test_known_watch #(.NAME("lite_bvalid")) u_known_bvalid (.value(lite_bvalid), .enable(watching));
  obv_test_known_watch #(.NAME("lite_rvalid")) u_known_lite_rvalid (.value(lite_rvalid), .enable(watching));
  obv_test_known_watch #(.NAME("flt_region"), .WIDTH(NUM_REGIONS)) u_known_region (.value(flt_region),
                                                                                 .enable(watching));
  obv_test_known_watch #(.NAME("flt_irq")) u_known_irq (.value(flt_irq), .enable(watching));
  obv_test_known_watch #(.NAME("rate_applied")) u_known_rate (.value(rate_applied), .enable(watching));
  obv_test_known_watch #(.NAME("clk_cfg_out")) u_known_cfg_out (.value(clk_cfg_out), .enable(watching));
  obv_test_known_watch #(.NAME("scan_out"), .WIDTH(8)) u_known_scan (.value(scan_out), .enable(watching));
  obv_test_known_watch #(.NAME("clk_core")) u_known_core (.value(dut.u_clocks.clk_core), .enable(watching));
  obv_test_known_watch #(.NAME("clk_pix")) u_known_pix (.value(dut.u_clocks.clk_pix), .enable(watching));
  obv_test_known_watch #(.NAME("clk_cfg")) u_known_cfg (.value(dut.u_clocks.clk_cfg), .enable(watching));

  // Clock monitors for the configuration reset in mode B
  logic monitoring = 0;

  obv_test_pulse_monitor #(.NAME("clk_core")) u_pulse_core (.clk(dut.u_clocks.clk_core), .enable(monitoring));
  obv_test_pulse_monitor #(.NAME("clk_pix")) u_pulse_pix (.clk(dut.u_clocks.clk_pix), .enable(monitoring));
  obv_test_pulse_monitor #(.NAME("clk_cfg")) u_pulse_cfg (.clk(dut.u_clocks.clk_cfg), .enable(monitoring));
  obv_test_pulse_monitor #(.NAME("clk_cfg_out")) u_pulse_cfg_out (.clk(clk_cfg_out), .enable(monitoring));

  string bad = "";

  function automatic int unknown_total();
    return u_known_arvalid.unknown + u_known_rready.unknown + u_known_awready.unknown +
           u_known_wready.unknown + u_known_lite_arready.unknown + u_known_bvalid.unknown +
           u_known_lite_rvalid.unknown + u_known_region.unknown + u_known_irq.unknown +
           u_known_rate.unknown + u_known_cfg_out.unknown + u_known_scan.unknown +
           u_known_core.unknown + u_known_pix.unknown + u_known_cfg.unknown;
  endfunction

  task automatic finish_run();
    u_known_arvalid.report();
    u_known_rready.report();
    u_known_awready.report();
    u_known_wready.report();
    u_known_lite_arready.report();
    u_known_bvalid.report();
    u_known_lite_rvalid.report();
    u_known_region.report();
    u_known_irq.report();
    u_known_rate.report();
    u_known_cfg_out.report();
    u_known_scan.report();
    u_known_core.report();
    u_known_pix.report();
    u_known_cfg.report();
    closing();
    $finish;
  endtask

  // Power-on: all three resets together, every source running
  task automatic power_on();
    if (bad == "no_reset") begin
      rst_cfg_n = 1;
      rst_core_n = 1;
      rst_pix_n = 1;
    end
    #(RESET_NS);
    rst_cfg_n = 1;
    rst_core_n = 1;
    rst_pix_n = 1;
    note("resets released together");
    #(SETTLE_NS);
    watching = 1;
    note($sformatf("watching for unknown values from %0.0f ns after release", SETTLE_NS));
  endtask

  // Program a small frame with one layer
  // The scanout sends the background alone, so region 0 over the layer faults and both flag
  // outputs move.
  task automatic configure();
    logic [15:0] layer;
    layer = LAYER;
    u_lite.write_ok(ACTIVE, {5'b0, 11'(u_scanout.height), 5'b0, 11'(u_scanout.width)});
    u_lite.write_ok(BG, 32'h0030_6090);
    u_lite.write_ok(layer + COLOR_BASE, 32'h1000_0000);
    u_lite.write_ok(layer + ALPHA_BASE, 32'h2000_0000);
    u_lite.write_ok(layer + STRIDE, 32'h0080_0080);
    u_lite.write_ok(layer + SRC_SIZE, {16'd3, 16'd16});
    u_lite.write_ok(layer + DST_POS, {16'd0, 16'd4});
    u_lite.write_ok(layer + DST_SIZE, {16'd3, 16'd16});
    u_lite.write_ok(layer + LCTRL, 32'h1);
    u_lite.write_ok(REGION + RX, {16'd19, 16'd4});
    u_lite.write_ok(REGION + RY, {16'd2, 16'd0});
    u_lite.write_ok(REGION + LIMIT, 32'h0);
    u_lite.write_ok(REGION + RCTRL, 32'h1);
    u_lite.write_ok(PCTRL, 32'h3);
    u_lite.write_ok(COMMIT, 32'h1);
  endtask

  task automatic wait_frame(int frame);
    while (u_scanout.frame < frame)
      @(posedge chip_pix_clk);
  endtask

  // Switch to mode B under scanout
  task automatic switch_to_b();
    logic [31:0] status;
    u_lite.write_ok(CTRL, 32'h1);
    u_lite.write_ok(COMMIT, 32'h1);
    note("rate B committed");
    wait (rate_applied === 1'b1 && rate_ack === 1'b1);
    note("rate_applied and rate_ack are B");
    wait_frame(u_scanout.frame + 2);
    u_lite.read_ok(STATUS, status);
    check(status[1:0] == 2'b01, $sformatf("STATUS reads %h in mode B", status[1:0]));
  endtask

  // Configuration reset alone in mode B, with reads of ID running
  bit traffic_on = 0;
  int traffic_reads = 0;
  int traffic_errors = 0;

  task automatic traffic();
    logic [31:0] data;
    logic [1:0] resp;
    while (traffic_on) begin
      u_lite.read(ID, data, resp);
      traffic_reads++;
      if (resp !== OKAY || data !== ID_VALUE)
        traffic_errors++;
    end
  endtask

  task automatic reset_cfg_alone();
    logic [31:0] data;
    logic [1:0] resp;
    int cycles_low;
    int ready_high;

    // Watch every clock over the reset
    u_pulse_core.min_phase = 0.99 * 6.410;
    u_pulse_core.max_phase = 1.01 * 6.410;
    u_pulse_pix.min_phase = 0.99 * 7.692;
    u_pulse_pix.max_phase = 1.01 * 7.692;
    u_pulse_cfg.min_phase = 0.99 * CFG_PHASE_B_NS;
    u_pulse_cfg.max_phase = 1.01 * CFG_PHASE_B_NS;
    u_pulse_cfg_out.min_phase = 0.99 * CFG_PHASE_B_NS;
    u_pulse_cfg_out.max_phase = 1.01 * CFG_PHASE_B_NS;
    wait (u_scanout.line == 1);
    traffic_on = 1;
    fork
      traffic();
    join_none
    monitoring = 1;
    repeat (20)
      @(posedge clk_cfg_out);

    // Assert rst_cfg_n alone between two edges
    #3.1;
    rst_cfg_n = 0;
    note("rst_cfg_n asserted alone in mode B");
    ready_high = 0;
    for (cycles_low = 0; cycles_low < 12; cycles_low++) begin
      @(negedge clk_cfg_out);
      if (cycles_low >= 3 && (lite_awready !== 1'b0 || lite_wready !== 1'b0 || lite_arready !== 1'b0))
        ready_high++;
    end
    check(ready_high == 0, $sformatf("AXI4-Lite readies low during the cfg reset (%0d cycles high)", ready_high));
    rst_cfg_n = 1;
    note("rst_cfg_n released");

    // Let the interrupted access finish, then read in the first free cycle
    traffic_on = 0;
    while (u_lite.busy)
      @(posedge clk_cfg_out);
    u_lite.read(ID, data, resp);
    check(resp === OKAY && data === ID_VALUE,
          $sformatf("first read after the cfg reset returns %h with response %0d", data, resp));
    repeat (200)
      @(posedge clk_cfg_out);
    monitoring = 0;
    check(rate_applied === 1'b1, "rate_applied stays B through the cfg reset");
    check(traffic_errors <= 1, $sformatf("%0d of %0d reads of ID under traffic failed, 1 allowed (the interrupted one)",
                                         traffic_errors, traffic_reads));
    u_pulse_core.report();
    u_pulse_pix.report();
    u_pulse_cfg.report();
    u_pulse_cfg_out.report();
  endtask

  // Stop a run that hangs
  initial begin
    #(WATCHDOG_NS);
    fail("run finished before the watchdog");
    finish_run();
  end

  // End the run 1 us after the first unknown value, once the other watches have seen it spread
  initial begin
    wait (watching);
    while (unknown_total() == 0)
      #100;
    #1000;
    note("stopping early on unknown values");
    finish_run();
  end

  initial begin
    void'($value$plusargs("bad=%s", bad));
    note($sformatf("four-state run, NUM_REGIONS %0d%s", NUM_REGIONS, bad == "" ? "" : {", bad input ", bad}));
    power_on();

    // Bad input: an unknown rate select, forced for a while
    if (bad == "select_x")
      fork
        begin
          #500;
          note("forcing rate_sel of the clock muxes to X for 100 ns");
          force dut.u_clocks.rate_sel = 1'bx;
          #100;
          release dut.u_clocks.rate_sel;
        end
      join_none

    configure();
    note("configured, scanout starts in mode A");
    u_scanout.running = 1;
    wait_frame(2);
    switch_to_b();
    reset_cfg_alone();
    wait_frame(u_scanout.frame + 1);
    check(flt_region[0] === 1'b1 && flt_irq === 1'b1, "region 0 fault and flt_irq raised by the layer-free scanout");
    check(u_memory.bursts > 0, $sformatf("layer fetched over AXI4 (%0d bursts, %0d beats)", u_memory.bursts,
                                         u_memory.beats));
    finish_run();
  end

endmodule
