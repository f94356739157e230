// Line-buffer SRAM wrapper

module obv_sram_1p_512x64 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_en,
  input  logic        wr,
  input  logic        rd,
  input  logic [8:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata,
  output logic        rvalid
);

  logic [63:0] dout;
  logic        read_q;
  logic        capture_q;
  logic [63:0] rdata_q;
  logic        capture_clk;

  RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (wr | rd),
    .A_WEN       (wr),
    .A_REN       (rd),
    .A_ADDR      (addr),
    .A_DIN       (wdata),
    .A_DLY       (1'b1),
    .A_DOUT      (dout),
    .A_BM        ({64{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (9'd0),
    .A_BIST_DIN  (64'd0),
    .A_BIST_BM   (64'd0)
  );

  // Track the read to its capture edge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_q    <= 1'b0;
      capture_q <= 1'b0;
      rvalid    <= 1'b0;
    end else begin
      read_q    <= rd;
      capture_q <= read_q;
      rvalid    <= capture_q;
    end
  end

  // Capture at the second edge after the read edge (multicycle path from A_DOUT)
  // The clock gate passes that edge alone and replaces the hold mux.
  obv_clock_gate u_capture_gate (
    .clk     (clk),
    .en      (capture_q),
    .test_en (test_en),
    .gclk    (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    rdata_q <= dout;
  end

  assign rdata = rdata_q;

  // The macro output settles over two cycles, so nothing may touch the macro right after a read
  assert property (@(posedge clk) disable iff (!rst_n) rd |=> !(rd || wr));

endmodule
