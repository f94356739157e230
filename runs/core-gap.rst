Second clock gap and the cfg root (gap, gap-cfg, div)
=====================================================

On be11 the core tree's latest registers sat in the south strip, behind
branch nets that reached the strip through the west channel or round the east
end of the south stack. The core tree missed its 3.0 ns insertion in func_b
(3.038 ns) and in scan (3.126 ns), and the three trees together spread over
0.613 ns in scan. The review's case C5 asks for a second clock gap through the
south stack when the core tree goes over, and this run opens it. Two further
runs went after the cfg tree, whose insertion has missed 3.0 ns since be3.

Each run went from synthesis (gap, div) or from the routed database (gap-cfg)
to the final stage and the clock report, at 8 threads, in working trees:

* gap: the inner south row (layer 2) gets the north stack's 100 um gap under
  the core root, blocked for cells like the north one. Layer 2's second and
  third SRAMs move 100 um east. The outer row and the AXI4-Lite pins stay.
* gap-cfg: gap, with the ECO rounds sizing up every tree buffer above a cfg
  register in the latest 0.10 ns that clocks no earlier one, through the
  clock gates (the core tree's rule stops at them).
* div: gap, with the divider flop clocked from the core mux's output ahead of
  the core test mux (an RTL change in obv_clocks), which takes the test mux's
  0.23 ns off every cfg register.

.. list-table:: Clock report at the slow corner (ns)
   :header-rows: 1

   * - Run
     - core, func_a
     - core, func_b max
     - cfg, func_a / func_b max
     - scan max, across trees
     - Flow func_a setup
     - Flow hold
   * - be11
     - 2.497 to 2.982
     - 3.038
     - 3.177 / 3.233
     - 3.126, 0.613
     - +0.060
     - +0.079
   * - gap
     - 2.298 to 2.649
     - 2.693
     - 3.268 / 3.312
     - 2.893, 0.440
     - -0.078
     - +0.099
   * - gap-cfg
     - 2.298 to 2.651
     - 2.695
     - 3.481 / 3.524
     -
     - -0.085
     - +0.102
   * - div
     - 2.539 to 3.271
     - 3.319
     - 2.985 / 3.033
     - 3.398, 0.765
     - +0.209
     - -0.019

gap does what the review expected. The core tree's latest register is now
g_layer[3].u_scaler.lb_rbuf1 at 2.649 ns (func_a), and every core and pixel
figure and the spread across the trees in scan meet their targets at both
corners. The cfg tree does not gain: its registers sit in the band and the
north strip, and the new tree reaches them 0.09 ns later than be11's. The
flow's worst func_a path is now a cfg-to-core path, from
u_regs.g_layer[0].applied_q[90] into u_fetch.u_tracker.axi_araddr[29], whose
cfg launch comes 0.93 ns after the core capture (3.216 against 2.286 ns, with
the derates). Sign-off's slack check on this layout
(``signoff run --only slack``) passes with setup +0.246 ns and hold
+0.117 ns::

   PASS  slack        63 of 63 items passed, 383 s
   figures: period_ns=7.692 setup_slack_ns=0.24566 hold_slack_ns=0.11719

gap-cfg made the cfg tree worse. After the first ECO round its latest
register moved from 3.432 to 3.654 ns on the flow's own extraction, and the
second round found no buffer above it that only late registers share: the
buffers sized up in the first round loaded the nets that also clock early
registers. It is not taken.

div meets the cfg target in func_a (2.985 ns) and misses it in func_b by
0.033 ns, and the cfg-to-core paths gain the 0.23 ns. The RTL change also
moved the placement, and the tree that the builder made from it put a
south-strip branch on a net from (1658, 1064) in the band to (1645, 414) in
the strip, 0.513 pF round the inner south row, ending in an sg13g2_buf_2. The
core tree then reached 3.271 ns with 0.732 ns of skew. One change fixed one
tree and the rebuilt tree broke the other, so div is not taken and the RTL
stays as it was. The divider change remains the most direct way to the cfg
budget. Taking it needs a core tree that does not depend on where the builder
happens to put its branches, for example a tree for the south strip that
starts at a buffer inside the strip at the gap.

gap is taken (commit 9736141). The floorplan check now requires the south
gap under the north one and fails on be11's floorplan (3.2 um). The cfg tree
stays in signoff/pending with the figure of the whole sign-off run of this
layout, signoff-be12.
