// AXI4-Lite slave protocol monitor

`timescale 1ns / 1ps

module obv_tb_lite_monitor (
  input logic        clk,
  input logic        active,
  input logic        cfg_reset_n,
  input logic        core_reset_n,
  input logic        pix_reset_n,
  input logic        test_mode,
  input logic        rate_applied,
  input logic        awvalid,
  input logic        awready,
  input logic [15:0] awaddr,
  input logic        wvalid,
  input logic        wready,
  input logic        bvalid,
  input logic        bready,
  input logic [1:0]  bresp,
  input logic        arvalid,
  input logic        arready,
  input logic [15:0] araddr,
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

  // Response times, counted in rising edges of clk
  // Each access is followed from its first handshake to the first edge at which its response
  // can be sampled. Handshakes and valids are sampled at the falling edge, so one seen there
  // belongs to the next rising edge.
  typedef struct {
    bit          open;
    bit          write;
    logic [15:0] address;
    int          last_edge;
    bit          judged;
    bit          cut;
    int          release_edge;
    bit          pix_reset_seen;
    bit          refused;
    bit          stalled;
    string       mode;
    realtime     taken;
  } access_t;

  typedef struct {
    int count;
    int largest;
    int bound;
  } class_t;

  access_t     write_access;
  access_t     read_access;
  class_t      classes [string];
  string       class_order [$];
  int          edges = 0;
  int          stall_until = -1;
  int          pix_low_cycles = 0;
  int          bound_less = 0;
  int          cut_count = 0;
  int          lateness_failures = 0;
  realtime     last_rise = 0;
  realtime     last_period = 0;

  initial begin
    write_access.open = 0;
    write_access.write = 1;
    read_access.open = 0;
    read_access.write = 0;
    // Lower every bound, only to show that the check can fail
    if ($value$plusargs("lite_bound_less=%d", bound_less))
      note($sformatf("lite_response: every bound lowered by %0d", bound_less));
  end

  // Count edges and mark a paused clock as a stall
  always @(posedge clk) begin
    realtime period;
    edges++;
    period = $realtime - last_rise;
    if (last_period > 0 && period > 1.5 * last_period) begin
      if (write_access.open)
        write_access.stalled = 1;
      if (read_access.open)
        read_access.stalled = 1;
    end
    last_period = period;
    last_rise = $realtime;
  end

  // A rate switch moves both muxes after rate_applied changes, and each clock settles within a
  // few cycles of the new source, so the next six edges count as stalled too.
  always @(rate_applied) begin
    stall_until = edges + 6;
    if (write_access.open)
      write_access.stalled = 1;
    if (read_access.open)
      read_access.stalled = 1;
  end

  function automatic bit pixel_space(logic [15:0] address);
    return address >= 16'h1000 && address <= 16'h3FFF;
  endfunction

  // Open an access at its first handshake
  function automatic void open_access(ref access_t access, input logic [15:0] address);
    access.open = 1;
    access.address = address;
    access.last_edge = 0;
    access.judged = 0;
    access.cut = 0;
    access.release_edge = 0;
    access.pix_reset_seen = 0;
    access.refused = 0;
    access.stalled = 0;
    access.taken = $realtime;
  endfunction

  // Note the last handshake and the mode that the ports give then
  function automatic void complete_access(ref access_t access, input int last_edge);
    access.last_edge = last_edge;
    access.mode = test_mode ? "test mode" : (rate_applied ? "mode B" : "mode A");
    // The bridge refuses a pixel-space access at once after it has seen the pixel reset, which
    // takes at most three clk_cfg cycles from the port in modes A and B.
    access.refused = pixel_space(access.address) && pix_low_cycles >= 4;
  endfunction

  // Follow the resets and stalls over an open access
  function automatic void watch_access(ref access_t access);
    if (!access.open)
      return;
    if (!cfg_reset_n) begin
      access.cut = 1;
      access.release_edge = 0;
    end else if (access.cut && access.release_edge == 0)
      access.release_edge = edges + 1;
    if (!pix_reset_n)
      access.pix_reset_seen = 1;
    if (edges <= stall_until)
      access.stalled = 1;
  endfunction

  function automatic void count_class(string name, int k, int bound);
    if (!classes.exists(name)) begin
      classes[name] = '{count: 0, largest: 0, bound: bound};
      class_order.push_back(name);
    end
    classes[name].count++;
    if (k > classes[name].largest)
      classes[name].largest = k;
  endfunction

  // Judge the first edge at which the response is valid against the specification's bound
  function automatic void judge(ref access_t access);
    int valid_edge;
    int k;
    int bound;
    string name;
    string what;
    valid_edge = edges + 1;
    access.judged = 1;
    what = access.write ? "write" : "read";
    if (access.stalled) begin
      count_class("stalled by a rate switch, not judged", valid_edge - access.last_edge, 0);
      return;
    end

    // Cut by a configuration reset: answered at m + 4, or m + 2 in test mode
    if (access.cut && access.release_edge != 0 && access.release_edge <= valid_edge) begin
      cut_count++;
      if (access.last_edge > access.release_edge) begin
        name = "write cut before its W beat (k from the W handshake)";
        k = valid_edge - access.last_edge;
        bound = 2;
      end else begin
        name = $sformatf("cut by rst_cfg_n, %s (edges after release m)", access.mode);
        k = valid_edge - access.release_edge;
        bound = access.mode == "test mode" ? 2 : 4;
      end
    end else begin
      k = valid_edge - access.last_edge;
      if (!pixel_space(access.address)) begin
        name = $sformatf("configuration %s, %s", what, access.mode);
        bound = 2;
      end else if (access.refused) begin
        name = $sformatf("pixel %s refused in pixel reset, %s", what, access.mode);
        bound = 2;
      end else begin
        name = $sformatf("pixel %s, %s", what, access.mode);
        if (access.mode == "test mode")
          bound = access.write ? 9 : 10;
        else
          bound = access.write ? 7 : 8;
      end
    end

    bound -= bound_less;
    count_class(name, k, bound);
    if (k > bound) begin
      lateness_failures++;
      fail($sformatf({"lite_response: %s at %h valid %0d edges after %s, over the specification's bound of %0d ",
                      "(first handshake at %0.3f us, clk_cfg_out period %0.3f ns, rst_cfg_n %s and rst_pix_n %s ",
                      "during the access)"},
                     name, access.address, k,
                     access.cut && access.release_edge != 0 && access.last_edge <= access.release_edge ?
                       "the release" : "the last handshake",
                     bound, access.taken / 1000.0, last_period, access.cut ? "low" : "high",
                     access.pix_reset_seen ? "low" : "high"));
    end
  endfunction

  // One line per run with the largest k of each class
  function automatic void report();
    string line;
    line = "lite_response: largest k per class (bound, accesses):";
    foreach (class_order[i]) begin
      string name;
      name = class_order[i];
      if (name.substr(0, 6) == "stalled")
        line = {line, $sformatf(" %s %0d (%0d);", name, classes[name].largest, classes[name].count)};
      else
        line = {line, $sformatf(" %s %0d (%0d, %0d);", name, classes[name].largest,
                                classes[name].bound, classes[name].count)};
    end
    if (class_order.size() == 0)
      line = {line, " no access seen"};
    if (lateness_failures > 0)
      line = {line, $sformatf(" %0d over the bound", lateness_failures)};
    note(line);
  endfunction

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

      // Judge the responses of complete accesses
      if (write_access.open && write_access.last_edge != 0 && write_access.last_edge <= edges &&
          !write_access.judged && bvalid)
        judge(write_access);
      if (read_access.open && read_access.last_edge != 0 && read_access.last_edge <= edges &&
          !read_access.judged && rvalid)
        judge(read_access);

      // Count every handshake once
      pix_low_cycles = pix_reset_n ? 0 : pix_low_cycles + 1;
      if (awvalid && awready) begin
        address_writes++;
        open_access(write_access, awaddr);
      end
      if (wvalid && wready) begin
        data_writes++;
        if (write_access.open && write_access.last_edge == 0)
          complete_access(write_access, edges + 1);
      end
      if (arvalid && arready) begin
        address_reads++;
        open_access(read_access, araddr);
        complete_access(read_access, edges + 1);
      end
      watch_access(write_access);
      watch_access(read_access);

      if (bvalid && bready) begin
        write_responses++;
        write_access.open = 0;
        if (write_responses > address_writes || write_responses > data_writes)
          fail("AXI4-Lite: write response without a write");
      end
      if (rvalid && rready) begin
        read_responses++;
        read_access.open = 0;
        if (read_responses > address_reads)
          fail("AXI4-Lite: read response without a read");
      end
      if (address_writes > write_responses + 1 || address_reads > read_responses + 1)
        fail("AXI4-Lite: more than one access of a kind accepted before its response");

      // Drop the accesses that a block reset clears
      if (!cfg_reset_n && !core_reset_n && !pix_reset_n) begin
        write_access.open = 0;
        read_access.open = 0;
      end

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
