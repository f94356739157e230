// Line buffers, three SRAMs per layer

module obv_linebuf (
  input  logic             clk_core,
  input  logic             core_rst_n,
  input  logic             test_en,
  input  logic [3:0]       lb_wr,
  input  logic [3:0][1:0]  lb_wbuf,
  input  logic [3:0][8:0]  lb_waddr,
  input  logic [3:0][63:0] lb_wdata,
  input  logic [3:0]       lb_rd,
  input  logic [3:0][8:0]  lb_raddr,
  input  logic [3:0][1:0]  lb_rbuf0,
  input  logic [3:0][1:0]  lb_rbuf1,
  output logic [3:0]       lb_rvalid,
  output logic [3:0][63:0] lb_rdata0,
  output logic [3:0][63:0] lb_rdata1
);

  logic [3:0][2:0]       sram_wr;
  logic [3:0][2:0]       sram_rd;
  logic [3:0][2:0][8:0]  sram_addr;
  logic [3:0][2:0][63:0] sram_rdata;
  logic [3:0][2:0]       sram_rvalid;

  // Route the fill write and the line-pair read to each buffer
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      for (int b = 0; b < 3; b++) begin
        sram_wr[k][b]   = lb_wr[k] && (lb_wbuf[k] == 2'(b));
        sram_rd[k][b]   = lb_rd[k] && ((lb_rbuf0[k] == 2'(b)) || (lb_rbuf1[k] == 2'(b)));
        sram_addr[k][b] = sram_wr[k][b] ? lb_waddr[k] : lb_raddr[k];
      end
    end
  end

  obv_sram_1p_512x64 u_l0_b0 (
    .clk     (clk_core),
    .rst_n   (core_rst_n),
    .test_en (test_en),
    .wr      (sram_wr[0][0]),
    .rd      (sram_rd[0][0]),
    .addr    (sram_addr[0][0]),
    .wdata   (lb_wdata[0]),
    .rdata   (sram_rdata[0][0]),
    .rvalid  (sram_rvalid[0][0])
  );

  obv_sram_1p_512x64 u_l0_b1 (
    .clk     (clk_core),
    .rst_n   (core_rst_n),
    .test_en (test_en),
    .wr      (sram_wr[0][1]),
    .rd      (sram_rd[0][1]),
    .addr    (sram_addr[0][1]),
    .wdata   (lb_wdata[0]),
    .rdata   (sram_rdata[0][1]),
    .rvalid  (sram_rvalid[0][1])
  );

  obv_sram_1p_512x64 u_l0_b2 (
    .clk     (clk_core),
    .rst_n   (core_rst_n),
    .test_en (test_en),
    .wr      (sram_wr[0][2]),
    .rd      (sram_rd[0][2]),
    .addr    (sram_addr[0][2]),
    .wdata   (lb_wdata[0]),
    .rdata   (sram_rdata[0][2]),
    .rvalid  (sram_rvalid[0][2])
  );

  obv_sram_1p_512x64 u_l1_b0 (
    .clk     (clk_core),
    .rst_n   (core_rst_n),
    .test_en (test_en),
    .wr      (sram_wr[1][0]),
    .rd      (sram_rd[1][0]),
    .addr    (sram_addr[1][0]),
    .wdata   (lb_wdata[1]),
    .rdata   (sram_rdata[1][0]),
    .rvalid  (sram_rvalid[1][0])
  );

  obv_sram_1p_512x64 u_l1_b1 (
    .clk     (clk_core),
    .rst_n   (core_rst_n),
    .test_en (test_en),
    .wr      (sram_wr[1][1]),
    .rd      (sram_rd[1][1]),
    .addr    (sram_addr[1][1]),
    .wdata   (lb_wdata[1]),
    .rdata   (sram_rdata[1][1]),
    .rvalid  (sram_rvalid[1][1])
  );

  obv_sram_1p_512x64 u_l1_b2 (
    .clk     (clk_core),
    .rst_n   (core_rst_n),
    .test_en (test_en),
    .wr      (sram_wr[1][2]),
    .rd      (sram_rd[1][2]),
    .addr    (sram_addr[1][2]),
    .wdata   (lb_wdata[1]),
    .rdata   (sram_rdata[1][2]),
    .rvalid  (sram_rvalid[1][2])
  );

  obv_sram_1p_512x64 u_l2_b0 (
    .clk     (clk_core),
    .rst_n   (core_rst_n),
    .test_en (test_en),
    .wr      (sram_wr[2][0]),
    .rd      (sram_rd[2][0]),
    .addr    (sram_addr[2][0]),
    .wdata   (lb_wdata[2]),
    .rdata   (sram_rdata[2][0]),
    .rvalid  (sram_rvalid[2][0])
  );

  obv_sram_1p_512x64 u_l2_b1 (
    .clk     (clk_core),
    .rst_n   (core_rst_n),
    .test_en (test_en),
    .wr      (sram_wr[2][1]),
    .rd      (sram_rd[2][1]),
    .addr    (sram_addr[2][1]),
    .wdata   (lb_wdata[2]),
    .rdata   (sram_rdata[2][1]),
    .rvalid  (sram_rvalid[2][1])
  );

  obv_sram_1p_512x64 u_l2_b2 (
    .clk     (clk_core),
    .rst_n   (core_rst_n),
    .test_en (test_en),
    .wr      (sram_wr[2][2]),
    .rd      (sram_rd[2][2]),
    .addr    (sram_addr[2][2]),
    .wdata   (lb_wdata[2]),
    .rdata   (sram_rdata[2][2]),
    .rvalid  (sram_rvalid[2][2])
  );

  obv_sram_1p_512x64 u_l3_b0 (
    .clk     (clk_core),
    .rst_n   (core_rst_n),
    .test_en (test_en),
    .wr      (sram_wr[3][0]),
    .rd      (sram_rd[3][0]),
    .addr    (sram_addr[3][0]),
    .wdata   (lb_wdata[3]),
    .rdata   (sram_rdata[3][0]),
    .rvalid  (sram_rvalid[3][0])
  );

  obv_sram_1p_512x64 u_l3_b1 (
    .clk     (clk_core),
    .rst_n   (core_rst_n),
    .test_en (test_en),
    .wr      (sram_wr[3][1]),
    .rd      (sram_rd[3][1]),
    .addr    (sram_addr[3][1]),
    .wdata   (lb_wdata[3]),
    .rdata   (sram_rdata[3][1]),
    .rvalid  (sram_rvalid[3][1])
  );

  obv_sram_1p_512x64 u_l3_b2 (
    .clk     (clk_core),
    .rst_n   (core_rst_n),
    .test_en (test_en),
    .wr      (sram_wr[3][2]),
    .rd      (sram_rd[3][2]),
    .addr    (sram_addr[3][2]),
    .wdata   (lb_wdata[3]),
    .rdata   (sram_rdata[3][2]),
    .rvalid  (sram_rvalid[3][2])
  );

  // Select the captured words of the line pair
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      lb_rdata0[k] = sram_rdata[k][0];
      lb_rdata1[k] = sram_rdata[k][0];
      lb_rvalid[k] = sram_rvalid[k][0];
      for (int b = 1; b < 3; b++) begin
        if (lb_rbuf0[k] == 2'(b)) begin
          lb_rdata0[k] = sram_rdata[k][b];
          lb_rvalid[k] = sram_rvalid[k][b];
        end
        if (lb_rbuf1[k] == 2'(b)) begin
          lb_rdata1[k] = sram_rdata[k][b];
        end
      end
    end
  end

  // The fill buffer is never one of the line pair
  for (genvar k = 0; k < 4; k++) begin : g_check
    assert property (@(posedge clk_core) disable iff (!core_rst_n)
                     !(lb_wr[k] && lb_rd[k] && ((lb_wbuf[k] == lb_rbuf0[k]) || (lb_wbuf[k] == lb_rbuf1[k]))));
  end

endmodule
