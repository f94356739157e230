// OBV package

package obv_pkg;

  // Sizing
  parameter int NUM_REGIONS = 48;
  parameter int NUM_LAYERS = 4;

  // Applied layer configuration
  typedef struct packed {
    logic        enable;
    logic [31:0] color_base;
    logic [31:0] alpha_base;
    logic [15:0] color_stride;
    logic [15:0] alpha_stride;
    logic [10:0] src_w;
    logic [10:0] src_h;
    logic [10:0] dst_x;
    logic [10:0] dst_y;
    logic [10:0] dst_w;
    logic [10:0] dst_h;
    logic [16:0] step_x;
    logic [16:0] step_y;
  } layer_cfg_t;

  // Applied frame configuration
  typedef struct packed {
    logic [10:0] width;
    logic [10:0] height;
    logic [23:0] bg;
  } frame_cfg_t;

endpackage
