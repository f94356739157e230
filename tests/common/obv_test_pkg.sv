// Test checks and register map

`timescale 1ns / 1ps

package obv_test_pkg;

  // Configuration space
  localparam logic [15:0] ID = 16'h0000;
  localparam logic [15:0] CTRL = 16'h0004;
  localparam logic [15:0] COMMIT = 16'h0008;
  localparam logic [15:0] STATUS = 16'h000C;
  localparam logic [15:0] ACTIVE = 16'h0010;
  localparam logic [15:0] BG = 16'h0014;
  localparam logic [15:0] LAYER = 16'h0100;
  localparam logic [31:0] ID_VALUE = 32'h4F42_5601;

  // Layer registers, offsets from LAYER + 0x40 * k
  localparam logic [15:0] LCTRL = 16'h00;
  localparam logic [15:0] COLOR_BASE = 16'h04;
  localparam logic [15:0] ALPHA_BASE = 16'h08;
  localparam logic [15:0] STRIDE = 16'h0C;
  localparam logic [15:0] SRC_SIZE = 16'h10;
  localparam logic [15:0] DST_POS = 16'h14;
  localparam logic [15:0] DST_SIZE = 16'h18;

  // Pixel space
  localparam logic [15:0] TOL = 16'h1000;
  localparam logic [15:0] PCTRL = 16'h1004;
  localparam logic [15:0] PSTATUS = 16'h1008;
  localparam logic [15:0] FRAMES = 16'h100C;
  localparam logic [15:0] REGION = 16'h2000;

  // Region registers, offsets from REGION + 0x20 * r
  localparam logic [15:0] RCTRL = 16'h00;
  localparam logic [15:0] RX = 16'h04;
  localparam logic [15:0] RY = 16'h08;
  localparam logic [15:0] LIMIT = 16'h0C;
  localparam logic [15:0] CRC_REF = 16'h10;
  localparam logic [15:0] COUNT = 16'h14;
  localparam logic [15:0] CRC = 16'h18;
  localparam logic [15:0] RSTATUS = 16'h1C;

  localparam logic [1:0] OKAY = 2'd0;
  localparam logic [1:0] SLVERR = 2'd2;

  int passed = 0;
  int failed = 0;

  function automatic void note(string text);
    $display("[%0.3f us] %s", $realtime / 1000.0, text);
  endfunction

  // Count one check and report it
  function automatic void check(bit condition, string what);
    if (condition) begin
      passed++;
      note({"pass: ", what});
    end else begin
      failed++;
      $error("[%0.3f us] FAIL: %s", $realtime / 1000.0, what);
    end
  endfunction

  function automatic void fail(string what);
    check(0, what);
  endfunction

  function automatic void closing();
    $display("%0d passed, %0d failed", passed, failed);
  endfunction

  // CRC-32 of one pixel's R, G and B bytes, before the final inversion
  function automatic logic [31:0] crc_pixel(logic [31:0] crc, logic [23:0] rgb);
    logic [7:0] bytes [3];
    bytes = '{rgb[23:16], rgb[15:8], rgb[7:0]};
    foreach (bytes[i]) begin
      crc ^= {24'b0, bytes[i]};
      for (int bit_index = 0; bit_index < 8; bit_index++)
        crc = crc[0] ? (crc >> 1) ^ 32'hEDB8_8320 : crc >> 1;
    end
    return crc;
  endfunction

endpackage
