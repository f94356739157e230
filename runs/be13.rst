The cfg domain in one region at the core root (be13)
====================================================

The clock report of signoff-be12 put the cfg tree at 3.268 ns (func_a) and
3.312 ns (func_b) at the slow corner. Its 1,601 sinks spanned 3.073 to
3.268 ns, so the tree was balanced and even its nearest register was late.
About half of those sinks were the applied copies of the layer and frame
registers, which the placer put beside the core logic that reads them, and
the programmed registers followed them into the band and the north strip.
Five earlier attempts worked on the tree's buffering or on where the divider
stands, and none moved the sinks.

This run changes where the sinks are. The applied copies became core
registers (commit eca72d5), which leaves 879 cfg sinks, and the floorplan
holds the cfg domain (its registers and the 2,435 cells whose loads are all
in it, 0.083 mm2) in a 390 um square that contains the core root, where the
divider and the cfg test mux stand. The run went from synthesis to the final
stage at 8 threads, with the flow timed on sign-off's cell Liberty (commit
a49d716).

The first attempt (be13a) kept the region through the tree step. The region
keeps every cell that is not in its group outside it, so legalization moved
the builder's cfg buffers and the roots to the region's edges: the root
buffer stood on the south edge, the next level on the north edge, and the
cfg tree took seven levels and 67 mm of wire for 879 sinks::

   clkbuf_0_net34760       725.3  880.7   (region 513.6 884.5 to 903.4 1273.9)
   clkbuf_leaf_2_net34760  770.9 1273.9
   cfg tree buffers inside 15 outside 42

be13 lifts the region while the roots move and the trees are built, and
restores it with the 403 clock cells that stand inside it (commit 5152180).
The cfg tree then took 26 mm of wire. The forwarded clock leaves its cfg
leaf through the delay cell beside the leaf's driver and two strong buffers
over the 2.6 mm to the south pin. In scan the cfg branch passes no divider,
so it gets one delay cell on its own branch of the scan trunk, as the pixel
branch does. Without it the cfg tree came 0.46 ns ahead of the core tree's
earliest register at the tree step.

.. list-table:: Clock report at the slow corner (ns, earliest to latest)
   :header-rows: 1

   * - Tree
     - be12
     - be13a
     - be13
   * - core, func_a
     - 2.298 to 2.649
     - 2.330 to 2.915
     - 2.330 to 2.813
   * - pixel, func_a
     - 2.281 to 2.512
     - 2.299 to 2.549
     - 2.290 to 2.588
   * - cfg, func_a
     - 3.073 to 3.268
     - 2.882 to 3.105
     - 2.455 to 2.518
   * - cfg, func_b
     - 3.117 to 3.312
     - 2.910 to 3.133
     - 2.490 to 2.553
   * - scan, all trees
     - 2.453 to 2.893
     - 2.465 to 3.229
     - 2.504 to 2.987

The clock report of be13 passes in every mode at both corners::

   func_a  slow  cfg    clk_cfg        879     2.455     2.518    0.063  pass
   func_b  slow  cfg    clk_cfg        879     2.490     2.553    0.063  pass
   scan    slow  core   clk_scan      9165     2.504     2.987    0.483  pass
   scan    slow  scan   clk_scan     20852     2.504     2.987    0.483  pass
   clock_report: PASS

The core tree is 0.16 ns later than on be12 (2.813 against 2.649 ns in
func_a) and its skew 0.483 ns (be12 0.350 ns). In scan it ends 13 ps inside
the 3.0 ns target, so this is the figure with the least margin. Its latest
register is in the south strip, as on be12.

.. list-table:: Flow figures
   :header-rows: 1

   * - Figure
     - be12
     - be13
   * - func_a slow setup, flow (ns)
     - -0.078
     - +0.337
   * - hold, worst (ns)
     - +0.099
     - +0.115
   * - global-route overflow after repair
     - 0
     - 0
   * - router DRC, antenna violations
     - 0, 0
     - 0, 0
   * - cells (synthesized)
     - 98,214
     - 98,493
   * - wire (m)
     - 9.81
     - 10.32

Sign-off's slack check on the first routed database of be13 (commit 5152180)
failed by 4 ps in func_a at the slow corner, on an 8 ns path of the pixel
register space that the flow read 0.087 ns shorter::

   fail setup/func_a/slow_1p08V_125C: -0.003848 ns (at least 0), u_regs.u_bridge.addr_q[6]$_DFF_PN0_/Q to u_checker.pr_rdata[1]$_DFF_PN0_/D; 1 of 43630 endpoints miss

The routed repair's setup margin went from 0.05 to 0.15 ns (commit f845559),
and only the ECO stages ran again. The flow then read +0.337 ns, and the
slack check passed (setup +0.245 ns, hold +0.115 ns). The clock report moved
by at most 4 ps. The figures above are those of the layout at f845559.

The flow's figures of be12 came from the kit's cell Liberty and those of be13
from the platform's; be12 re-timed on the platform's reads +0.193 ns. The
sign-off run of this layout is recorded in signoff-be13.

The floorplan check's new cfg_region item passes on this layout and fails on
two bad inputs, the placed DEF with the region moved 1.2 mm east and with the
region removed::

   check cfg_region             PASS  390 x 389 um at 513.6 884.5 (limit 500 um), 879 cfg registers, outside: none; core centre 872.7 1077.1 inside
   check cfg_region             FAIL  390 x 389 um at 1713.6 884.5 (limit 500 um), 879 cfg registers, outside: {u_clocks.u_blk_cfg.sync_q\[0\]$_DFF_PP0_} ...; core centre 872.7 1077.1 outside
   check cfg_region             FAIL  no region cfg_domain

The region moved the cfg domain's reset mux (blk_cfg_rst_n, a sg13g2_mux2_1
whose test-mode input is the combined port reset) into the band, 1 mm from
the reset pins. In func_a and func_b case analysis disables that input, but
the reset ports' set_max_delay still ends a path there, 4.082 ns after
rst_core_n at the slow corner. The block's own port slack for the three
reset inputs counts that end (3.610 ns for rst_core_n), the Liberty view does
not (4.628 ns, from the cfg reset synchronizer's recovery check), and make
views-check fails on the difference in both functional modes at every
corner. Sign-off times the same end and passes.
