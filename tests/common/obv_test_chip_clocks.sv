// Chip clocks that follow the applied rate

`timescale 1ns / 1ps

module obv_test_chip_clocks (
  input  logic clk_core_a,
  input  logic clk_core_b,
  input  logic clk_pix_a,
  input  logic clk_pix_b,
  input  logic rate_applied,
  output logic core_clk,
  output logic pix_clk,
  output logic rate_ack
);

  import obv_test_pkg::*;

  // Time from a change of rate_applied to the chip's move and acknowledge
  real move_delay_ns = 200.0;
  real ack_delay_ns = 400.0;
  // Extra delay of the pixel clock alone, for a chip that moves late
  real pixel_lag_ns = 0.0;

  logic core_select_b = 0;
  logic pix_select_b = 0;
  logic core_en_a = 1;
  logic core_en_b = 0;
  logic pix_en_a = 1;
  logic pix_en_b = 0;

  initial
    rate_ack = 0;

  // Move the selects and acknowledge
  always @(rate_applied) begin
    logic target;
    if (!$isunknown(rate_applied)) begin
      target = rate_applied;
      fork
        begin
          #(move_delay_ns);
          core_select_b = target;
        end
        begin
          #(move_delay_ns + pixel_lag_ns);
          pix_select_b = target;
          note($sformatf("chip: pixel clock select moved to %0d", target));
        end
        begin
          #(ack_delay_ns);
          rate_ack = target;
          note($sformatf("chip: rate_ack set to %0d", target));
        end
      join_none
    end
  end

  // Switch each pair without glitches
  always @(negedge clk_core_a)
    core_en_a <= !core_select_b && !core_en_b;

  always @(negedge clk_core_b)
    core_en_b <= core_select_b && !core_en_a;

  always @(negedge clk_pix_a)
    pix_en_a <= !pix_select_b && !pix_en_b;

  always @(negedge clk_pix_b)
    pix_en_b <= pix_select_b && !pix_en_a;

  assign core_clk = (clk_core_a && core_en_a) || (clk_core_b && core_en_b);
  assign pix_clk = (clk_pix_a && pix_en_a) || (clk_pix_b && pix_en_b);

endmodule
