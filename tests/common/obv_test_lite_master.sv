// AXI4-Lite master

`timescale 1ns / 1ps

module obv_test_lite_master (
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

  import obv_test_pkg::*;

  int timeout_cycles = 4000;
  int writes = 0;
  int reads = 0;
  bit busy = 0;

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
  end

  // Drive just after the rising edge and sample at the falling edge, since every
  // output of the slave is registered on the rising edge
  task automatic next_cycle();
    @(posedge clk);
    #1;
  endtask

  // Wait for the previous access, then start on the next edge
  task automatic claim();
    while (busy)
      @(posedge clk);
    busy = 1;
  endtask

  task automatic write(logic [15:0] address, logic [31:0] data, output logic [1:0] resp,
                       input logic [3:0] strobe = 4'hF);
    bit address_done;
    bit data_done;
    int cycles;
    claim();
    next_cycle();
    awvalid = 1;
    awaddr = address;
    wvalid = 1;
    wdata = data;
    wstrb = strobe;
    bready = 1;
    address_done = 0;
    data_done = 0;
    resp = 'x;
    for (cycles = 0; cycles < timeout_cycles; cycles++) begin
      @(negedge clk);
      if (awvalid && awready === 1'b1)
        address_done = 1;
      if (wvalid && wready === 1'b1)
        data_done = 1;
      if (bvalid === 1'b1) begin
        resp = bresp;
        break;
      end
      next_cycle();
      awvalid = !address_done;
      wvalid = !data_done;
    end
    next_cycle();
    awvalid = 0;
    wvalid = 0;
    bready = 0;
    if (cycles >= timeout_cycles)
      fail($sformatf("lite: write of %h answered within %0d cycles", address, timeout_cycles));
    writes++;
    busy = 0;
  endtask

  task automatic read(logic [15:0] address, output logic [31:0] data, output logic [1:0] resp);
    bit address_done;
    int cycles;
    claim();
    next_cycle();
    arvalid = 1;
    araddr = address;
    rready = 1;
    address_done = 0;
    data = 'x;
    resp = 'x;
    for (cycles = 0; cycles < timeout_cycles; cycles++) begin
      @(negedge clk);
      if (arvalid && arready === 1'b1)
        address_done = 1;
      if (rvalid === 1'b1) begin
        data = rdata;
        resp = rresp;
        break;
      end
      next_cycle();
      arvalid = !address_done;
    end
    next_cycle();
    arvalid = 0;
    rready = 0;
    if (cycles >= timeout_cycles)
      fail($sformatf("lite: read of %h answered within %0d cycles", address, timeout_cycles));
    reads++;
    busy = 0;
  endtask

  // Write and expect OKAY
  task automatic write_ok(logic [15:0] address, logic [31:0] data);
    logic [1:0] resp;
    write(address, data, resp);
    if (resp !== OKAY)
      fail($sformatf("lite: write of %h to %h answered %0d", data, address, resp));
  endtask

  // Read and expect OKAY
  task automatic read_ok(logic [15:0] address, output logic [31:0] data);
    logic [1:0] resp;
    read(address, data, resp);
    if (resp !== OKAY)
      fail($sformatf("lite: read of %h answered %0d", address, resp));
  endtask

endmodule
