// Region register bridge

module obv_regs_bridge (
  input  logic        clk_cfg,
  input  logic        cfg_rst_n,
  input  logic        blk_cfg_rst_n,
  input  logic        test_en,
  input  logic        start,
  input  logic        write,
  input  logic [13:2] addr,
  input  logic [31:0] wdata,
  output logic        done,
  output logic        err,
  output logic [31:0] rdata,

  input  logic        clk_pix,
  input  logic        pix_rst_n,
  input  logic        blk_pix_rst_n,
  output logic        pr_wr,
  output logic        pr_rd,
  output logic [13:2] pr_addr,
  output logic [31:0] pr_wdata,
  input  logic [31:0] pr_rdata
);

  logic        req_tgl_q;
  logic        req_write_q;
  logic [13:2] req_addr_q;
  logic [31:0] req_wdata_q;
  logic        queued_q;
  logic        waiting_q;
  logic        ack_cfg;
  logic        pix_up_cfg;
  logic        busy;
  logic        refused;
  logic        send;
  logic        send_clk;

  logic        req_pix;
  logic        served_q;
  logic        pix_up_q;
  logic        wr_q;
  logic        rd_q;
  logic        capture_q;
  logic [13:2] addr_q;
  logic [31:0] wdata_q;
  logic        ack_tgl_q;
  logic        ack_err_q;
  logic [31:0] ack_rdata_q;
  logic        new_req;
  logic        take_clk;
  logic        acknowledge;
  logic        ack_clk;

  // Configuration side

  // Follow the pixel reset and the acknowledge toggle
  obv_sync u_pix_state (
    .clk   (clk_cfg),
    .rst_n (blk_cfg_rst_n),
    .d     (pix_up_q),
    .q     (pix_up_cfg)
  );

  obv_sync u_ack_sync (
    .clk   (clk_cfg),
    .rst_n (blk_cfg_rst_n),
    .d     (ack_tgl_q),
    .q     (ack_cfg)
  );

  assign busy    = req_tgl_q != ack_cfg;
  assign refused = start && !pix_up_cfg;
  assign send    = ((start && pix_up_cfg) || queued_q) && !busy;

  // Send the request toggle with its payload
  // The toggle pair and the payload live on the block reset on both sides.
  // A reset of one side alone would leave the pair unequal, which the other
  // side takes for a new request and so repeats the last access. Every gate
  // here also opens during the block reset, so that a simulation started in
  // reset still loads the reset values.
  obv_clock_gate u_send_gate (
    .clk     (clk_cfg),
    .en      (send || !blk_cfg_rst_n),
    .test_en (test_en),
    .gclk    (send_clk)
  );

  always_ff @(posedge send_clk or negedge blk_cfg_rst_n) begin
    if (!blk_cfg_rst_n) begin
      req_tgl_q   <= 1'b0;
      req_write_q <= 1'b0;
      req_addr_q  <= '0;
      req_wdata_q <= '0;
    end else begin
      req_tgl_q   <= !req_tgl_q;
      req_write_q <= write;
      req_addr_q  <= addr;
      req_wdata_q <= wdata;
    end
  end

  // Wait for a previous acknowledge, then for our own
  // A request cut off by a configuration reset is forgotten here, but the
  // pixel side still completes it, so the next one waits while busy is high.
  always_ff @(posedge clk_cfg or negedge cfg_rst_n) begin
    if (!cfg_rst_n) begin
      queued_q  <= 1'b0;
      waiting_q <= 1'b0;
    end else begin
      if (send) begin
        queued_q <= 1'b0;
      end else if (start && pix_up_cfg) begin
        queued_q <= 1'b1;
      end

      if (send) begin
        waiting_q <= 1'b1;
      end else if (!busy) begin
        waiting_q <= 1'b0;
      end
    end
  end

  // Answer at once while the pixel domain is in reset
  // The acknowledge data crosses without a synchronizer, as the payload does.
  assign done  = refused || (waiting_q && !busy);
  assign err   = refused || ack_err_q;
  assign rdata = refused ? '0 : ack_rdata_q;

  // Pixel side

  // Track the end of the pixel reset
  always_ff @(posedge clk_pix or negedge pix_rst_n) begin
    if (!pix_rst_n) begin
      pix_up_q <= 1'b0;
    end else begin
      pix_up_q <= 1'b1;
    end
  end

  // Synchronize the request toggle
  obv_sync u_req_sync (
    .clk   (clk_pix),
    .rst_n (blk_pix_rst_n),
    .d     (req_tgl_q),
    .q     (req_pix)
  );

  assign new_req     = req_pix != served_q;
  assign acknowledge = (new_req && !pix_up_q) || wr_q || capture_q;

  // Issue the access
  always_ff @(posedge clk_pix or negedge blk_pix_rst_n) begin
    if (!blk_pix_rst_n) begin
      wr_q      <= 1'b0;
      rd_q      <= 1'b0;
      capture_q <= 1'b0;
    end else begin
      wr_q      <= new_req && pix_up_q && req_write_q;
      rd_q      <= new_req && pix_up_q && !req_write_q;
      capture_q <= rd_q;
    end
  end

  // Take a new request
  // The payload crosses without a synchronizer. It is held from the toggle
  // until the acknowledge, so it has settled before the toggle passes both stages.
  obv_clock_gate u_take_gate (
    .clk     (clk_pix),
    .en      (new_req || !blk_pix_rst_n),
    .test_en (test_en),
    .gclk    (take_clk)
  );

  always_ff @(posedge take_clk or negedge blk_pix_rst_n) begin
    if (!blk_pix_rst_n) begin
      served_q <= 1'b0;
      addr_q   <= '0;
      wdata_q  <= '0;
    end else begin
      served_q <= req_pix;
      addr_q   <= req_addr_q;
      wdata_q  <= req_wdata_q;
    end
  end

  // Toggle the acknowledge
  // A write is acknowledged as it is issued, a read with its data, and a
  // request that meets the pixel reset at once with an error.
  obv_clock_gate u_ack_gate (
    .clk     (clk_pix),
    .en      (acknowledge || !blk_pix_rst_n),
    .test_en (test_en),
    .gclk    (ack_clk)
  );

  always_ff @(posedge ack_clk or negedge blk_pix_rst_n) begin
    if (!blk_pix_rst_n) begin
      ack_tgl_q   <= 1'b0;
      ack_err_q   <= 1'b0;
      ack_rdata_q <= '0;
    end else begin
      ack_tgl_q   <= !ack_tgl_q;
      ack_err_q   <= !pix_up_q;
      ack_rdata_q <= (capture_q && pix_up_q) ? pr_rdata : '0;
    end
  end

  assign pr_wr    = wr_q && pix_up_q;
  assign pr_rd    = rd_q && pix_up_q;
  assign pr_addr  = addr_q;
  assign pr_wdata = wdata_q;

endmodule
