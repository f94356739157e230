// Scanout source

`timescale 1ns / 1ps

module obv_test_scanout (
  input  logic        clk,
  output logic [23:0] rgb,
  output logic        de,
  output logic        hsync,
  output logic        vsync
);

  import obv_test_pkg::*;

  // Raster in pixel clocks, counted from the rising edge of vsync
  int width = 24;
  int height = 3;
  int line_total = 1180;
  int vblank = 3500;
  int vsync_width = 64;
  logic [23:0] background = 24'h000000;

  bit running = 0;
  int frame = -1;
  int line = -1;

  // Pins held at their last values
  // The raster goes on counting, and the pins take its values again at the first pixel
  // clock after the hold ends.
  bit hold = 0;

  logic [23:0] rgb_next;
  logic        de_next;
  logic        hsync_next;
  logic        vsync_next;

  initial begin
    rgb = '0;
    de = 0;
    hsync = 0;
    vsync = 0;
  end

  // Drive one pixel clock after the rising edge
  task automatic next_pixel();
    @(posedge clk);
    #1;
  endtask

  // Put this pixel on the pins
  task automatic put();
    if (!hold) begin
      rgb = rgb_next;
      de = de_next;
      hsync = hsync_next;
      vsync = vsync_next;
    end
  endtask

  // Fill blanking with a pattern that the checks must ignore
  task automatic blank(int t);
    de_next = 0;
    rgb_next = 24'h5A3CA5 ^ 24'(t * 40503);
  endtask

  task automatic send_frame();
    frame++;
    note($sformatf("scanout: frame %0d starts", frame));
    for (int t = 0; t < vblank; t++) begin
      next_pixel();
      vsync_next = t < vsync_width;
      hsync_next = 0;
      blank(t);
      put();
    end
    for (int y = 0; y < height; y++) begin
      line = y;
      for (int t = 0; t < line_total; t++) begin
        next_pixel();
        hsync_next = t >= width + 8 && t < width + 40;
        if (t < width) begin
          de_next = 1;
          rgb_next = background;
        end else begin
          blank(t);
        end
        put();
      end
    end
    line = -1;
  endtask

  initial
    forever begin
      wait (running);
      send_frame();
    end

endmodule
