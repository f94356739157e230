Core tree skew and insertion (ckA to ckD, n1 to n3)
===================================================

On be10 the core tree's latest sinks (g_layer[2].u_scaler) came 0.633 ns after
its earliest at the slow corner, over the 0.6 ns target, and its insertion
reached 3.039 ns in func_b and 3.122 ns in scan. Their clock path passes three
branch nets of 1.8, 2.3 and 3.1 mm, which route round the south SRAM rows at
2.2 to 2.6 times their pin span (every other branch net of the tree stays
under 1.5 times). The tree builder balances on straight wires, so it does not
see that these branches are late, and the last of them is driven by an
sg13g2_buf_2 (0.525 ns for wire and cell).

Each run below went from the tree stage (or from synthesis) to the routed,
extracted layout and the clock report (make clock-report), at 8 threads or 4.
ckA to ckD ran on be10's netlist (commit f2670e8) in working trees; n1 to n3
ran on the netlist with the drain fix (review case R6) and the scan-enable
input buffer.

.. list-table:: Core tree at the slow corner (clock report, ns)
   :header-rows: 1

   * - Run
     - Change
     - func_a min to max
     - Skew
     - func_b max
     - scan max
     - Across trees, scan
   * - be10
     - none (baseline)
     - 2.339 to 2.972
     - 0.633
     - 3.039
     - 3.122
     - 0.658
   * - ckA
     - the builder's longest wire between cells set to 500 um
     - stopped at the tree stage: latency up to 3.252 ns and 22 levels, against 2.402 ns and 14
     -
     -
     -
     -
   * - ckB
     - every tree buffer that drives other tree buffers at least sg13g2_buf_8
     - 2.195 to 2.872
     - 0.677
     - 2.942
     - 3.042
     - 0.677
   * - ckC
     - ckB with the scan-enable input buffer, which moves the placement
     - 2.182 to 3.091
     - 0.909
     - 3.160
     - 3.249
     - 0.909
   * - ckD
     - on ckC's placement, the late branches sized at the tree stage on placement estimates, three rounds
     - 2.229 to 3.063
     - 0.834
     - 3.128
     - 3.244
     - 0.834
   * - n1
     - the late branches sized on the extracted wires of the two ECO rounds with repair (taken)
     - 2.497 to 2.982
     - 0.485
     - 3.038
     - 3.126
     - 0.613
   * - n2
     - n1, with the branches behind clock gates sized too
     - 2.497 to 3.000
     - 0.503
     - 3.057
     - 3.144
     - 0.629
   * - n3
     - n1, with a buffer ahead of the cfg test mux's scan input
     - 2.526 to 3.111
     - 0.585
     - 3.167
     - 3.262
     - 0.666

At the tree stage the placement estimate spread the core leaves over only
0.26 ns where the routed layout spread them over 0.5 to 0.9 ns, so sizing on
the estimate (ckB, ckD) sped up early and late branches alike, and any change
before the tree (ckC, n3) rebuilt it with another spread. Sizing on the
extracted wires (n1) leaves the early leaves alone: in eco1 the leaves ran from
2.592 to 3.082 ns on the derated scene, and 33 buffers were sized up, in eco2
40 more. The latest sinks of n1 sit behind the clock gate of
g_layer[2].u_scaler, whose sg13g2_slgcp_1 and two buffer levels come after the
sized branch; sizing those too (n2) gave nothing.

n1 is taken. The flow read func_a +0.060 ns, scan +0.148 ns and hold
+0.079 ns on it, and sign-off's slack, electrical and clocks checks passed on
it (setup +0.197 ns, hold +0.116 ns). The core tree now meets the skew target.
Its insertion still misses 3.0 ns in func_b (3.038 ns) and in scan
(3.126 ns), and the skew across the three trees in scan (0.613 ns, the cfg
tree earliest) misses 0.6 ns. These stay in signoff/pending after the attempts
above. The whole sign-off run of this commit is signoff-be11.
