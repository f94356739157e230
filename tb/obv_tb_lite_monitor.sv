// AXI4-Lite slave protocol monitor

`timescale 1ns / 1ps

module obv_tb_lite_monitor (
  input logic        clk,
  input logic        active,
  input logic        cfg_reset_n,
  input logic        awvalid,
  input logic        awready,
  input logic        wvalid,
  input logic        wready,
  input logic        bvalid,
  input logic        bready,
  input logic [1:0]  bresp,
  input logic        arvalid,
  input logic        arready,
  input logic        rvalid,
  input logic        rready,
  input logic [31:0] rdata,
  input logic [1:0]  rresp
);

  import obv_tb_pkg::*;

  int address_writes = 0;
  int data_writes = 0;
  int write_responses = 0;
  int address_reads = 0;
  int read_responses = 0;
  int reset_cycles = 0;
  int since_reset = 100;
  bit reset_reported = 0;
  bit prev_bwait = 0;
  bit prev_rwait = 0;
  logic [1:0] prev_bresp;
  logic [1:0] prev_rresp;
  logic [31:0] prev_rdata;

  always @(negedge clk) begin
    if (active) begin

      // Check for unknown controls
      if ($isunknown({awready, wready, bvalid, arready, rvalid}))
        fail("AXI4-Lite: a ready or valid output is unknown");

      // Keep the slave quiet in reset, after the two-cycle synchronizer
      reset_cycles = cfg_reset_n ? 0 : reset_cycles + 1;
      since_reset = cfg_reset_n ? since_reset + 1 : 0;
      if (reset_cycles == 0)
        reset_reported = 0;
      if (reset_cycles >= 3 && !reset_reported && (awready || wready || arready)) begin
        fail("AXI4-Lite: a ready is high during the configuration reset");
        reset_reported = 1;
      end
      if (reset_cycles >= 3 && !reset_reported && (bvalid || rvalid)) begin
        fail("AXI4-Lite: a response is given during the configuration reset");
        reset_reported = 1;
      end

      // Hold responses until taken, except across a configuration reset
      if (since_reset > 8) begin
        if (prev_bwait && (!bvalid || bresp !== prev_bresp))
          fail("AXI4-Lite: write response dropped or changed before BREADY");
        if (prev_rwait && (!rvalid || rresp !== prev_rresp || rdata !== prev_rdata))
          fail("AXI4-Lite: read response dropped or changed before RREADY");
      end

      // Count every handshake once
      if (awvalid && awready)
        address_writes++;
      if (wvalid && wready)
        data_writes++;
      if (arvalid && arready)
        address_reads++;
      if (bvalid && bready) begin
        write_responses++;
        if (write_responses > address_writes || write_responses > data_writes)
          fail("AXI4-Lite: write response without a write");
      end
      if (rvalid && rready) begin
        read_responses++;
        if (read_responses > address_reads)
          fail("AXI4-Lite: read response without a read");
      end
      if (address_writes > write_responses + 1 || address_reads > read_responses + 1)
        fail("AXI4-Lite: more than one access of a kind accepted before its response");

      prev_bwait = bvalid && !bready;
      prev_rwait = rvalid && !rready;
      prev_bresp = bresp;
      prev_rresp = rresp;
      prev_rdata = rdata;
    end
  end

endmodule
