The cfg root among the cfg registers (cfg-root)
===============================================

The cfg tree's insertion misses the specification's 3.0 ns by about 0.1 ns at
the slow corner (3.089 ns in func_a on be6). The divider and the cfg test mux
stand at the core root, about 1.2 mm from the centre of the 1,599 cfg
registers, so the cfg tree itself carries that distance: seven levels from the
test mux to a gated register.

The experiment moved the divider and the cfg test mux to the centre of the cfg
registers and fed the divider's clock from the core root through two
sg13g2_buf_16 over 1,200 um, so that the cfg tree became local. It ran the
tree stage of the flow on the placement of the release build (commit 64e89cb)
in a worktree of its own, and the clock report on both tree-stage layouts with
placement estimates, which read every tree about 0.7 ns later than the routed
extraction but compare like with like.

===========================  =============  =============
Clock report, cts stage      cfg at core    cfg among regs
===========================  =============  =============
cfg, func_a, slow, max       3.815 ns       3.894 ns
cfg, func_b, slow, max       3.904 ns       3.979 ns
cfg, func_a, fast, max       2.056 ns       1.975 ns
cfg under clk_scan, slow     3.422-3.617    2.603-2.771
skew across trees in scan    0.851 ns       1.304 ns
===========================  =============  =============

The feed to the divider costs what the tree saves at the slow corner, and
under clk_scan the cfg tree now comes 0.4 ns ahead of the others, which breaks
the 0.6 ns skew across the trees in scan. The change was not taken. This is the
third attempt on the cfg insertion, after the roots' move to their domains'
centres with the divider clocked from the core root (be-cts-trees) and the
kit's wire resistance in the estimates (be5, 3.645 ns on be3 to 3.089 ns on
be6), and the miss stays in signoff/pending with its cause.
