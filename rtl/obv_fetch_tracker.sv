// AXI read-channel tracker

module obv_fetch_tracker (
  input  logic        clk_core,
  input  logic        blk_core_rst_n,
  input  logic        core_rst_n,
  input  logic        test_en,
  input  logic        frame_abort,
  input  logic        issue,
  input  logic [31:0] issue_addr,
  input  logic        ready_next,
  output logic        axi_arvalid,
  input  logic        axi_arready,
  output logic [31:0] axi_araddr,
  input  logic        axi_rvalid,
  output logic        axi_rready,
  output logic        beat,
  output logic        draining,
  output logic        room,
  output logic        busy
);

  logic [7:0] owed_q;
  logic       draining_next;
  logic       address_clk;

  assign beat = axi_rvalid && axi_rready;

  // Every burst is 8 beats, so beats owed cover both counts
  assign room = (owed_q <= 8'd120) && !axi_arvalid;
  assign busy = (owed_q != 8'd0) || axi_arvalid;

  // Discard owed beats after a core reset or an abort until nothing is owed
  assign draining_next = !core_rst_n || frame_abort || (draining && busy);

  // Hold the address until its handshake, whatever the core domain does
  always_ff @(posedge clk_core or negedge blk_core_rst_n) begin
    if (!blk_core_rst_n) begin
      axi_arvalid <= 1'b0;
    end else if (issue) begin
      axi_arvalid <= 1'b1;
    end else if (axi_arready) begin
      axi_arvalid <= 1'b0;
    end
  end

  // Load the address at issue only
  obv_clock_gate u_address_gate (
    .clk     (clk_core),
    .en      (issue),
    .test_en (test_en),
    .gclk    (address_clk)
  );

  always_ff @(posedge address_clk or negedge blk_core_rst_n) begin
    if (!blk_core_rst_n) begin
      axi_araddr <= 32'd0;
    end else begin
      axi_araddr <= issue_addr;
    end
  end

  // Count owed beats
  always_ff @(posedge clk_core or negedge blk_core_rst_n) begin
    if (!blk_core_rst_n) begin
      owed_q <= 8'd0;
    end else begin
      owed_q <= owed_q + ((axi_arvalid && axi_arready) ? 8'd8 : 8'd0) - {7'd0, beat};
    end
  end

  // Drain state and registered RREADY
  always_ff @(posedge clk_core or negedge blk_core_rst_n) begin
    if (!blk_core_rst_n) begin
      draining   <= 1'b0;
      axi_rready <= 1'b0;
    end else begin
      draining   <= draining_next;
      axi_rready <= draining_next || ready_next;
    end
  end

  assert property (@(posedge clk_core) disable iff (!blk_core_rst_n) issue |-> !axi_arvalid);
  assert property (@(posedge clk_core) disable iff (!blk_core_rst_n) beat |-> (owed_q != 8'd0));

endmodule
