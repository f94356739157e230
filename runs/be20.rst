Respin layout with the predictor box (be16 to be22)
===================================================

Run be20 is the layout of the respin that mends five RTL defects (commits
2218a7e, 989e6ab, 0070d75, 2f9e14f and 4a2ac3c, see the README's RTL freeze
section). It was built with the flow of commit 0c240a7: synthesis and scan of
be16, then floorplan to GDS at seven threads. The runs be16 to be21 below led
to it. Before them the flow of commit cec9c2e was run again from synthesis on
the RTL before the mends, and gave be15's figures exactly (func_a setup
+0.175 ns, hold +0.111 ns), so the flow repeats on this machine.

.. image:: be20.png
   :width: 480

The framed square west of the FIFO SRAMs is the cfg region, the taller frame
east of them the predictor box.

Units swapped by the placer (be16)
----------------------------------

The respin's RTL (commit 9d0f06d, flow unchanged) routed clean with setup
+0.164 ns and hold +0.026 ns, but the placer had put the predictor at the
west end of the band and the fetch in its middle. The centroids (um) of each
unit's cells after the tree step:

.. list-table::
   :header-rows: 1

   * - Unit
     - Before the mends
     - be16
     - be20
   * - u_fetch
     - 290, 1064
     - 1432, 1138
     - 277, 1089 (median)
   * - u_pred
     - 1821, 1102
     - 219, 1018
     - 1886, 1066 (median)

The core registers' centre moved from (864, 1083) to (1064, 1075), out of the
cfg region, and the floorplan check failed its cfg_region item. The clock
report (on sign-off's scaled parasitics) found the core tree at 3.571 ns in
func_b at the slow corner with 0.804 ns of skew, and 1.111 ns across the trees
in scan. The plan puts the predictor at the east end of the band, beside the
FIFO, and the flow had left that to wirelength.

The predictor box (be17a to be17)
---------------------------------

The floorplan now holds u_pred in an INCLUSIVE region. The trials, from be16's
synthesis, were judged at global route and on the final timing:

.. list-table::
   :header-rows: 1

   * - Run
     - Box
     - Result
   * - be17a
     - FIFO's west edge to 500 um past its east edge, whole band height
     - global route left 13 tracks of overflow at (1785.6, 619.2), the 3.2 um
       slit between the south inner SRAMs u_l2_b1 and u_l2_b2, with predictor
       cells at its mouth
   * - be17b
     - as be17a, and u_fetch held west of the cfg region
     - the fetch packed into 490 um, setup -0.528 ns after repair at global
       route; stopped
   * - be17c, be17d
     - FIFO's west edge on, FIFO height and 40 or 100 um
     - setup -2.487 and -2.114 ns: predictor cells filled the channel between
       the FIFO SRAMs and pushed the FIFO's read registers (u_fifo.pf_data) 300
       um out of it
   * - be17e
     - FIFO's east halo to 600 um past its east edge, FIFO height and 100 um
     - setup +0.200 ns; core tree 3.241 ns, pixel tree 3.267 ns, skews 0.655
       and 0.724 ns
   * - be17
     - as be17e with 500 um
     - setup +0.274 ns, hold +0.105 ns, floorplan check passes (core centre
       835.5, 1082.5); core tree 3.178 ns in func_b, skew 0.508 ns, 0.612 ns
       across the trees in scan

Late-branch sizing (be17 to be21)
---------------------------------

On be17 the latest core sinks (u_pred.line_count, u_pred.u_blend) hung from a
leaf whose driver, an sg13g2_buf_8, fed seven leaf buffers with 0.346 pF. The
ECO rounds size up the buffers above the latest leaves. The second round had
sized 35 of them, which the timer read 25 ps earlier on the old wires, and once
legalized and routed that driver's net went from 0.145 to 0.346 pF and the
sink from 2.815 to 3.072 ns (func_a, slow). be18 undid the sizing in the next
round, which left the new wires and put the latest leaf at 3.136 ns. be19 gave
the tree builder only sg13g2_buf_4 to buf_16, and global routing overflowed.
be20 sizes in the first round only, where the latest leaf went from 2.991 to
2.896 ns once routed. be21 also sized the second round with a band of 0.05 ns
(5 buffers) and ended the core tree at 3.125 ns in func_b.

be20's clock report::

   func_a  slow  core   clk_core_a    9166     2.567     2.901    0.334  pass
   func_b  slow  core   clk_core_b    9166     2.668     3.002    0.334  FAIL
   func_b  slow  pixel  clk_pix_b    10808     2.681     2.991    0.310  pass
   func_b  slow  cfg    clk_cfg        885     2.700     2.769    0.070  pass
   scan    slow  scan   clk_scan     20859     2.542     2.981    0.438  pass

The core tree misses the 3.0 ns insertion budget by 2 ps in func_b at the slow
corner (latest sink u_pred.u_blend.s5_acc[41]). It passes every other mode and
corner and every skew limit. The miss stays open in the README.

The SRAM clock leaves (be22)
----------------------------

Sign-off on be20 (commit 7fc22db, 88 min) passed 28 checks and failed one,
clocks, on clock slew at the typical corner::

   FAIL  clocks       24 of 27 items passed, 5080 s
         fail slew/func_a/typ_1p20V_25C: 173.5 ps (at most 150), u_pred.u_blend.s4_t3[1]$_DFF_P_/CLK; 7 of 20862 pins over

The seven pins are the registers of clknet_leaf_318, an sg13g2_buf_4 at the
predictor box's north-east corner, on which the tree step had also hung the
clock pin of u_l0_b2, 585 um away, with about 1 mm of wire round the north
strip. The last ECO round of commit 265bace gives every leaf buffer that
drives an SRAM clock pin more than 150 um away an sg13g2_buf_16. Run be22 is
be20's database through eco2 with that round and the final stage at seven
threads; it sized six leaves (172 to 586 um), moved 6 cells and routed 12
nets again. The flow's timing and the clock report are unchanged. The sign-off
run on be22 is runs/signoff-be22.rst.

Result
------

.. list-table::
   :header-rows: 1

   * - Figure
     - be15 (flow of cec9c2e)
     - be20 and be22
   * - Setup, func_a slow (flow)
     - +0.175 ns
     - +0.274 ns
   * - Hold, worst (flow)
     - +0.111 ns
     - +0.112 ns
   * - Core tree, latest, func_b slow (scaled parasitics)
     - 2.972 ns
     - 3.002 ns
   * - Core skew, slow
     - 0.406 ns
     - 0.334 ns
   * - Across the trees in scan, slow
     - 0.536 ns
     - 0.438 ns
   * - Tightest global-route area
     - 119%
     - 119%

Not tried: moving the latest leaves by hand, and any change to the tree
builder's clustering.
