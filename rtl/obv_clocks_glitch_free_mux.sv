// Glitch-free clock mux

module obv_clocks_glitch_free_mux (
  input  logic clk_a,
  input  logic clk_b,
  input  logic rst_n,
  input  logic test_mode,
  input  logic sel,
  output logic clk
);

  logic rst_a_sync_n;
  logic rst_b_sync_n;
  logic rst_a_n;
  logic rst_b_n;
  logic stop_a;
  logic run_b;
  logic run_a;
  logic clk_a_gated;
  logic clk_b_gated;
  logic select_b_q;

  // Release the block reset on each source
  obv_sync u_release_a (
    .clk   (clk_a),
    .rst_n (rst_n),
    .d     (1'b1),
    .q     (rst_a_sync_n)
  );

  obv_sync u_release_b (
    .clk   (clk_b),
    .rst_n (rst_n),
    .d     (1'b1),
    .q     (rst_b_sync_n)
  );

  assign rst_a_n = test_mode ? rst_n : rst_a_sync_n;
  assign rst_b_n = test_mode ? rst_n : rst_b_sync_n;

  // Synchronize the select on each source
  // Source A runs from reset, so its flops carry the inverted enable and reset to 0.
  // Each source waits until the other one's enable is low before it starts.
  obv_sync u_select_a (
    .clk   (clk_a),
    .rst_n (rst_a_n),
    .d     (sel || run_b),
    .q     (stop_a)
  );

  assign run_a = !stop_a;

  obv_sync u_select_b (
    .clk   (clk_b),
    .rst_n (rst_b_n),
    .d     (sel && stop_a),
    .q     (run_b)
  );

  // Gate each source
  obv_clock_gate u_gate_a (
    .clk     (clk_a),
    .en      (run_a),
    .test_en (1'b0),
    .gclk    (clk_a_gated)
  );

  obv_clock_gate u_gate_b (
    .clk     (clk_b),
    .en      (run_b),
    .test_en (1'b0),
    .gclk    (clk_b_gated)
  );

  // Steer the output mux on the falling edge of B, when the gate latch of B
  // takes its enable. Both gated clocks are then low whenever the select moves.
  always_ff @(negedge clk_b or negedge rst_b_n) begin
    if (!rst_b_n) begin
      select_b_q <= 1'b0;
    end else begin
      select_b_q <= run_b;
    end
  end

  // Combine the gated clocks
  obv_clock_mux u_combine (
    .a   (clk_a_gated),
    .b   (clk_b_gated),
    .sel (select_b_q),
    .y   (clk)
  );

endmodule
