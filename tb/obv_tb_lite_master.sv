// AXI4-Lite master on the forwarded clock

`timescale 1ns / 1ps

module obv_tb_lite_master (
  input  logic        clk,
  output logic        awvalid,
  input  logic        awready,
  output logic [15:0] awaddr,
  output logic        wvalid,
  input  logic        wready,
  output logic [31:0] wdata,
  output logic [3:0]  wstrb,
  input  logic        bvalid,
  output logic        bready,
  input  logic [1:0]  bresp,
  output logic        arvalid,
  input  logic        arready,
  output logic [15:0] araddr,
  input  logic        rvalid,
  output logic        rready,
  input  logic [31:0] rdata,
  input  logic [1:0]  rresp
);

  import obv_tb_pkg::*;

  localparam int OKAY = 0;
  localparam int ANY = -1;
  localparam int TIMEOUT = 4000;

  bit busy = 0;
  int next_ticket = 0;
  int serving = 0;
  bit hold_response = 0;
  bit hold_data = 0;
  bit start_now = 0;
  int writes_done = 0;
  int reads_done = 0;
  int last_resp;

  // Time from a rising edge of clk to the change of an input
  realtime launch_delay = 1.0;

  // One request at a time, served by the loop below
  bit          request = 0;
  bit          request_write;
  bit          request_both = 0;
  bit          request_overlap = 0;
  logic [15:0] request_read_address;
  logic [15:0] request_address;
  logic [31:0] request_data;
  logic [3:0]  request_strobe;
  int          request_expected;
  logic [31:0] response_data;

  initial begin
    awvalid = 0;
    awaddr = '0;
    wvalid = 0;
    wdata = '0;
    wstrb = '0;
    bready = 0;
    arvalid = 0;
    araddr = '0;
    rready = 0;
    forever begin
      wait (request);
      if (request_both)
        serve_both();
      else if (request_overlap)
        serve_overlap();
      else if (request_write)
        serve_write();
      else
        serve_read();
      request = 0;
    end
  end

  task automatic access(bit is_write, logic [15:0] address, logic [31:0] data, logic [3:0] strobe,
                        int expected, output logic [31:0] result);
    int ticket;
    ticket = next_ticket++;
    while (serving != ticket)
      @(serving);
    busy = 1;
    request_write = is_write;
    request_address = address;
    request_data = data;
    request_strobe = strobe;
    request_expected = expected;
    request = 1;
    wait (!request);
    result = response_data;
    busy = 0;
    serving++;
  endtask

  task automatic write(logic [15:0] address, logic [31:0] data, int expected = OKAY,
                       logic [3:0] strobe = 4'hF);
    logic [31:0] unused;
    access(1, address, data, strobe, expected, unused);
  endtask

  task automatic read(logic [15:0] address, output logic [31:0] data, input int expected = OKAY);
    access(0, address, 32'h0, 4'h0, expected, data);
  endtask

  // Offer a write and a read of one address in the same cycle
  task automatic write_and_read(logic [15:0] address, logic [31:0] data, output logic [31:0] result);
    request_both = 1;
    access(1, address, data, 4'hF, OKAY, result);
    request_both = 0;
  endtask

  // Offer a write while a read is in progress and its response is held back
  task automatic read_then_write(logic [15:0] read_address, logic [15:0] write_address, logic [31:0] data,
                                 output logic [31:0] result);
    request_overlap = 1;
    request_read_address = read_address;
    access(1, write_address, data, 4'hF, OKAY, result);
    request_overlap = 0;
  endtask

  task automatic read_check(logic [15:0] address, logic [31:0] expected_data,
                            logic [31:0] mask = 32'hFFFF_FFFF, string name = "");
    logic [31:0] data;
    read(address, data);
    if (last_resp == OKAY && ((data ^ expected_data) & mask) != 0)
      fail($sformatf("AXI4-Lite: %s at %h read %h, expected %h (mask %h)", name, address, data,
                     expected_data, mask));
  endtask

  function automatic void check_resp(string kind, logic [1:0] resp);
    last_resp = int'(resp);
    if (request_expected != ANY && int'(resp) != request_expected)
      fail($sformatf("AXI4-Lite: %s of %h answered %0d, expected %0d", kind, request_address, resp,
                     request_expected));
  endfunction

  // Start on the next cycle, or in the current one when start_now is set
  task automatic align();
    if (start_now)
      start_now = 0;
    else begin
      @(posedge clk);
      #launch_delay;
    end
  endtask

  task automatic serve_write();
    align();
    awvalid = 1;
    awaddr = request_address;
    wvalid = 1;
    wdata = request_data;
    wstrb = request_strobe;
    finish_write(0, 0);
  endtask

  task automatic finish_write(bit address_done, bit data_done);
    int cycles;
    awvalid = !address_done;
    wvalid = !data_done && !hold_data;
    cycles = 0;

    // Address and data, in either order, the data held back while hold_data is set
    while (!(address_done && data_done) && cycles < TIMEOUT) begin
      @(negedge clk);
      if (awvalid && awready === 1'b1)
        address_done = 1;
      if (wvalid && wready === 1'b1)
        data_done = 1;

      // Take a response that comes before the data, which the protocol monitor reports
      if (bvalid === 1'b1 && !(address_done && data_done))
        break;
      @(posedge clk);
      #launch_delay;
      awvalid = !address_done;
      wvalid = !data_done && !hold_data;
      cycles++;
    end

    // Response
    while (cycles < TIMEOUT) begin
      bready = !hold_response;
      @(negedge clk);
      if (bready && bvalid === 1'b1)
        break;
      @(posedge clk);
      #launch_delay;
      cycles++;
    end
    if (cycles >= TIMEOUT)
      fail($sformatf("AXI4-Lite: write of %h timed out", request_address));
    else
      check_resp("write", bresp);
    @(posedge clk);
    #launch_delay;
    bready = 0;
    awvalid = 0;
    wvalid = 0;
    writes_done++;
  endtask

  task automatic serve_read();
    bit address_done;
    int cycles;
    align();
    arvalid = 1;
    araddr = request_address;
    address_done = 0;
    cycles = 0;
    response_data = 'x;
    while (!address_done && cycles < TIMEOUT) begin
      @(negedge clk);
      if (arready === 1'b1)
        address_done = 1;
      @(posedge clk);
      #launch_delay;
      arvalid = !address_done;
      cycles++;
    end
    while (cycles < TIMEOUT) begin
      rready = !hold_response;
      @(negedge clk);
      if (rready && rvalid === 1'b1) begin
        response_data = rdata;
        break;
      end
      @(posedge clk);
      #launch_delay;
      cycles++;
    end
    if (cycles >= TIMEOUT)
      fail($sformatf("AXI4-Lite: read of %h timed out", request_address));
    else
      check_resp("read", rresp);
    @(posedge clk);
    #launch_delay;
    rready = 0;
    arvalid = 0;
    reads_done++;
  endtask

  task automatic serve_overlap();
    bit address_done;
    bit data_done;
    bit read_done;
    int held;
    int cycles;
    align();
    arvalid = 1;
    araddr = request_read_address;
    cycles = 0;
    response_data = 'x;

    // Read address
    while (cycles < TIMEOUT) begin
      @(negedge clk);
      if (arready === 1'b1)
        break;
      @(posedge clk);
      #launch_delay;
      cycles++;
    end
    @(posedge clk);
    #launch_delay;
    arvalid = 0;

    // Offer the write and hold the read response for a few cycles
    awvalid = 1;
    awaddr = request_address;
    wvalid = 1;
    wdata = request_data;
    wstrb = request_strobe;
    address_done = 0;
    data_done = 0;
    read_done = 0;
    held = 0;
    while (!read_done && cycles < TIMEOUT) begin
      @(negedge clk);
      if ((awvalid && awready === 1'b1) || (wvalid && wready === 1'b1))
        fail($sformatf("AXI4-Lite: write of %h taken while the read of %h was in progress", request_address,
                       request_read_address));
      if (awvalid && awready === 1'b1)
        address_done = 1;
      if (wvalid && wready === 1'b1)
        data_done = 1;
      if (rready && rvalid === 1'b1) begin
        read_done = 1;
        response_data = rdata;
        last_resp = int'(rresp);
        if (rresp != 2'b00)
          fail($sformatf("AXI4-Lite: read of %h answered %0d with a write waiting", request_read_address, rresp));
      end
      if (rvalid === 1'b1)
        held++;
      @(posedge clk);
      #launch_delay;
      awvalid = !address_done;
      wvalid = !data_done;
      rready = held >= 6 && !read_done;
      cycles++;
    end
    rready = 0;
    if (!read_done)
      fail($sformatf("AXI4-Lite: read of %h timed out with a write waiting", request_read_address));
    reads_done++;

    // Complete the write
    finish_write(address_done, data_done);
  endtask

  task automatic serve_both();
    bit address_taken;
    bit data_taken;
    bit read_taken;
    bit write_done;
    bit read_done;
    int cycles;
    align();
    awvalid = 1;
    awaddr = request_address;
    wvalid = 1;
    wdata = request_data;
    wstrb = request_strobe;
    arvalid = 1;
    araddr = request_address;
    bready = 1;
    rready = 1;
    address_taken = 0;
    data_taken = 0;
    read_taken = 0;
    write_done = 0;
    read_done = 0;
    cycles = 0;
    while (!(write_done && read_done) && cycles < TIMEOUT) begin
      @(negedge clk);
      if (awvalid && awready === 1'b1)
        address_taken = 1;
      if (wvalid && wready === 1'b1)
        data_taken = 1;
      if (arvalid && arready === 1'b1) begin
        read_taken = 1;
        if (!write_done)
          fail("AXI4-Lite: read taken before the waiting write completed");
      end
      if (bvalid === 1'b1) begin
        write_done = 1;
        check_resp("write", bresp);
      end
      if (rvalid === 1'b1) begin
        read_done = 1;
        response_data = rdata;
        check_resp("read", rresp);
      end
      @(posedge clk);
      #launch_delay;
      awvalid = !address_taken;
      wvalid = !data_taken;
      arvalid = !read_taken;
      bready = !write_done;
      rready = !read_done;
      cycles++;
    end
    if (cycles >= TIMEOUT)
      fail($sformatf("AXI4-Lite: write and read of %h timed out", request_address));
    awvalid = 0;
    wvalid = 0;
    arvalid = 0;
    bready = 0;
    rready = 0;
    writes_done++;
    reads_done++;
  endtask

endmodule
