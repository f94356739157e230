// AXI4-Lite slave

module obv_lite (
  input  logic        clk_cfg,
  input  logic        cfg_rst_n,
  input  logic        blk_cfg_rst_n,
  input  logic        test_en,

  input  logic        lite_awvalid,
  output logic        lite_awready,
  input  logic [15:0] lite_awaddr,
  input  logic        lite_wvalid,
  output logic        lite_wready,
  input  logic [31:0] lite_wdata,
  input  logic [3:0]  lite_wstrb,
  output logic        lite_bvalid,
  input  logic        lite_bready,
  output logic [1:0]  lite_bresp,
  input  logic        lite_arvalid,
  output logic        lite_arready,
  input  logic [15:0] lite_araddr,
  output logic        lite_rvalid,
  input  logic        lite_rready,
  output logic [31:0] lite_rdata,
  output logic [1:0]  lite_rresp,

  output logic        reg_req,
  output logic        reg_write,
  output logic [15:0] reg_addr,
  output logic [31:0] reg_wdata,
  output logic [3:0]  reg_wstrb,
  input  logic        reg_done,
  input  logic        reg_err,
  input  logic [31:0] reg_rdata
);

  localparam logic [1:0] RESP_OKAY   = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  typedef enum logic [2:0] {
    IDLE,
    WRITE_ADDRESS,
    WRITE_DATA,
    READ_ADDRESS,
    ACCESS,
    WRITE_RESP,
    READ_RESP
  } state_t;

  state_t      state_q;
  state_t      state_next;
  logic        write_q;
  logic        failed_q;
  logic [15:0] addr_q;
  logic [31:0] wdata_q;
  logic [3:0]  wstrb_q;
  logic [1:0]  resp_q;
  logic [31:0] rdata_q;
  logic        cfg_up_q;
  logic        req_q;
  logic        awready_q;
  logic        wready_q;
  logic        arready_q;
  logic        bvalid_q;
  logic        rvalid_q;
  logic        take_write;
  logic        take_read;
  logic        take_data;
  logic        take_address;
  logic        finish;
  logic        address_clk;
  logic        data_clk;
  logic        response_clk;

  // Track the end of the configuration reset
  always_ff @(posedge clk_cfg or negedge cfg_rst_n) begin
    if (!cfg_rst_n) begin
      cfg_up_q <= 1'b0;
    end else begin
      cfg_up_q <= 1'b1;
    end
  end

  // Detect the handshakes
  assign take_write   = awready_q && lite_awvalid;
  assign take_read    = arready_q && lite_arvalid;
  assign take_data    = wready_q && lite_wvalid;
  assign take_address = take_write || take_read;
  assign finish       = state_q == ACCESS && cfg_up_q && (failed_q || reg_done);

  // Choose the next access from the valids at a free edge, a write first
  // An address phase that a configuration reset cuts before its handshake was
  // never taken, so the slave goes back to choosing once the reset ends.
  always_comb begin
    state_next = state_q;
    unique case (state_q)
      IDLE: begin
        if (cfg_up_q && lite_awvalid) begin
          state_next = WRITE_ADDRESS;
        end else if (cfg_up_q && lite_arvalid) begin
          state_next = READ_ADDRESS;
        end
      end

      WRITE_ADDRESS: begin
        if (take_write) begin
          state_next = take_data ? ACCESS : WRITE_DATA;
        end else if (!cfg_up_q) begin
          state_next = IDLE;
        end
      end

      WRITE_DATA: begin
        if (take_data) begin
          state_next = ACCESS;
        end
      end

      READ_ADDRESS: begin
        if (take_read) begin
          state_next = ACCESS;
        end else if (!cfg_up_q) begin
          state_next = IDLE;
        end
      end

      ACCESS: begin
        if (finish) begin
          state_next = write_q ? WRITE_RESP : READ_RESP;
        end
      end

      WRITE_RESP: begin
        if (lite_bready) begin
          state_next = IDLE;
        end
      end

      READ_RESP: begin
        if (lite_rready) begin
          state_next = IDLE;
        end
      end

      default: begin
        state_next = IDLE;
      end
    endcase
  end

  // Sequence the access
  // This state lives on the block reset, so that a handshake taken before a
  // configuration reset is still answered after it. An access that the reset
  // interrupts before its response gets SLVERR, a write only after its W beat.
  always_ff @(posedge clk_cfg or negedge blk_cfg_rst_n) begin
    if (!blk_cfg_rst_n) begin
      state_q  <= IDLE;
      failed_q <= 1'b0;
      bvalid_q <= 1'b0;
      rvalid_q <= 1'b0;
    end else begin
      state_q  <= state_next;
      bvalid_q <= state_next == WRITE_RESP;
      rvalid_q <= state_next == READ_RESP;

      if (state_q inside {WRITE_DATA, ACCESS} && !cfg_up_q) begin
        failed_q <= 1'b1;
      end else if (finish) begin
        failed_q <= 1'b0;
      end
    end
  end

  // Raise the readies for the next cycle
  // They clear at once in a configuration reset, and the data ready of a write
  // that waits for its W beat rises again after it.
  always_ff @(posedge clk_cfg or negedge cfg_rst_n) begin
    if (!cfg_rst_n) begin
      awready_q <= 1'b0;
      wready_q  <= 1'b0;
      arready_q <= 1'b0;
    end else begin
      awready_q <= state_next == WRITE_ADDRESS;
      wready_q  <= state_next inside {WRITE_ADDRESS, WRITE_DATA};
      arready_q <= state_next == READ_ADDRESS;
    end
  end

  // Hold the address
  // Each gate also opens during the block reset, so that a simulation started
  // in reset still loads the reset values.
  obv_clock_gate u_address_gate (
    .clk     (clk_cfg),
    .en      (take_address || !blk_cfg_rst_n),
    .test_en (test_en),
    .gclk    (address_clk)
  );

  always_ff @(posedge address_clk or negedge blk_cfg_rst_n) begin
    if (!blk_cfg_rst_n) begin
      write_q <= 1'b0;
      addr_q  <= '0;
    end else begin
      write_q <= take_write;
      addr_q  <= take_write ? lite_awaddr : lite_araddr;
    end
  end

  // Hold the write data
  obv_clock_gate u_data_gate (
    .clk     (clk_cfg),
    .en      (take_data || !blk_cfg_rst_n),
    .test_en (test_en),
    .gclk    (data_clk)
  );

  always_ff @(posedge data_clk or negedge blk_cfg_rst_n) begin
    if (!blk_cfg_rst_n) begin
      wdata_q <= '0;
      wstrb_q <= '0;
    end else begin
      wdata_q <= lite_wdata;
      wstrb_q <= lite_wstrb;
    end
  end

  // Hold the response
  obv_clock_gate u_response_gate (
    .clk     (clk_cfg),
    .en      (finish || !blk_cfg_rst_n),
    .test_en (test_en),
    .gclk    (response_clk)
  );

  always_ff @(posedge response_clk or negedge blk_cfg_rst_n) begin
    if (!blk_cfg_rst_n) begin
      resp_q  <= RESP_OKAY;
      rdata_q <= '0;
    end else begin
      resp_q  <= (failed_q || reg_err) ? RESP_SLVERR : RESP_OKAY;
      rdata_q <= (failed_q || write_q) ? '0 : reg_rdata;
    end
  end

  // Issue one request as the access starts
  always_ff @(posedge clk_cfg or negedge cfg_rst_n) begin
    if (!cfg_rst_n) begin
      req_q <= 1'b0;
    end else begin
      req_q <= (take_read || take_data) && !failed_q;
    end
  end

  assign reg_req   = req_q;
  assign reg_write = write_q;
  assign reg_addr  = addr_q;
  assign reg_wdata = wdata_q;
  assign reg_wstrb = wstrb_q;

  // Drive the ports from their registers
  // A response that is already valid stays valid with its payload through a
  // configuration reset until its handshake, because the master is not reset.
  assign lite_awready = awready_q;
  assign lite_wready  = wready_q;
  assign lite_arready = arready_q;
  assign lite_bvalid  = bvalid_q;
  assign lite_bresp   = resp_q;
  assign lite_rvalid  = rvalid_q;
  assign lite_rdata   = rdata_q;
  assign lite_rresp   = resp_q;

endmodule
