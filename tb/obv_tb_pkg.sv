// Testbench reference model

`timescale 1ns / 1ps

package obv_tb_pkg;

  import obv_pkg::*;

  // Region settings as the bench programs them
  typedef struct {
    bit          enable;
    bit          crc_check;
    int          x0;
    int          x1;
    int          y0;
    int          y1;
    int          limit;
    logic [31:0] crc_ref;
  } region_t;

  // Applied frame and layers
  typedef struct {
    int          width;
    int          height;
    logic [23:0] bg;
    layer_cfg_t  layer [NUM_LAYERS];
  } scene_t;

  // Expected result of one region in one frame
  typedef struct {
    int          count;
    logic [31:0] crc;
    bit          fault;
  } verdict_t;

  int errors;

  // Applied configuration check, where a run binds it into the register block
  bit apply_check_bound = 0;
  int apply_check_applies = 0;

  logic [31:0] crc_table [256];
  logic [31:0] rand_state = 32'h1234_5678;

  // Report a failed check
  function automatic void fail(string text);
    errors++;
    if (errors <= 40)
      $display("[%0.3f us] ERROR %s", $realtime / 1000.0, text);
    if (errors == 40)
      $display("[%0.3f us] ERROR limit reached, later errors are counted only", $realtime / 1000.0);
  endfunction

  function automatic void note(string text);
    $display("[%0.3f us] %s", $realtime / 1000.0, text);
  endfunction

  // Repeatable random numbers for every simulator
  function automatic logic [31:0] rand32();
    rand_state ^= rand_state << 13;
    rand_state ^= rand_state >> 17;
    rand_state ^= rand_state << 5;
    return rand_state;
  endfunction

  function automatic int rand_range(int low, int high);
    return low + int'(rand32() % (high - low + 1));
  endfunction

  // Memory contents as a hash of the byte address
  function automatic logic [7:0] mem_byte(logic [31:0] address);
    logic [31:0] h;
    h = address * 32'h9E37_79B1;
    h ^= h >> 15;
    h *= 32'h85EB_CA77;
    h ^= h >> 13;
    return h[7:0];
  endfunction

  function automatic logic [127:0] mem_beat(logic [31:0] address);
    logic [127:0] beat;
    for (int n = 0; n < 16; n++)
      beat[8 * n +: 8] = mem_byte(address + n);
    return beat;
  endfunction

  function automatic int lerp(int a, int b, int p);
    return (a * (64 - p) + b * p + 32) >> 6;
  endfunction

  function automatic bit covers(layer_cfg_t l, int x, int y);
    return l.enable && x >= int'(l.dst_x) && x < int'(l.dst_x) + int'(l.dst_w)
        && y >= int'(l.dst_y) && y < int'(l.dst_y) + int'(l.dst_h);
  endfunction

  // Source pixel as A, R, G, B
  function automatic logic [31:0] source_pixel(layer_cfg_t l, int i, int j);
    logic [31:0] color_address;
    logic [31:0] alpha_address;
    color_address = l.color_base + j * l.color_stride + 3 * i;
    alpha_address = l.alpha_base + j * l.alpha_stride + i;
    return {mem_byte(alpha_address), mem_byte(color_address), mem_byte(color_address + 1),
            mem_byte(color_address + 2)};
  endfunction

  // Scaled layer pixel, vertical lerp first
  function automatic logic [31:0] layer_pixel(layer_cfg_t l, int x, int y);
    longint sx;
    longint sy;
    int i, j, px, py, i0, i1, j0, j1, w, h;
    logic [31:0] s00, s01, s10, s11;
    logic [31:0] result;
    sx = longint'(x - int'(l.dst_x)) * longint'(l.step_x);
    sy = longint'(y - int'(l.dst_y)) * longint'(l.step_y);
    i = int'(sx >> 16);
    px = int'((sx >> 10) & 63);
    j = int'(sy >> 16);
    py = int'((sy >> 10) & 63);
    w = int'(l.src_w);
    h = int'(l.src_h);
    i0 = (i < w - 1) ? i : w - 1;
    i1 = (i + 1 < w - 1) ? i + 1 : w - 1;
    j0 = (j < h - 1) ? j : h - 1;
    j1 = (j + 1 < h - 1) ? j + 1 : h - 1;
    s00 = source_pixel(l, i0, j0);
    s01 = source_pixel(l, i1, j0);
    s10 = source_pixel(l, i0, j1);
    s11 = source_pixel(l, i1, j1);
    for (int c = 0; c < 4; c++) begin
      int v0, v1;
      v0 = lerp(int'(s00[8 * c +: 8]), int'(s10[8 * c +: 8]), py);
      v1 = lerp(int'(s01[8 * c +: 8]), int'(s11[8 * c +: 8]), py);
      result[8 * c +: 8] = 8'(lerp(v0, v1, px));
    end
    return result;
  endfunction

  // Compositor, back to front: this is the scanout
  function automatic logic [23:0] compose(scene_t s, int x, int y);
    int color [3];
    for (int c = 0; c < 3; c++)
      color[c] = int'(s.bg[8 * c +: 8]);
    for (int k = 0; k < NUM_LAYERS; k++) begin
      if (covers(s.layer[k], x, y)) begin
        logic [31:0] p;
        int a;
        p = layer_pixel(s.layer[k], x, y);
        a = int'(p[31:24]);
        for (int c = 0; c < 3; c++)
          color[c] = (int'(p[8 * c +: 8]) * a + color[c] * (255 - a) + 127) / 255;
      end
    end
    return {8'(color[2]), 8'(color[1]), 8'(color[0])};
  endfunction

  // Predictor, front to back in 16-bit fixed point
  function automatic logic [23:0] predict(scene_t s, int x, int y);
    longint t;
    longint acc [3];
    logic [23:0] result;
    t = 65536;
    for (int c = 0; c < 3; c++)
      acc[c] = 0;
    for (int k = NUM_LAYERS - 1; k >= 0; k--) begin
      if (covers(s.layer[k], x, y)) begin
        logic [31:0] p;
        longint a;
        longint w;
        p = layer_pixel(s.layer[k], x, y);
        a = longint'(p[31:24]) + longint'(p[31:24] >> 7);
        w = (t * a) >> 8;
        for (int c = 0; c < 3; c++)
          acc[c] += w * longint'(p[8 * c +: 8]);
        t -= w;
      end
    end
    for (int c = 0; c < 3; c++) begin
      longint v;
      acc[c] += t * longint'(s.bg[8 * c +: 8]);
      v = (acc[c] + 32768) >> 16;
      result[8 * c +: 8] = 8'((v > 255) ? 255 : v);
    end
    return result;
  endfunction

  function automatic bit is_miss(logic [23:0] scan, logic [23:0] pred, logic [23:0] tol);
    for (int c = 0; c < 3; c++) begin
      int d;
      d = int'(scan[8 * c +: 8]) - int'(pred[8 * c +: 8]);
      if (d < 0)
        d = -d;
      if (d > int'(tol[8 * c +: 8]))
        return 1;
    end
    return 0;
  endfunction

  // Reflected CRC-32, one byte at a time
  function automatic void crc_init();
    for (int n = 0; n < 256; n++) begin
      logic [31:0] c;
      c = 32'(n);
      for (int b = 0; b < 8; b++)
        c = c[0] ? (c >> 1) ^ 32'hEDB8_8320 : c >> 1;
      crc_table[n] = c;
    end
  endfunction

  function automatic logic [31:0] crc_pixel(logic [31:0] crc, logic [23:0] rgb);
    crc = (crc >> 8) ^ crc_table[(crc ^ rgb[23:16]) & 8'hFF];
    crc = (crc >> 8) ^ crc_table[(crc ^ rgb[15:8]) & 8'hFF];
    crc = (crc >> 8) ^ crc_table[(crc ^ rgb[7:0]) & 8'hFF];
    return crc;
  endfunction

  // Layer helpers for the tests
  function automatic layer_cfg_t make_layer(int index, int src_w, int src_h, int dst_x, int dst_y,
                                            int dst_w, int dst_h);
    layer_cfg_t l;
    l.enable = 1;
    l.color_base = 32'h1000_0000 + 32'(index) * 32'h0020_0000;
    l.alpha_base = 32'h1800_0000 + 32'(index) * 32'h0020_0000;
    l.color_stride = 16'(((3 * src_w + 127) / 128) * 128 + 128 * index);
    l.alpha_stride = 16'(((src_w + 127) / 128) * 128 + 256);
    l.src_w = 11'(src_w);
    l.src_h = 11'(src_h);
    l.dst_x = 11'(dst_x);
    l.dst_y = 11'(dst_y);
    l.dst_w = 11'(dst_w);
    l.dst_h = 11'(dst_h);
    l.step_x = 17'h10000;
    l.step_y = 17'h10000;
    return l;
  endfunction

  function automatic layer_cfg_t no_layer();
    layer_cfg_t l;
    l = '0;
    l.step_x = 17'h10000;
    l.step_y = 17'h10000;
    return l;
  endfunction

  // Frozen frame, its prediction and the pixels replaced in chosen frames
  class obv_tb_model;

    scene_t      scene;
    logic [23:0] scan_image [];
    logic [23:0] pred_image [];
    logic [23:0] tol = 24'h02_02_02;
    bit          check_en = 0;
    logic [23:0] frame_change [int];
    int          inject_frame [$];
    int          inject_x [$];
    int          inject_y [$];
    logic [23:0] inject_rgb [$];

    function void build(scene_t s);
      scene = s;
      scan_image = new[s.width * s.height];
      pred_image = new[s.width * s.height];
      for (int y = 0; y < s.height; y++)
        for (int x = 0; x < s.width; x++) begin
          scan_image[y * s.width + x] = compose(s, x, y);
          pred_image[y * s.width + x] = predict(s, x, y);
        end
    endfunction

    function void inject(int f, int x, int y, logic [23:0] rgb);
      inject_frame.push_back(f);
      inject_x.push_back(x);
      inject_y.push_back(y);
      inject_rgb.push_back(rgb);
    endfunction

    function logic [23:0] pixel(int f, int x, int y);
      foreach (inject_frame[n])
        if (inject_frame[n] == f && inject_x[n] == x && inject_y[n] == y)
          return inject_rgb[n];
      if (frame_change.exists(f))
        return scan_image[y * scene.width + x] ^ frame_change[f];
      return scan_image[y * scene.width + x];
    endfunction

    // List the source lines that the visible output lines of a layer read
    function void fetched_lines(int k, ref bit needed [int]);
      layer_cfg_t l;
      l = scene.layer[k];
      needed.delete();
      if (!l.enable || int'(l.dst_x) >= scene.width || l.dst_w == 0)
        return;
      for (int y = int'(l.dst_y); y < int'(l.dst_y) + int'(l.dst_h) && y < scene.height; y++) begin
        longint sy;
        int j;
        int h;
        sy = longint'(y - int'(l.dst_y)) * longint'(l.step_y);
        j = int'(sy >> 16);
        h = int'(l.src_h);
        needed[(j < h - 1) ? j : h - 1] = 1;
        needed[(j + 1 < h - 1) ? j + 1 : h - 1] = 1;
      end
    endfunction

    // Count the bursts of every source line that the frame reads
    function void frame_bursts(ref int bursts [logic [31:0]]);
      bursts.delete();
      for (int k = 0; k < NUM_LAYERS; k++) begin
        bit needed [int];
        layer_cfg_t l;
        int color_bursts;
        int alpha_bursts;
        l = scene.layer[k];
        fetched_lines(k, needed);
        color_bursts = (3 * int'(l.src_w) + 127) / 128;
        alpha_bursts = (int'(l.src_w) + 127) / 128;
        foreach (needed[j]) begin
          for (int n = 0; n < color_bursts; n++) begin
            logic [31:0] address;
            address = l.color_base + 32'(j) * 32'(l.color_stride) + 32'(128 * n);
            bursts[address] = bursts.exists(address) ? bursts[address] + 1 : 1;
          end
          for (int n = 0; n < alpha_bursts; n++) begin
            logic [31:0] address;
            address = l.alpha_base + 32'(j) * 32'(l.alpha_stride) + 32'(128 * n);
            bursts[address] = bursts.exists(address) ? bursts[address] + 1 : 1;
          end
        end
      end
    endfunction

    function verdict_t verdict(int f, region_t g);
      verdict_t v;
      logic [31:0] crc;
      v.count = 0;
      crc = 32'hFFFF_FFFF;
      for (int y = g.y0; y <= g.y1 && y < scene.height; y++)
        for (int x = g.x0; x <= g.x1 && x < scene.width; x++) begin
          logic [23:0] scan;
          scan = pixel(f, x, y);
          if (is_miss(scan, pred_image[y * scene.width + x], tol))
            v.count++;
          crc = crc_pixel(crc, scan);
        end
      v.crc = ~crc;
      v.fault = g.enable && check_en && (v.count > g.limit || (g.crc_check && v.crc != g.crc_ref));
      return v;
    endfunction

    // Region that passes the frozen frame with no margin
    function region_t strict_region(int x0, int y0, int x1, int y1);
      region_t g;
      verdict_t v;
      g = '{default: 0};
      g.enable = 1;
      g.crc_check = 1;
      g.x0 = x0;
      g.y0 = y0;
      g.x1 = x1;
      g.y1 = y1;
      v = verdict(-1, g);
      g.limit = v.count;
      g.crc_ref = v.crc;
      return g;
    endfunction

    function bit inside_frame(region_t g);
      return g.enable && g.x0 <= g.x1 && g.y0 <= g.y1 && g.x1 < scene.width && g.y1 < scene.height;
    endfunction

  endclass

endpackage
