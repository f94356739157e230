// Clock pulse monitor

`timescale 1ns / 1ps

module obv_test_pulse_monitor #(
  parameter string NAME = "clock"
) (
  input logic clk,
  input logic enable
);

  import obv_test_pkg::*;

  // Shortest phase allowed, and longest phase before the clock counts as stopped
  real min_phase = 0.0;
  real max_phase = 0.0;

  real shortest = 1.0e9;
  real longest = 0.0;
  int edges = 0;
  int short_pulses = 0;
  int long_phases = 0;
  int unknown = 0;
  realtime last_edge = 0;

  // Measure each high and low phase
  always @(clk) begin
    real phase;
    if (enable) begin
      if ($isunknown(clk)) begin
        if (unknown == 0)
          note($sformatf("%s: unknown at %0.3f ns", NAME, $realtime));
        unknown++;
      end else if (edges > 0) begin
        phase = $realtime - last_edge;
        if (phase < shortest)
          shortest = phase;
        if (phase > longest)
          longest = phase;
        if (phase < min_phase) begin
          if (short_pulses == 0)
            note($sformatf("%s: %0s phase of %0.3f ns ends at %0.3f ns, under %0.3f ns", NAME,
                           clk ? "low" : "high", phase, $realtime, min_phase));
          short_pulses++;
        end
        if (max_phase > 0.0 && phase > max_phase) begin
          if (long_phases == 0)
            note($sformatf("%s: no edge for %0.3f ns before %0.3f ns", NAME, phase, $realtime));
          long_phases++;
        end
      end
      edges++;
    end else begin
      edges = 0;
    end
    last_edge = $realtime;
  end

  // Clear the figures for a new window
  function automatic void restart();
    shortest = 1.0e9;
    longest = 0.0;
    edges = 0;
    short_pulses = 0;
    long_phases = 0;
    unknown = 0;
  endfunction

  // Report the window as one check
  function automatic void report();
    string figures;
    if (max_phase > 0.0 && $realtime - last_edge > max_phase)
      long_phases++;
    figures = $sformatf("%s: %0d edges, phases %0.3f to %0.3f ns", NAME, edges, shortest, longest);
    check(edges >= 4 && short_pulses == 0 && long_phases == 0 && unknown == 0,
          $sformatf("%s, %0d short, %0d stopped, %0d unknown", figures, short_pulses, long_phases, unknown));
  endfunction

endmodule
