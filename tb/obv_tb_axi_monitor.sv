// AXI4 read master protocol monitor

`timescale 1ns / 1ps

module obv_tb_axi_monitor (
  input logic         clk,
  input logic         active,
  input logic         core_reset_n,
  input logic         arvalid,
  input logic         arready,
  input logic [31:0]  araddr,
  input logic         rvalid,
  input logic         rready,
  input logic         rlast
);

  import obv_tb_pkg::*;

  int outstanding = 0;
  int max_outstanding = 0;
  int bursts = 0;
  int beats = 0;
  int stuck_cycles = 0;
  int held_cycles = 0;
  int reset_cycles = 0;
  bit draining = 0;
  bit waiting = 0;
  logic [31:0] waiting_address;
  bit prev_arvalid = 0;

  // Address ranges that the applied layers may fetch
  logic [31:0] range_low [$];
  logic [31:0] range_high [$];

  function automatic void allow_range(logic [31:0] low, logic [31:0] high);
    range_low.push_back(low);
    range_high.push_back(high);
  endfunction

  // Bursts that the frame in progress must issue, and those it issued
  int  expected [logic [31:0]];
  bit  issued [logic [31:0]];
  bit  frame_checked = 0;
  int  frame_number = -1;
  int  frame_bursts = 0;

  function automatic void expect_frame(int f, int bursts [logic [31:0]]);
    expected = bursts;
    issued.delete();
    frame_number = f;
    frame_bursts = 0;
    frame_checked = 1;
  endfunction

  function automatic void end_frame();
    int missing;
    logic [31:0] first;
    if (!frame_checked)
      return;
    frame_checked = 0;
    missing = 0;
    foreach (expected[address])
      if (expected[address] > 0) begin
        if (missing == 0)
          first = address;
        missing += expected[address];
      end
    if (missing > 0)
      fail($sformatf("AXI: frame %0d issued %0d bursts and left out %0d, the first at %h", frame_number,
                     frame_bursts, missing, first));
  endfunction

  function automatic bit address_allowed(logic [31:0] address);
    foreach (range_low[n])
      if (address >= range_low[n] && address + 127 <= range_high[n])
        return 1;
    return 0;
  endfunction

  always @(negedge clk) begin
    if (active) begin

      // Check for unknown controls
      if ($isunknown(arvalid) || $isunknown(rready))
        fail("AXI: ARVALID or RREADY unknown");

      // Count the core reset, held two cycles for the synchronizer
      reset_cycles = core_reset_n ? 0 : reset_cycles + 1;
      if (reset_cycles == 3 && (outstanding > 0 || waiting))
        draining = 1;

      // Hold a waiting address
      if (waiting) begin
        if (arvalid !== 1'b1)
          fail("AXI: ARVALID fell before ARREADY");
        else if (araddr !== waiting_address)
          fail($sformatf("AXI: ARADDR changed from %h to %h while waiting", waiting_address, araddr));
      end

      // Issue no new address in reset or while owed beats drain
      if (arvalid === 1'b1 && !prev_arvalid && !waiting) begin
        if (reset_cycles >= 3)
          fail($sformatf("AXI: new address %h issued during core reset", araddr));
        if (draining)
          fail($sformatf("AXI: new address %h issued before owed beats were drained", araddr));
      end

      // Address handshake
      if (arvalid === 1'b1 && arready) begin
        bursts++;
        outstanding++;
        if (outstanding > max_outstanding)
          max_outstanding = outstanding;
        if (outstanding > 16)
          fail($sformatf("AXI: %0d bursts outstanding", outstanding));
        if (araddr[6:0] != 0)
          fail($sformatf("AXI: address %h not 128-byte aligned", araddr));
        if (int'(araddr[11:0]) + 128 > 4096)
          fail($sformatf("AXI: burst at %h crosses 4 KiB", araddr));
        if (range_low.size() > 0 && !address_allowed(araddr))
          fail($sformatf("AXI: address %h outside every layer plane", araddr));

        // A line beyond the visible ones may be fetched ahead, but no burst twice in a frame
        if (frame_checked) begin
          frame_bursts++;
          if (issued.exists(araddr))
            fail($sformatf("AXI: burst at %h issued twice in frame %0d", araddr, frame_number));
          issued[araddr] = 1;
          if (expected.exists(araddr))
            expected[araddr]--;
        end
      end
      waiting = arvalid === 1'b1 && !arready;
      waiting_address = araddr;
      prev_arvalid = arvalid === 1'b1;

      // Data handshake
      if (rvalid && rready === 1'b1) begin
        beats++;
        if (outstanding == 0)
          fail("AXI: read beat with no burst outstanding");
        if (rlast)
          outstanding--;
      end
      if (draining && outstanding == 0 && !waiting)
        draining = 0;

      // Take beats in finite time
      if (rvalid && rready !== 1'b1)
        held_cycles++;
      stuck_cycles = (rvalid && rready !== 1'b1) ? stuck_cycles + 1 : 0;
      if (stuck_cycles == 20000)
        fail("AXI: RVALID held 20000 cycles without RREADY");
    end
  end

endmodule
