// Blend pipeline

module obv_predictor_blend (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         flush,
  input  logic [23:0]  bg,
  input  logic         in_valid,
  input  logic         in_sof,
  input  logic         in_sol,
  input  logic [3:0]   in_cov,
  input  logic [127:0] in_argb,
  output logic         busy,
  output logic         out_valid,
  output logic         out_sof,
  output logic         out_sol,
  output logic [23:0]  out_rgb
);

  // Layer alpha scaled to 0..256, or 0 where the layer does not cover the
  // pixel, which leaves t and the sums unchanged as skipping it would.
  function automatic logic [8:0] alpha_weight(input logic covered, input logic [7:0] alpha);
    return covered ? {1'b0, alpha} + 9'(alpha[7]) : 9'd0;
  endfunction

  // Difference of a layer color to the background, per channel
  function automatic logic [2:0][8:0] color_difference(input logic [23:0] color, input logic [23:0] background);
    logic [2:0][8:0] result;
    for (int c = 0; c < 3; c++) begin
      result[c] = {1'b0, color[8 * c +: 8]} - {1'b0, background[8 * c +: 8]};
    end
    return result;
  endfunction

  // Stage 1 registers
  logic        s1_valid;
  logic        s1_sof;
  logic        s1_sol;
  logic [8:0]  s1_alpha3;
  logic [8:0]  s1_alpha2;
  logic [8:0]  s1_alpha1;
  logic [8:0]  s1_alpha0;
  logic [2:0][8:0] s1_diff3;
  logic [23:0] s1_color2;
  logic [23:0] s1_color1;
  logic [23:0] s1_color0;

  // Stage 2 registers
  logic        s2_valid;
  logic        s2_sof;
  logic        s2_sol;
  logic [16:0] s2_w2;
  logic [16:0] s2_t2;
  logic [2:0][15:0] s2_acc;
  logic [2:0][8:0] s2_diff2;
  logic [8:0]  s2_alpha1;
  logic [8:0]  s2_alpha0;
  logic [23:0] s2_color1;
  logic [23:0] s2_color0;

  // Stage 3 registers
  logic        s3_valid;
  logic        s3_sof;
  logic        s3_sol;
  logic [16:0] s3_w1;
  logic [16:0] s3_t2;
  logic [2:0][23:0] s3_acc;
  logic [2:0][8:0] s3_diff1;
  logic [8:0]  s3_alpha0;
  logic [23:0] s3_color0;

  // Stage 4 registers
  logic        s4_valid;
  logic        s4_sof;
  logic        s4_sol;
  logic [16:0] s4_t3;
  logic [2:0][23:0] s4_acc;
  logic [8:0]  s4_alpha0;
  logic [23:0] s4_color0;

  // Stage 5 registers
  logic        s5_valid;
  logic        s5_sof;
  logic        s5_sol;
  logic [16:0] s5_w0;
  logic [2:0][23:0] s5_acc;
  logic [2:0][8:0] s5_diff0;

  // Stage terms
  logic [8:0]  t1_upper;
  logic [16:0] w2;
  logic signed [2:0][17:0] term3;
  logic signed [2:0][26:0] term2;
  logic signed [2:0][26:0] term1;
  logic signed [2:0][26:0] term0;
  logic [2:0][23:0] total;

  // Sums hold 65536 * bg + 32768 plus w * (L - bg) for each layer. This is
  // the front-to-back sum with one product per layer and channel, because
  // the weights and the final t add up to 65536. Partial sums stay between
  // 0 and 255.5 * 65536, so the signed terms are added modulo 2^24 and the
  // result needs no clamp.

  // Scale alphas and subtract the background from layer 3
  always_ff @(posedge clk) begin
    s1_sof <= in_sof;
    s1_sol <= in_sol;
    s1_alpha3 <= alpha_weight(in_cov[3], in_argb[127:120]);
    s1_alpha2 <= alpha_weight(in_cov[2], in_argb[95:88]);
    s1_alpha1 <= alpha_weight(in_cov[1], in_argb[63:56]);
    s1_alpha0 <= alpha_weight(in_cov[0], in_argb[31:24]);
    s1_diff3 <= color_difference(in_argb[119:96], bg);
    s1_color2 <= in_argb[87:64];
    s1_color1 <= in_argb[55:32];
    s1_color0 <= in_argb[23:0];
  end

  // Add layer 3 and weigh layer 2
  // Layer 3 meets t = 65536, so its weight is alpha << 8 and t1 is
  // t1_upper << 8. The layer 2 weight is then exactly t1_upper * alpha, and
  // the stage 2 sums drop their 8 zero low bits.
  assign t1_upper = 9'd256 - s1_alpha3;
  assign w2 = 17'(t1_upper * 17'(s1_alpha2));

  always_comb begin
    for (int c = 0; c < 3; c++) begin
      term3[c] = $signed({1'b0, s1_alpha3}) * $signed(s1_diff3[c]);
    end
  end

  always_ff @(posedge clk) begin
    s2_sof <= s1_sof;
    s2_sol <= s1_sol;
    s2_w2 <= w2;
    s2_t2 <= {t1_upper, 8'd0} - w2;
    for (int c = 0; c < 3; c++) begin
      s2_acc[c] <= {bg[8 * c +: 8], 8'd128} + term3[c][15:0];
    end
    s2_diff2 <= color_difference(s1_color2, bg);
    s2_alpha1 <= s1_alpha1;
    s2_alpha0 <= s1_alpha0;
    s2_color1 <= s1_color1;
    s2_color0 <= s1_color0;
  end

  // Add layer 2 and weigh layer 1
  always_comb begin
    for (int c = 0; c < 3; c++) begin
      term2[c] = $signed({1'b0, s2_w2}) * $signed(s2_diff2[c]);
    end
  end

  always_ff @(posedge clk) begin
    s3_sof <= s2_sof;
    s3_sol <= s2_sol;
    for (int c = 0; c < 3; c++) begin
      s3_acc[c] <= {s2_acc[c], 8'd0} + term2[c][23:0];
    end
    s3_w1 <= 17'((26'(s2_t2) * 26'(s2_alpha1)) >> 8);
    s3_t2 <= s2_t2;
    s3_diff1 <= color_difference(s2_color1, bg);
    s3_alpha0 <= s2_alpha0;
    s3_color0 <= s2_color0;
  end

  // Add layer 1 and reduce t
  always_comb begin
    for (int c = 0; c < 3; c++) begin
      term1[c] = $signed({1'b0, s3_w1}) * $signed(s3_diff1[c]);
    end
  end

  always_ff @(posedge clk) begin
    s4_sof <= s3_sof;
    s4_sol <= s3_sol;
    for (int c = 0; c < 3; c++) begin
      s4_acc[c] <= s3_acc[c] + term1[c][23:0];
    end
    s4_t3 <= s3_t2 - s3_w1;
    s4_alpha0 <= s3_alpha0;
    s4_color0 <= s3_color0;
  end

  // Weigh layer 0
  always_ff @(posedge clk) begin
    s5_sof <= s4_sof;
    s5_sol <= s4_sol;
    s5_w0 <= 17'((26'(s4_t3) * 26'(s4_alpha0)) >> 8);
    s5_acc <= s4_acc;
    s5_diff0 <= color_difference(s4_color0, bg);
  end

  // Add layer 0 and round
  always_comb begin
    for (int c = 0; c < 3; c++) begin
      term0[c] = $signed({1'b0, s5_w0}) * $signed(s5_diff0[c]);
      total[c] = s5_acc[c] + term0[c][23:0];
    end
  end

  always_ff @(posedge clk) begin
    out_sof <= s5_sof;
    out_sol <= s5_sol;
    for (int c = 0; c < 3; c++) begin
      out_rgb[8 * c +: 8] <= total[c][23:16];
    end
  end

  // Advance valid bits
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
      s3_valid <= 1'b0;
      s4_valid <= 1'b0;
      s5_valid <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      s1_valid <= in_valid && !flush;
      s2_valid <= s1_valid && !flush;
      s3_valid <= s2_valid && !flush;
      s4_valid <= s3_valid && !flush;
      s5_valid <= s4_valid && !flush;
      out_valid <= s5_valid && !flush;
    end
  end

  assign busy = s1_valid || s2_valid || s3_valid || s4_valid || s5_valid || out_valid;

endmodule
