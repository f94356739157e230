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
  int settled_data_writes = 0;
  bit reset_reported = 0;
  bit early_reported = 0;
  bit prev_bvalid = 0;
  bit prev_rvalid = 0;
  bit prev_bwait = 0;
  bit prev_rwait = 0;
  logic [1:0] prev_bresp;
  logic [1:0] prev_rresp;
  logic [31:0] prev_rdata;

  always @(negedge clk) begin
    if (active) begin
      int data_before;

      // Check for unknown controls
      if ($isunknown({awready, wready, bvalid, arready, rvalid}))
        fail("AXI4-Lite: a ready or valid output is unknown");

      // Keep the slave quiet in reset, after the two-cycle synchronizer
      reset_cycles = cfg_reset_n ? 0 : reset_cycles + 1;
      if (reset_cycles == 0)
        reset_reported = 0;
      if (reset_cycles >= 3 && !reset_reported && (awready || wready || arready)) begin
        fail("AXI4-Lite: a ready is high during the configuration reset");
        reset_reported = 1;
      end

      // A response held from before the reset may stay, a new one may not start
      if (reset_cycles >= 3 && !reset_reported && ((bvalid && !prev_bvalid) || (rvalid && !prev_rvalid))) begin
        fail("AXI4-Lite: a response is given during the configuration reset");
        reset_reported = 1;
      end

      // Hold a valid response and its payload until its handshake, across a configuration reset too
      if (prev_bwait && !bvalid)
        fail($sformatf("AXI4-Lite: BVALID dropped before BREADY (configuration reset %s)",
                       reset_cycles > 0 ? "asserted" : "released"));
      else if (prev_bwait && bresp !== prev_bresp)
        fail($sformatf("AXI4-Lite: BRESP changed from %0d to %0d before BREADY", prev_bresp, bresp));
      if (prev_rwait && !rvalid)
        fail($sformatf("AXI4-Lite: RVALID dropped before RREADY (configuration reset %s)",
                       reset_cycles > 0 ? "asserted" : "released"));
      else if (prev_rwait && (rresp !== prev_rresp || rdata !== prev_rdata))
        fail($sformatf("AXI4-Lite: read response changed from %0d/%h to %0d/%h before RREADY", prev_rresp,
                       prev_rdata, rresp, rdata));

      // Give BVALID only in a cycle after the W beat of its write
      data_before = settled_data_writes;
      settled_data_writes = data_writes;
      if (bvalid && write_responses >= data_before) begin
        if (!early_reported)
          fail("AXI4-Lite: BVALID before the W beat of its write");
        early_reported = 1;
      end else begin
        early_reported = 0;
      end

      // Answer only an access that waits for its response
      if (rvalid && !prev_rvalid && read_responses >= address_reads)
        fail("AXI4-Lite: RVALID without a read waiting for its response");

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

      prev_bvalid = bvalid;
      prev_rvalid = rvalid;
      prev_bwait = bvalid && !bready;
      prev_rwait = rvalid && !rready;
      prev_bresp = bresp;
      prev_rresp = rresp;
      prev_rdata = rdata;
    end
  end

endmodule
