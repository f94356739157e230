// Source clocks

`timescale 1ns / 1ps

module obv_test_sources (
  output logic clk_core_a,
  output logic clk_core_b,
  output logic clk_pix_a,
  output logic clk_pix_b,
  output logic clk_scan
);

  // Start every source at its own offset, so that no two are in phase
  initial begin
    clk_core_a = 0;
    #0.31;
    forever #3.846 clk_core_a = ~clk_core_a;
  end

  initial begin
    clk_core_b = 0;
    #1.73;
    forever #6.410 clk_core_b = ~clk_core_b;
  end

  // Split 9.259 ns into phases of 4.630 and 4.629 ns
  initial begin
    clk_pix_a = 0;
    #2.9;
    forever begin
      #4.629 clk_pix_a = 1;
      #4.630 clk_pix_a = 0;
    end
  end

  initial begin
    clk_pix_b = 0;
    #5.06;
    forever #7.692 clk_pix_b = ~clk_pix_b;
  end

  initial begin
    clk_scan = 0;
    #3.3;
    forever #20.0 clk_scan = ~clk_scan;
  end

endmodule
