Clock nets at twice the minimum spacing (be24)
==============================================

Run be24 is be22's synthesis, scan, floorplan, placement and trees, routed
again from the global route on by the flow of commit 5d6f442, which gives
every clock net a non-default rule of twice the minimum spacing on Metal3,
Metal4 and Metal5, followed by the three ECO rounds and the final stage of
be23's flow. make held the earlier stages with -o; their inputs did not change.
It mends the pixel tree's insertion miss of be23.

.. image:: be24.png
   :width: 480

The pixel tree's miss on be23
-----------------------------

On be23 the clock report ended the pixel tree at 3.007 ns in func_b at the
slow corner, at u_checker.g_region[18].u_region.crc_result[24]; on be22 the
same sink was at 2.991 ns. The path is the same cell for cell, and each of its
nets has the same wires on both layouts (their DEF routes are equal). The
latest arrivals along it (max, func_b, slow corner, sign-off's parasitics):

.. list-table::
   :header-rows: 1

   * - Point
     - be22 (ns)
     - be23 (ns)
     - Later by (ps)
   * - u_clocks.u_test_pix.u_cell/Y (mux output)
     - 1.0296
     - 1.0332
     - 3.6
   * - clkbuf_leaf_23__2308_/X
     - 2.1261
     - 2.1312
     - 5.1
   * - u_result_gate.u_cell/GCLK (region 18)
     - 2.4298
     - 2.4413
     - 11.5
   * - clkbuf_0_u_checker__00174_/X
     - 2.6512
     - 2.6663
     - 15.1
   * - crc_result[24]/CLK
     - 2.9908
     - 3.0065
     - 15.7

Every step comes from coupling capacitance to signal nets that the ECO rounds
routed again beside the tree. The rounds take the wires off every net whose
driver they size and route it anew. The nets below were sized in both layouts'
rounds (rebuffer24961, for one, from sg13g2_buf_1 to sg13g2_buf_2 in both),
but be23's rounds routed them on other tracks than be22's:

.. list-table::
   :header-rows: 1

   * - Net of the tree
     - Coupling be22 / be23 (fF, slow SPEF)
     - New or grown neighbours on be23
   * - _2327_ (pixel mux, u_pass_b to u_cell)
     - 0.12 / 0.51
     - net15000 (0.39)
   * - clknet_leaf_23__2308_
     - 15.13 / 20.04
     - fanout_tree_net_3719 (5.39)
   * - u_checker._00174_ (result gate output)
     - 3.58 / 5.38
     - net32380 (1.80)
   * - clknet_0_u_checker__00174_
     - 41.10 / 47.98
     - net24961 (4.97 to 8.68), net35703 (3.88)

The trim's own cells and nets do not reach this path. Over the whole block
the first ECO round grew 170 clock nets by more than 1 fF on be23, and the
three rounds together 178, the largest by 28.9 fF; be22's rounds grew 190.
The trees that no round sizes thus move by a few ps from one ECO run to the
next, which be22 passed by 9 ps and be23 missed by 7.

Mend
----

The groute stage gives every clock net (those that the tree step marked as
clock nets, 6,518) a rule of twice the minimum spacing on the layers named in
flow/settings.tcl, and each ECO round gives it to the clock nets that it
makes. The global router counts the wider tracks, and the detailed router
keeps other nets' wires that far from the clock wires, in the first routing
and in every ECO round. On be24 no signal wire runs on the track next to a
clock wire on Metal3, Metal4 or Metal5 (be23: 6,495, 5,712 and 2,449 such
runs), counted from the final DEF.

Three trials, each from be22's tree stage with the same ECO rounds:

.. list-table::
   :header-rows: 1

   * - Trial
     - Layers with the rule
     - Clock nets grown over 1 fF in the first ECO round
     - Latest core / pixel sink, func_b slow (ns)
     - Flow setup, func_a slow (ns)
   * - a
     - Metal4, Metal5
     - 143
     - 3.020 / 2.898
     - +0.356
   * - b (be24)
     - Metal3, Metal4, Metal5
     - 50
     - 2.960 / 2.967
     - +0.152
   * - c
     - as b, without the clock muxes' own nets
     - 44
     - 3.013 / 2.900
     - +0.206

In trials a and c the core tree's latest sink, g_layer[2].u_scaler's
half_q[2], came 0.19 ns later than in b: clknet_6_4__f__2307_, from
(1667.5, 661.5) to its leaf at (1621.0, 310.0), took 1,961 um round the south
SRAMs in trial c against 758 um in b, in the first routing, not in the ECO
rounds. The clock nets take a fifth of their length on Metal3, near their
pins, which trial a left at the minimum spacing. Trial b became be24.

Results on be24
---------------

Global routing: 24.97% of the tracks in use (be23's stage: 24.01%), no
overflow; detailed routing and every ECO round ended with no violation and no
antenna fault. From the route stage to the final database 54 clock nets grew by
more than 1 fF, the largest by 4.1 fF (be23: 178 and 28.9 fF), and the clock
nets' capacitance rose by 0.2% in all (be23: 0.8%).

Clock report on sign-off's parasitics (make clock-report): every tree within
3.0 ns and 0.6 ns of skew in every mode at both corners. The latest sinks in
func_b at the slow corner: core 2.960 ns (u_linebuf.u_l2_b2.rdata_q[4]),
pixel 2.967 ns (u_checker.g_region[27].u_region.crc[31]), cfg 2.717 ns. Skew at most
0.405 ns per tree and 0.410 ns across the trees in scan.

Root buffers after the trim: core sg13g2_buf_8 (three load cells in the first
round, none after the last), pixel sg13g2_buf_16, cfg sg13g2_buf_8.
Duty-cycle distortion from the routed SDF (make clock-duty; positive shortens
the low phase), in ps:

.. list-table::
   :header-rows: 1

   * - Clock
     - be23 slow
     - be24 slow
     - be23 fast
     - be24 fast
   * - clk_core
     - -3.3
     - -3.6
     - -2.6
     - -3.0
   * - clk_pix
     - -3.5
     - +2.7
     - -1.5
     - -0.6
   * - clk_cfg
     - -3.8
     - -5.1
     - +2.1
     - +1.4
   * - clk_cfg_out
     - +21.4
     - +20.6
     - +13.5
     - +13.6

Gate-level mode switch (make mode-switch-gate), shortest phases in ns:

.. list-table::
   :header-rows: 1

   * - Clock
     - be23 slow
     - be24 slow
     - be23 fast
     - be24 fast
   * - clk_core
     - 3.843
     - 3.845
     - 3.844
     - 3.844
   * - clk_pix
     - 4.627
     - **4.625**
     - 4.628
     - 4.628 or more (no short phase)
   * - clk_cfg
     - 7.688
     - **7.687**
     - 7.690
     - 7.691
   * - clk_cfg_out
     - 7.672
     - 7.673
     - 7.684
     - **7.677**

Three phases come out shorter than be23's: clk_pix and clk_cfg at the slow
corner by 2 and 1 ps, and clk_cfg_out at the fast corner by 7 ps. No fault, and
the gate check passed at both corners: no timing-check violation outside the
synchronizer first stages.

The figures carry the simulator's rounding. The kit's cell models run at a
precision of 10 ps and the bench at 1 ps, so every cell and wire delay of the
SDF acts rounded to 1 ps. Probes of the fast corner, which print each node of
the cfg tree from the mux output to clk_cfg_out, gave 787 ps for the falling
edge and 781 ps for the rising one on be23 (6 ps of distortion) and 770 and
756 ps on be24 (14 ps), where make clock-duty, from the same SDF's exact
values, gives 11.4 and 12.2 ps for that part. Run once more with the
simulator's precision set to 1 fs everywhere (a probe, not the bench), the
two layouts give the same clk_cfg_out (7.671 ns slow, 7.678 ns fast) and
clk_pix at the slow corner (4.626 ns); be24 is 1 ps shorter on clk_core and
clk_cfg at the slow corner (3.842 against 3.843 and 7.687 against 7.688 ns),
1 ps longer on clk_cfg at the fast corner (7.691 against 7.690 ns) and has no
short clk_pix phase at the fast corner (be23: 4.628 ns, under the limit); both
give clk_core 3.843 ns there. The probe's timing-check verdict means nothing:
its report is in femtoseconds, which the gate check reads as picoseconds, so
the violations before the resets' release (at about 6 ns, as in the bench's
own runs) counted.

Flow's final timing: func_a setup +0.152 ns at the slow corner (be23:
+0.281; the worst path is u_regs.u_bridge.addr_q into u_checker.pr_rdata, whose
nand4_1 and nor3_2 each drive about 0.1 pF of wire), hold +0.107 ns at the
fast corner (be23: +0.113).

Sign-off
--------

The sign-off command failed be24 on one miss (runs/signoff-be24.rst): two
loads of fanout_tree_net_3013 in the scan-enable tree, which the router led
7.9 mm round the south SRAM row, reached 2.916 ns of slew against 2.507 ns.
Every other check passed, setup +0.151 ns and hold +0.107 ns. The project's
own scripts on be24: 14 of 16 passed (the gate-level mode switch at both
corners failed on its pulse check), with route-check and the routed
equivalence passing. be25 mends the slew miss in the last ECO round
(runs/be25.rst).
