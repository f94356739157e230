// Fault flag and interrupt checks

`timescale 1ns / 1ps

module obv_tb_flag_check #(
  parameter int REGIONS = 64
) (
  input logic               clk,
  input logic               active,
  input logic               pix_reset_n,
  input logic               tap_de,
  input logic               tap_vsync,
  input logic [REGIONS-1:0] flt_region,
  input logic               flt_irq
);

  import obv_tb_pkg::*;

  localparam int LATENCY = 6;

  // Expectation of the frame at the tap, set by the test at its vsync
  int last_x [REGIONS];
  int last_y [REGIONS];
  bit watched [REGIONS];
  bit can_fault [REGIONS];
  bit must_fault [REGIONS];
  bit decides [REGIONS];

  // Windows in which a flag or the interrupt may change for other reasons
  bit clearing [REGIONS];
  bit irq_en = 0;
  bit irq_settling = 0;

  // Status for the tests
  int rises [REGIONS];
  int total_rises = 0;

  // Due cycles checked in judged frames, and required faults that rose exactly then
  int decisions [REGIONS];
  int required [REGIONS];
  int on_time [REGIONS];
  int regions_on_time = 0;

  longint cycle = 0;
  longint due [REGIONS];
  longint last_pixel [REGIONS];
  int x = 0;
  int y = 0;
  bit prev_de = 0;
  bit prev_vsync = 0;
  logic [REGIONS-1:0] prev_flags = '0;
  int since_pix_reset = 0;
  int irq_stable = 0;
  bit irq_expected = 0;
  bit prev_irq_expected = 0;

  initial
    for (int r = 0; r < REGIONS; r++) begin
      due[r] = -1;
      last_pixel[r] = -1000;
      watched[r] = 0;
      can_fault[r] = 0;
      must_fault[r] = 0;
      decides[r] = 0;
      clearing[r] = 0;
      rises[r] = 0;
      decisions[r] = 0;
      required[r] = 0;
      on_time[r] = 0;
    end

  // Follow the raster as the tap registers sample it
  always @(posedge clk) begin
    if (active) begin
      cycle++;
      if (tap_vsync && !prev_vsync) begin
        x = 0;
        y = 0;
      end
      if (tap_de) begin
        for (int r = 0; r < REGIONS; r++)
          if (watched[r] && x == last_x[r] && y == last_y[r]) begin
            due[r] = cycle + LATENCY - 1;
            last_pixel[r] = cycle - 1;
          end
        x++;
      end
      if (!tap_de && prev_de) begin
        x = 0;
        y++;
      end
      prev_de = tap_de;
      prev_vsync = tap_vsync;
    end
  end

  // Check every flag between edges against its last pixel
  always @(negedge clk) begin
    if (active) begin
      since_pix_reset = pix_reset_n ? since_pix_reset + 1 : 0;
      if ($isunknown({flt_region, flt_irq}) && since_pix_reset > 4)
        fail("flags: flt_region or flt_irq unknown");

      for (int r = 0; r < REGIONS; r++) begin
        bit rise;
        bit fall;
        rise = flt_region[r] === 1'b1 && !prev_flags[r];
        fall = flt_region[r] !== 1'b1 && prev_flags[r];
        if (cycle == due[r]) begin
          if (rise && !can_fault[r])
            fail($sformatf("flags: false fault on region %0d (x %0d, y %0d)", r, last_x[r], last_y[r]));
          if (flt_region[r] !== 1'b1 && must_fault[r])
            fail($sformatf("flags: region %0d did not fault %0d cycles after its last pixel", r, LATENCY));
          if (decides[r])
            decisions[r]++;
          if (must_fault[r])
            required[r]++;
          if (must_fault[r] && rise) begin
            if (on_time[r] == 0)
              regions_on_time++;
            on_time[r]++;
          end
          due[r] = -1;
        end else if (rise) begin
          fail($sformatf("flags: region %0d rose %0d cycles after its last pixel, expected %0d or never", r,
                         cycle - last_pixel[r], LATENCY));
        end
        if (rise) begin
          rises[r]++;
          total_rises++;
        end
        if (fall && !clearing[r] && since_pix_reset > 8)
          fail($sformatf("flags: sticky flag of region %0d fell", r));
      end
      prev_flags = flt_region;

      // Interrupt follows the flags when enabled, allowing two register stages
      irq_expected = (|flt_region) && irq_en;
      irq_stable = (irq_expected == prev_irq_expected) ? irq_stable + 1 : 0;
      prev_irq_expected = irq_expected;
      if (!irq_settling && since_pix_reset > 8 && irq_stable >= 3 && (flt_irq === 1'b1) != irq_expected)
        fail($sformatf("flags: flt_irq is %b, expected %b", flt_irq, irq_expected));
    end
  end

endmodule
