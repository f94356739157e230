// Forwarded clock pulse monitor

`timescale 1ns / 1ps

module obv_tb_clock_monitor (
  input logic clk,
  input logic active
);

  import obv_tb_pkg::*;

  real min_phase = 7.6;
  real max_phase = 1000.0;
  real shortest = 1.0e9;
  realtime last_edge = 0;
  int edges = 0;

  // Measure every high and low phase
  always @(clk) begin
    if (active && edges > 0) begin
      real phase;
      phase = $realtime - last_edge;
      if (phase < shortest)
        shortest = phase;
      if (phase < min_phase)
        fail($sformatf("clock: clk_cfg_out phase of %0.3f ns, shorter than %0.3f ns", phase, min_phase));
    end
    last_edge = $realtime;
    edges = active ? edges + 1 : 0;
  end

  // Check that the clock keeps running
  always begin
    #500;
    if (active && edges > 0 && $realtime - last_edge > max_phase)
      fail($sformatf("clock: clk_cfg_out stopped for %0.1f ns", $realtime - last_edge));
  end

endmodule
