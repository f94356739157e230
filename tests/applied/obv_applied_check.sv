// Applied configuration check

`timescale 1ns / 1ps

module obv_applied_check
  import obv_pkg::NUM_LAYERS;
  import obv_pkg::frame_cfg_t;
  import obv_pkg::layer_cfg_t;
(
  input logic                        clk_core,
  input logic                        clk_cfg,
  input logic                        blk_core_rst_n,
  input logic                        test_mode,
  input logic                        apply,
  input frame_cfg_t                  fcfg,
  input layer_cfg_t [NUM_LAYERS-1:0] lcfg
);

  import obv_tb_pkg::*;

  frame_cfg_t                  frame_before;
  layer_cfg_t [NUM_LAYERS-1:0] layer_before;
  bit                          started = 0;
  bit                          reset_before = 1;
  bit                          load_edge = 0;

  initial
    apply_check_bound = 1;

  // Compare the applied copies across every core edge
  // They are sampled on the falling core edge, where neither clk_core nor clk_cfg moves
  // anything. A change is allowed only across the core edge that is the falling cfg
  // edge of an apply cycle, and while the block reset is asserted. In test mode clk_scan
  // drives both trees and an apply lasts one core cycle, so its one core edge is allowed.
  always @(negedge clk_core) begin
    bit reset_now;
    reset_now = blk_core_rst_n !== 1'b1;
    if (started && !reset_before && !reset_now) begin
      for (int k = 0; k < NUM_LAYERS; k++)
        assert (load_edge || lcfg[k] === layer_before[k])
        else fail($sformatf("applied layer %0d registers changed outside an apply, %h to %h", k, layer_before[k],
                            lcfg[k]));
      assert (load_edge || fcfg === frame_before)
      else fail($sformatf("applied frame registers changed outside an apply, %h to %h", frame_before, fcfg));
      if (load_edge)
        apply_check_applies++;
    end
    started = 1;
    reset_before = reset_now;
    layer_before = lcfg;
    frame_before = fcfg;
    load_edge = apply === 1'b1 && (clk_cfg === 1'b1 || test_mode === 1'b1);
  end

endmodule

// Bind into the register block of the RTL
// The bench itself must not reach inside the design, so a run takes this file in beside
// the bench sources. A netlist has no obv_regs instance, and the bind then adds nothing.
bind obv_regs obv_applied_check u_applied_check (
  .clk_core       (clk_core),
  .clk_cfg        (clk_cfg),
  .blk_core_rst_n (blk_core_rst_n),
  .test_mode      (test_mode),
  .apply          (apply),
  .fcfg           (fcfg),
  .lcfg           (lcfg)
);
