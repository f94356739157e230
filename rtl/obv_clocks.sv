// Clocks and resets

module obv_clocks (
  input  logic clk_core_a,
  input  logic clk_core_b,
  input  logic clk_pix_a,
  input  logic clk_pix_b,
  input  logic clk_scan,
  input  logic test_mode,
  input  logic rst_cfg_n,
  input  logic rst_core_n,
  input  logic rst_pix_n,
  input  logic rate_sel,
  output logic clk_core,
  output logic clk_pix,
  output logic clk_cfg,
  output logic clk_cfg_out,
  output logic core_rst_n,
  output logic pix_rst_n,
  output logic cfg_rst_n,
  output logic blk_core_rst_n,
  output logic blk_pix_rst_n,
  output logic blk_cfg_rst_n
);

  logic blk_rst_n;
  logic clk_core_mux;
  logic clk_pix_mux;
  logic clkdiv_q;
  logic blk_core_sync_n;
  logic blk_pix_sync_n;
  logic blk_cfg_sync_n;
  logic core_sync_n;
  logic pix_sync_n;
  logic cfg_sync_n;

  // Combine the port resets into the block reset
  // It is asserted only while every port reset is asserted, as at power-on, so a
  // reset of one domain never reaches the clock muxes or the divider.
  assign blk_rst_n = rst_cfg_n | rst_core_n | rst_pix_n;

  // Select the core and pixel sources
  obv_clocks_glitch_free_mux u_clkmux_core (
    .clk_a     (clk_core_a),
    .clk_b     (clk_core_b),
    .rst_n     (blk_rst_n),
    .test_mode (test_mode),
    .sel       (rate_sel),
    .clk       (clk_core_mux)
  );

  obv_clocks_glitch_free_mux u_clkmux_pix (
    .clk_a     (clk_pix_a),
    .clk_b     (clk_pix_b),
    .rst_n     (blk_rst_n),
    .test_mode (test_mode),
    .sel       (rate_sel),
    .clk       (clk_pix_mux)
  );

  // Replace them with the scan clock in test mode
  obv_clock_mux_root u_test_core (
    .a   (clk_core_mux),
    .b   (clk_scan),
    .sel (test_mode),
    .y   (clk_core)
  );

  obv_clock_mux_root u_test_pix (
    .a   (clk_pix_mux),
    .b   (clk_scan),
    .sel (test_mode),
    .y   (clk_pix)
  );

  // Release the block reset on each clock
  obv_sync u_blk_core (
    .clk   (clk_core),
    .rst_n (blk_rst_n),
    .d     (1'b1),
    .q     (blk_core_sync_n)
  );

  obv_sync u_blk_pix (
    .clk   (clk_pix),
    .rst_n (blk_rst_n),
    .d     (1'b1),
    .q     (blk_pix_sync_n)
  );

  assign blk_core_rst_n = test_mode ? blk_rst_n : blk_core_sync_n;
  assign blk_pix_rst_n  = test_mode ? blk_rst_n : blk_pix_sync_n;

  // Divide the core clock by two
  // The scan flow leaves this flop out by its name (clkdiv), so keep that name.
  always_ff @(posedge clk_core or negedge blk_core_rst_n) begin
    if (!blk_core_rst_n) begin
      clkdiv_q <= 1'b0;
    end else begin
      clkdiv_q <= !clkdiv_q;
    end
  end

  // Forward the divided clock, or the scan clock in test mode
  obv_clock_mux u_test_cfg (
    .a   (clkdiv_q),
    .b   (clk_scan),
    .sel (test_mode),
    .y   (clk_cfg)
  );

  assign clk_cfg_out = clk_cfg;

  // Release the block reset on the divided clock
  obv_sync u_blk_cfg (
    .clk   (clk_cfg),
    .rst_n (blk_rst_n),
    .d     (1'b1),
    .q     (blk_cfg_sync_n)
  );

  assign blk_cfg_rst_n = test_mode ? blk_rst_n : blk_cfg_sync_n;

  // Synchronize assertion and release of each domain reset
  // Assertion goes through the synchronizer too, so that a reset of one domain
  // never clears a flop in the setup window of state that outlives it.
  obv_sync u_core_reset (
    .clk   (clk_core),
    .rst_n (blk_core_rst_n),
    .d     (rst_core_n),
    .q     (core_sync_n)
  );

  obv_sync u_pix_reset (
    .clk   (clk_pix),
    .rst_n (blk_pix_rst_n),
    .d     (rst_pix_n),
    .q     (pix_sync_n)
  );

  obv_sync u_cfg_reset (
    .clk   (clk_cfg),
    .rst_n (blk_cfg_rst_n),
    .d     (rst_cfg_n),
    .q     (cfg_sync_n)
  );

  // Bypass every reset synchronizer in test mode
  assign core_rst_n = test_mode ? rst_core_n : core_sync_n;
  assign pix_rst_n  = test_mode ? rst_pix_n : pix_sync_n;
  assign cfg_rst_n  = test_mode ? rst_cfg_n : cfg_sync_n;

endmodule
