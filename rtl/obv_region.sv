// Region checker

module obv_region (
  input  logic        clk_pix,
  input  logic        pix_rst_n,
  input  logic        test_en,

  // Broadcast
  input  logic        pixel_valid,
  input  logic        frame_start,
  input  logic [10:0] next_x,
  input  logic [10:0] pixel_y,
  input  logic        pixel_miss,
  input  logic [23:0] pixel_rgb,

  // Register access
  input  logic        write,
  input  logic [2:0]  offset,
  input  logic [31:0] wdata,
  output logic [31:0] rdata,

  output logic        fault
);

  localparam logic [31:0] CRC_POLY = 32'hEDB88320;

  // Advance the reflected CRC over R, G and B, each byte LSB first
  function automatic logic [31:0] crc_advance(logic [31:0] state, logic [23:0] data);
    logic [31:0] value;
    value = state ^ {8'd0, data};
    for (int i = 0; i < 24; i++)
      value = (value >> 1) ^ (value[0] ? CRC_POLY : 32'd0);
    return value;
  endfunction

  // Tabulate each CRC bit over data and state
  function automatic logic [31:0][55:0] crc_table();
    logic [31:0][55:0] taps;
    logic [55:0] unit;
    logic [31:0] column;
    for (int j = 0; j < 56; j++) begin
      unit = 56'd1 << j;
      column = crc_advance(unit[31:0], unit[55:32]);
      for (int i = 0; i < 32; i++)
        taps[i][j] = column[i];
    end
    return taps;
  endfunction

  // The running CRC is kept inverted, so that it starts from zero and reads out without the final XOR.
  // Inverting state and result adds this constant to the update.
  localparam logic [31:0][55:0] CRC_TAPS = crc_table();
  localparam logic [31:0] CRC_FLIP = crc_advance(32'hFFFFFFFF, 24'd0) ^ 32'hFFFFFFFF;

  logic        enable;
  logic        crc_check;
  logic [10:0] x0;
  logic [10:0] x1;
  logic [10:0] y0;
  logic [10:0] y1;
  logic [20:0] limit;
  logic [31:0] crc_ref;
  logic [20:0] count;
  logic [31:0] crc;
  logic        in_rect;
  logic        on_last_line;
  logic        last;
  logic        dirty;
  logic        fault_set;
  logic [20:0] count_result;
  logic [31:0] crc_result;

  logic        rctrl_clk;
  logic        rx_clk;
  logic        ry_clk;
  logic        limit_clk;
  logic        crc_ref_clk;
  logic        track_clk;
  logic        result_clk;

  logic        setup_write;
  logic        fault_clear;
  logic        x_below_end;
  logic        hit;
  logic        track;
  logic [23:0] crc_data;
  logic [31:0] crc_next;
  logic        decide;

  // Decode writes
  assign setup_write = write & (~offset[2] | offset[1:0] == 2'd0);
  assign fault_clear = write & (offset == 3'd7) & wdata[0];

  // Gate the setup clocks
  // Each register gets its own gate, so that its flops take wdata with no hold multiplexer.
  obv_clock_gate u_rctrl_gate (
    .clk(clk_pix),
    .en(write & (offset == 3'd0)),
    .test_en(test_en),
    .gclk(rctrl_clk)
  );

  obv_clock_gate u_rx_gate (
    .clk(clk_pix),
    .en(write & (offset == 3'd1)),
    .test_en(test_en),
    .gclk(rx_clk)
  );

  obv_clock_gate u_ry_gate (
    .clk(clk_pix),
    .en(write & (offset == 3'd2)),
    .test_en(test_en),
    .gclk(ry_clk)
  );

  obv_clock_gate u_limit_gate (
    .clk(clk_pix),
    .en(write & (offset == 3'd3)),
    .test_en(test_en),
    .gclk(limit_clk)
  );

  obv_clock_gate u_crc_ref_gate (
    .clk(clk_pix),
    .en(write & (offset == 3'd4)),
    .test_en(test_en),
    .gclk(crc_ref_clk)
  );

  // Hold the region setup
  always_ff @(posedge rctrl_clk or negedge pix_rst_n) begin
    if (!pix_rst_n) begin
      enable <= 1'b0;
      crc_check <= 1'b0;
    end else begin
      enable <= wdata[0];
      crc_check <= wdata[1];
    end
  end

  always_ff @(posedge rx_clk or negedge pix_rst_n) begin
    if (!pix_rst_n) begin
      x0 <= '0;
      x1 <= '0;
    end else begin
      x0 <= wdata[10:0];
      x1 <= wdata[26:16];
    end
  end

  always_ff @(posedge ry_clk or negedge pix_rst_n) begin
    if (!pix_rst_n) begin
      y0 <= '0;
      y1 <= '0;
    end else begin
      y0 <= wdata[10:0];
      y1 <= wdata[26:16];
    end
  end

  always_ff @(posedge limit_clk or negedge pix_rst_n) begin
    if (!pix_rst_n)
      limit <= '0;
    else
      limit <= wdata[20:0];
  end

  always_ff @(posedge crc_ref_clk or negedge pix_rst_n) begin
    if (!pix_rst_n)
      crc_ref <= '0;
    else
      crc_ref <= wdata;
  end

  // Test the rectangle a pixel ahead
  // The compares are registered to keep them off the accumulator paths. next_x belongs to the
  // following pixel, and pixel_y changes only in blanking, at least a cycle before a line starts.
  assign x_below_end = next_x <= x1;

  always_ff @(posedge clk_pix or negedge pix_rst_n) begin
    if (!pix_rst_n) begin
      in_rect <= 1'b0;
      on_last_line <= 1'b0;
    end else begin
      in_rect <= (next_x >= x0) & x_below_end & (pixel_y >= y0) & (pixel_y <= y1);
      on_last_line <= pixel_y == y1;
    end
  end

  assign hit = pixel_valid & in_rect;

  // Update the CRC
  assign crc_data = {pixel_rgb[7:0], pixel_rgb[15:8], pixel_rgb[23:16]};

  always_comb begin
    for (int i = 0; i < 32; i++)
      crc_next[i] = ^({crc_data, crc} & CRC_TAPS[i]) ^ CRC_FLIP[i];
  end

  // Accumulate misses and CRC
  // The clock runs only for a pixel in the rectangle or a frame start.
  assign track = hit | frame_start;

  obv_clock_gate u_track_gate (
    .clk(clk_pix),
    .en(track),
    .test_en(test_en),
    .gclk(track_clk)
  );

  always_ff @(posedge track_clk or negedge pix_rst_n) begin
    if (!pix_rst_n) begin
      count <= '0;
      crc <= '0;
    end else if (frame_start) begin
      count <= '0;
      crc <= '0;
    end else begin
      count <= count + 21'(pixel_miss);
      crc <= crc_next;
    end
  end

  // Find the last pixel
  // next_x is one past a hit pixel, so the pixel sits on x1 when next_x has passed x1.
  always_ff @(posedge clk_pix or negedge pix_rst_n) begin
    if (!pix_rst_n) begin
      last <= 1'b0;
      dirty <= 1'b0;
    end else begin
      last <= hit & on_last_line & ~x_below_end;
      dirty <= setup_write | (dirty & ~frame_start);
    end
  end

  // Decide at the last pixel
  assign decide = last & enable & ~dirty;

  always_ff @(posedge clk_pix or negedge pix_rst_n) begin
    if (!pix_rst_n)
      fault_set <= 1'b0;
    else
      fault_set <= decide & ((count > limit) | (crc_check & (crc != crc_ref)));
  end

  // Latch the results
  obv_clock_gate u_result_gate (
    .clk(clk_pix),
    .en(decide),
    .test_en(test_en),
    .gclk(result_clk)
  );

  always_ff @(posedge result_clk or negedge pix_rst_n) begin
    if (!pix_rst_n) begin
      count_result <= '0;
      crc_result <= '0;
    end else begin
      count_result <= count;
      crc_result <= crc;
    end
  end

  // Hold the fault flag
  // A set in the same cycle as a software clear wins.
  always_ff @(posedge clk_pix or negedge pix_rst_n) begin
    if (!pix_rst_n)
      fault <= 1'b0;
    else
      fault <= fault_set | (fault & ~fault_clear);
  end

  // Read back
  always_comb begin
    case (offset)
      3'd0: rdata = {30'd0, crc_check, enable};
      3'd1: rdata = {5'd0, x1, 5'd0, x0};
      3'd2: rdata = {5'd0, y1, 5'd0, y0};
      3'd3: rdata = {11'd0, limit};
      3'd4: rdata = crc_ref;
      3'd5: rdata = {11'd0, count_result};
      3'd6: rdata = crc_result;
      default: rdata = {31'd0, fault};
    endcase
  end

endmodule
