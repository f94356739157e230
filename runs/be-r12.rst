Pixel test mux back at its root (be-r12, be-r13)
================================================

In every run up to be-r11 the pixel test mux stood at the core root, 1.9 mm
west of the rest of the pixel chain, and drove the whole pixel tree from
there:

::

   u_clocks.u_clkmux_pix.u_gate_a.u_cell 2692.8 1145.3
   u_clocks.u_test_pix.u_cell 786.7 1084.9

The clock stage moves with each root the gates that serve only its cells. The
scan-clock net joins the three test muxes and has four pins, so the core and
cfg roots took the pixel test mux along as such a gate. Cells of another root
are now never taken along, and the scan-clock trunk splits into a branch to
each root.

==========================  ===========  ===========
Figure (slow corner)        be-r11       be-r12
==========================  ===========  ===========
func_a pixel insertion      3.693 ns     2.717 ns
func_a core insertion       3.149 ns     3.375 ns
func_a cfg insertion        3.627 ns     3.592 ns
func_a setup (extracted)    +0.103 ns    -0.237 ns
func_a setup TNS            0            -1.459 ns
scan setup (extracted)      +0.230 ns    -0.053 ns
worst hold                  +0.058 ns    +0.064 ns
==========================  ===========  ===========

The pixel trees now meet 3.0 ns in both functional modes. The setup misses are
recovery checks at the end of the block reset's buffer strings:

::

   u_fetch.u_tracker.axi_araddr[2]$_DFF_PN0_/RESET_B   10.07   10.30   -0.24 (VIOLATED)
   u_clocks.u_clkmux_core.select_b_q$_DFF_NN0_/RESET_B  7.46    7.52   -0.05 (VIOLATED)

From u_clocks.u_blk_core.sync_q[1] the release runs through 21 buffers to the
test-mode bypass mux and 40 more to the fetch's read-channel tracker, 7.3 ns
in all. These strings come from placement's repair (pd-fanout-trees) and
moved only a little with the new tree. be-r13 also moved the block-reset
synchronizers to their roots. It ended at -0.095 ns in func_a and -0.279 ns in
scan, with hold at -0.020 ns, and was not kept.

The skew script counted the FIFO macros in both the core and pixel trees in
scan mode, because it assigned cells rather than pins to trees. It now assigns
pins. In scan mode the pixel tree is 0.7 ns faster than the core tree, which
the all-trees scan row shows as skew.

Global routing had no overflow, the router reported no violation and no
antenna fault, and the routed design passes every floorplan rule.
