// Unknown-value watch

`timescale 1ns / 1ps

module obv_test_known_watch #(
  parameter string NAME = "signal",
  parameter int WIDTH = 1
) (
  input logic [WIDTH-1:0] value,
  input logic             enable
);

  import obv_test_pkg::*;

  int unknown = 0;
  realtime first_time = 0;
  logic [WIDTH-1:0] first_value;

  // Check on every change and when the watch starts
  always @(value or posedge enable) begin
    if (enable && $isunknown(value)) begin
      if (unknown == 0) begin
        first_time = $realtime;
        first_value = value;
        note($sformatf("%s: unknown (%b) at %0.3f ns", NAME, value, $realtime));
      end
      unknown++;
    end
  end

  function automatic void report();
    check(unknown == 0, $sformatf("%s free of X (%0d unknown values seen)", NAME, unknown));
  endfunction

endmodule
