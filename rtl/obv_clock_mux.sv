// Clock multiplexer

module obv_clock_mux (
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
  // Two NAND2 levels take every clock edge through one rising and one falling arc,
  // so the two edges see nearly the same delay. A mux2 cell passes the rising edge
  // 40 to 50 ps ahead of the falling one at the slow corner.
  sg13g2_nand2_1 u_pass_a (
    .A (a),
    .B (sel_n),
    .Y (a_n)
  );

  sg13g2_nand2_1 u_pass_b (
    .A (b),
    .B (sel),
    .Y (b_n)
  );

  // Combine
  sg13g2_nand2_1 u_cell (
    .A (a_n),
    .B (b_n),
    .Y (y)
  );

endmodule
