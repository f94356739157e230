// Scan shift testbench

`timescale 1ns / 1ps

module obv_scanshift_tb;

  import obv_test_pkg::*;

  localparam int CHAINS = 8;
  localparam real SCAN_PERIOD_NS = 40.0;
  // Bits checked at scan_out beyond the fill of the longest chain
  localparam int EXTRA_BITS = 256;

  logic       clk_scan = 0;
  logic       rst_core_n = 1;
  logic       scan_en = 1;
  logic [7:0] scan_in = '0;
  wire  [7:0] scan_out;

  // Functional clocks are held, test_mode selects clk_scan, and the functional outputs are left
  // open.
  obv dut (
    .clk_core_a   (1'b0),
    .clk_core_b   (1'b0),
    .clk_pix_a    (1'b0),
    .clk_pix_b    (1'b0),
    .clk_scan     (clk_scan),
    .rst_cfg_n    (1'b1),
    .rst_core_n   (rst_core_n),
    .rst_pix_n    (1'b1),
    .test_mode    (1'b1),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .rate_ack     (1'b0),
    .axi_arready  (1'b0),
    .axi_rvalid   (1'b0),
    .axi_rdata    (128'b0),
    .axi_rresp    (2'b0),
    .axi_rlast    (1'b0),
    .tap_rgb      (24'b0),
    .tap_de       (1'b0),
    .tap_hsync    (1'b0),
    .tap_vsync    (1'b0),
    .lite_awvalid (1'b0),
    .lite_awaddr  (16'b0),
    .lite_wvalid  (1'b0),
    .lite_wdata   (32'b0),
    .lite_wstrb   (4'b0),
    .lite_bready  (1'b0),
    .lite_arvalid (1'b0),
    .lite_araddr  (16'b0),
    .lite_rready  (1'b0)
  );

  // Chains as traced in the netlist
  int traced_chains = 0;
  int scan_flops = 0;
  int stitched = 0;
  int synchronizers = 0;
  int synchronizers_stitched = 0;
  int length [CHAINS];
  int invert [CHAINS];
  int chain_synchronizers [CHAINS];

  // Results at scan_out
  int first_known [CHAINS];
  int compared [CHAINS];
  int mismatches [CHAINS];
  int zeros [CHAINS];
  int ones [CHAINS];

  // Pattern state, one 16-bit LFSR a chain
  logic [15:0] lfsr [CHAINS];
  logic        sent [CHAINS][$];

  string bad = "";
  string netlist = "placed";

  function automatic logic next_bit(int chain);
    logic feedback;
    feedback = lfsr[chain][15] ^ lfsr[chain][14] ^ lfsr[chain][12] ^ lfsr[chain][3];
    lfsr[chain] = {lfsr[chain][14:0], feedback};
    return feedback;
  endfunction

  task automatic read_trace();
    void'($value$plusargs("chains=%d", traced_chains));
    void'($value$plusargs("scan_flops=%d", scan_flops));
    void'($value$plusargs("stitched=%d", stitched));
    void'($value$plusargs("synchronizers=%d", synchronizers));
    void'($value$plusargs("synchronizers_stitched=%d", synchronizers_stitched));
    for (int chain = 0; chain < CHAINS; chain++) begin
      length[chain] = 0;
      invert[chain] = 0;
      chain_synchronizers[chain] = 0;
      void'($value$plusargs($sformatf("length%0d=%%d", chain), length[chain]));
      void'($value$plusargs($sformatf("invert%0d=%%d", chain), invert[chain]));
      void'($value$plusargs($sformatf("synchronizers%0d=%%d", chain), chain_synchronizers[chain]));
    end
  endtask

  // Shift one bit into every chain and sample every output
  task automatic shift(int cycle);
    for (int chain = 0; chain < CHAINS; chain++) begin
      logic value;
      value = next_bit(chain);
      scan_in[chain] = value;
      sent[chain].push_back(value);
    end
    #(SCAN_PERIOD_NS / 2.0);
    clk_scan = 1;
    #(SCAN_PERIOD_NS / 2.0);
    clk_scan = 0;
    #1;

    // The bit sent in cycle c leaves a chain of length L after the edge of cycle c + L - 1
    for (int chain = 0; chain < CHAINS; chain++) begin
      int sent_cycle;
      logic expected;
      if (first_known[chain] < 0 && !$isunknown(scan_out[chain]))
        first_known[chain] = cycle;
      sent_cycle = cycle - length[chain] + 1;
      if (length[chain] > 0 && sent_cycle >= 0) begin
        expected = sent[chain][sent_cycle] ^ invert[chain][0];
        compared[chain]++;
        if (expected) ones[chain]++;
        else zeros[chain]++;
        if (scan_out[chain] !== expected) begin
          if (mismatches[chain] == 0)
            note($sformatf("chain %0d: bit %0d came out as %b, expected %b", chain, sent_cycle,
                           scan_out[chain], expected));
          mismatches[chain]++;
        end
      end
    end
  endtask

  initial begin
    int longest;
    int shortest;
    int cycles;

    void'($value$plusargs("bad=%s", bad));
    void'($value$plusargs("netlist=%s", netlist));
    note($sformatf("scan shift run on the %s netlist%s", netlist, bad == "" ? "" : {", bad input ", bad}));
    read_trace();
    check(traced_chains == CHAINS, $sformatf("chain trace read (%0d chains)", traced_chains));
    check(stitched == scan_flops && scan_flops > 0,
          $sformatf("%0d of %0d scan flops lie on a chain", stitched, scan_flops));
    check(synchronizers_stitched == synchronizers && synchronizers > 0,
          $sformatf("%0d of %0d synchronizer flops lie on a chain", synchronizers_stitched, synchronizers));

    longest = 0;
    shortest = 1 << 30;
    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr[chain] = 16'hACE1 ^ 16'(chain * 16'h1F35);
      first_known[chain] = -1;
      compared[chain] = 0;
      mismatches[chain] = 0;
      zeros[chain] = 0;
      ones[chain] = 0;
      if (length[chain] > longest)
        longest = length[chain];
      if (length[chain] < shortest)
        shortest = length[chain];
    end
    note($sformatf("chains hold %0d to %0d flops", shortest, longest));

    // Shift from the unknown start until every chain has passed its whole length and more
    cycles = longest + EXTRA_BITS;
    note($sformatf("shifting %0d cycles at %0.1f ns", cycles, SCAN_PERIOD_NS));
    for (int cycle = 0; cycle < cycles; cycle++) begin
      // Bad input: a core reset pulse in mid-shift, as if the synchronizer bypass were missing
      if (bad == "reset_pulse" && cycle == cycles / 2) begin
        note("pulsing rst_core_n for one scan cycle");
        rst_core_n = 0;
        #1;
        rst_core_n = 1;
      end
      shift(cycle);
      if (cycle % 1000 == 999)
        note($sformatf("%0d cycles shifted", cycle + 1));
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      check(length[chain] > 0 && first_known[chain] == length[chain] - 1,
            $sformatf("chain %0d: %0d flops traced, first known bit after %0d shifts", chain, length[chain],
                      first_known[chain] + 1));
      check(compared[chain] >= EXTRA_BITS && mismatches[chain] == 0 && zeros[chain] > 0 && ones[chain] > 0,
            $sformatf("chain %0d: %0d bits out (%0d zeros, %0d ones), %0d wrong, through %0d synchronizer flops",
                      chain, compared[chain], zeros[chain], ones[chain], mismatches[chain],
                      chain_synchronizers[chain]));
    end
    closing();
    $finish;
  end

endmodule
