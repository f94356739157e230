// Programmed register word

module obv_regs_word #(
  parameter logic [31:0] MASK  = '1,
  parameter logic [31:0] RESET = '0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        blk_rst_n,
  input  logic        test_en,
  input  logic        write,
  input  logic [31:0] reload,
  input  logic [31:0] wdata,
  input  logic [3:0]  wstrb,
  output logic [31:0] value
);

  // Find the lowest and highest stored bit of a byte lane
  // The stored bits of a lane must be contiguous, which holds for every
  // register of the map.
  function automatic int lowest(input logic [7:0] lane_mask);
    lowest = 8;
    for (int i = 7; i >= 0; i--) begin
      if (lane_mask[i]) begin
        lowest = i;
      end
    end
  endfunction

  function automatic int highest(input logic [7:0] lane_mask);
    highest = -1;
    for (int i = 0; i < 8; i++) begin
      if (lane_mask[i]) begin
        highest = i;
      end
    end
  endfunction

  // Ignore the inputs of bits that are not stored
  logic unused_inputs;

  assign unused_inputs = ^{wdata & ~MASK, reload & ~MASK, wstrb, test_en};

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    localparam int LOW   = lowest(MASK[8*lane +: 8]);
    localparam int WIDTH = highest(MASK[8*lane +: 8]) - LOW + 1;

    if (WIDTH > 1) begin : g_gated
      logic             enable;
      logic             lane_clk;
      logic [WIDTH-1:0] lane_q;

      // Gate the lane clock with its byte strobe
      // A gate costs less than the enable multiplexers from two bits up. The
      // clock also runs during reset, because a simulator that starts with the
      // reset already low sees no reset edge and would keep the start value.
      // A configuration reset alone loads the reload value on each edge.
      assign enable = (write && wstrb[lane]) || !rst_n;

      obv_clock_gate u_gate (
        .clk     (clk),
        .en      (enable),
        .test_en (test_en),
        .gclk    (lane_clk)
      );

      always_ff @(posedge lane_clk or negedge blk_rst_n) begin
        if (!blk_rst_n) begin
          lane_q <= RESET[8*lane+LOW +: WIDTH];
        end else if (!rst_n) begin
          lane_q <= reload[8*lane+LOW +: WIDTH];
        end else begin
          lane_q <= wdata[8*lane+LOW +: WIDTH];
        end
      end

      assign value[8*lane +: 8] = 8'(lane_q) << LOW;
    end else if (WIDTH == 1) begin : g_single
      logic enable;
      logic lane_q;

      assign enable = write && wstrb[lane];

      always_ff @(posedge clk or negedge blk_rst_n) begin
        if (!blk_rst_n) begin
          lane_q <= RESET[8*lane+LOW];
        end else if (!rst_n) begin
          lane_q <= reload[8*lane+LOW];
        end else if (enable) begin
          lane_q <= wdata[8*lane+LOW];
        end
      end

      assign value[8*lane +: 8] = 8'(lane_q) << LOW;
    end else begin : g_empty
      assign value[8*lane +: 8] = '0;
    end
  end

endmodule
