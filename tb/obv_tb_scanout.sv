// Scanout generator for the tap

`timescale 1ns / 1ps

module obv_tb_scanout (
  input  logic        clk,
  input  logic        rate,
  input  logic        rate_ack,
  output logic [23:0] rgb,
  output logic        de,
  output logic        hsync,
  output logic        vsync
);

  import obv_tb_pkg::*;

  // Raster in pixel clocks
  int width = 64;
  int height = 2;
  int hblank = 64;
  int vblank = 3440;
  int front_porch = 160;
  int vsync_width = 96;

  // Blanking after the last line, or -1 for a whole line
  // The line spacing rule binds only lines of one frame, so a run may end the
  // last line early to save simulation time.
  int last_hblank = -1;

  bit switch_next = 0;
  bit switch_frame = 0;
  int switch_limit = 20000;

  // A frame that becomes a switch frame if the rate changes in its blanking
  bit switch_maybe = 0;

  // Earliest time at which the next frame may start
  realtime start_at = 0;

  // A frame whose first pixel comes before its prediction can be ready
  int short_frame = -1;
  int short_vblank = 20;
  int short_height = 2;
  int short_last_width = -1;
  int lead = 0;
  int hsync_start = 8;
  int hsync_width = 24;

  // Frozen frame and injected pixels
  obv_tb_model model;

  // Progress for the tests
  int frames_requested = 0;
  int frames_done = 0;
  int frame = -1;
  int line = -1;
  int column = 0;
  int phase = 0;

  localparam int IDLE = 0;
  localparam int VBLANK = 1;
  localparam int ACTIVE = 2;
  localparam int PORCH = 3;

  // Drive on the falling edge, half a cycle ahead of the tap registers
  task automatic step();
    @(negedge clk);
  endtask

  task automatic blank(int t, int total);
    int position;
    position = t % total;
    de = 0;
    rgb = 24'h5A_3C_A5 ^ 24'(t);
    hsync = position >= width + hsync_start && position < width + hsync_start + hsync_width;
  endtask

  // A frame that the rate switch takes ends, without active lines, once the chip has confirmed
  task automatic send_switch_frame();
    int total;
    bit start_rate;
    total = width + hblank;
    start_rate = rate;
    switch_frame = 1;
    step();
    frame++;
    phase = VBLANK;
    vsync = 1;
    blank(0, total);
    finish_switch_frame(start_rate, 0);
  endtask

  task automatic finish_switch_frame(bit start_rate, int first);
    int total;
    total = width + hblank;
    switch_frame = 1;
    for (int t = first + 1; t < switch_limit && (t < 200 || rate == start_rate || rate_ack != rate); t++) begin
      step();
      vsync = t < vsync_width;
      blank(t, total);
    end
    vsync = 0;
    phase = PORCH;
    for (int t = 0; t < front_porch; t++) begin
      step();
      blank(t, total);
    end
    switch_frame = 0;
  endtask

  task automatic send_frame();
    int total;
    int blanking;
    int lines;
    bit maybe;
    bit start_rate;
    total = width + hblank;
    blanking = frame + 1 == short_frame ? short_vblank : vblank;
    lines = frame + 1 == short_frame ? short_height : height;
    maybe = switch_maybe;
    switch_maybe = 0;
    start_rate = rate;

    // Vertical blanking from the rising edge of vsync
    for (int t = 0; t < blanking; t++) begin
      step();
      if (t == 0) begin
        frame++;
        phase = VBLANK;
      end
      vsync = t < vsync_width;
      blank(t, total);

      // Turn into a switch frame when the block switches at this vsync
      if (maybe && rate != start_rate) begin
        finish_switch_frame(start_rate, t);
        return;
      end
    end
    vsync = 0;

    // Active lines
    phase = ACTIVE;
    for (int y = 0; y < lines; y++) begin
      int pixels;
      int length;
      pixels = frame == short_frame && y == lines - 1 && short_last_width >= 0 ? short_last_width : width;
      length = y == lines - 1 && last_hblank >= 0 ? width + last_hblank : total;
      line = y;
      for (int t = 0; t < length; t++) begin
        step();
        column = t;
        if (t < pixels) begin
          de = 1;
          hsync = 0;
          rgb = model.pixel(frame, t, y);
        end else begin
          blank(t, total);
        end
      end
    end
    line = -1;
    phase = PORCH;

    // Front porch
    for (int t = 0; t < front_porch; t++) begin
      step();
      blank(t, total);
    end
  endtask

  initial begin
    rgb = '0;
    de = 0;
    hsync = 0;
    vsync = 0;
    forever begin
      step();
      if (frames_requested > frames_done) begin
        while ($realtime < start_at)
          step();
        repeat (lead)
          step();
        if (switch_next) begin
          switch_next = 0;
          send_switch_frame();
        end else begin
          send_frame();
        end
        frames_done++;
        phase = IDLE;
      end
    end
  end

endmodule
