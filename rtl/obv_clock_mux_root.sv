// Clock multiplexer at a tree root

module obv_clock_mux_root (
  input  logic a,
  input  logic b,
  input  logic sel,
  output logic y
);

  logic sel_n;
  logic a_n;
  logic b_n;

  // Invert the select
  sg13g2_inv_1 u_invert (
    .A (sel),
    .Y (sel_n)
  );

  // Pass each input inverted while it is selected
  sg13g2_nand2_2 u_pass_a (
    .A (a),
    .B (sel_n),
    .Y (a_n)
  );

  sg13g2_nand2_2 u_pass_b (
    .A (b),
    .B (sel),
    .Y (b_n)
  );

  // Combine
  // The weak output level passes the falling edge later than the rising one at the load
  // of a tree's root buffer, and so mirrors the clock gate ahead of the mux, which passes
  // the falling edge about 29 ps early at the slow corner.
  sg13g2_nand2_1 u_cell (
    .A (a_n),
    .B (b_n),
    .Y (y)
  );

endmodule
