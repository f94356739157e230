First routed pass (be-r3)
=========================

be-r3 took the pd-final2 placement through the clock stage, global and
detailed routing, fill, the final database and the GDS, with the roots moved,
the trunks buffered by hand and no global-route cuts. Global routing ended
with no overflow, the router with no violation and no antenna fault, and the
whole flow from the placed database took about 12 minutes on 8 threads.

::

   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-9916] 4 violation(s) among cells, or of supplies at pads, fill and blockages, are not counted (first: Metal Spacing on TopMetal1)
   route: 0 antenna violations
   gds_merge: obv with 85 distinct cells

Setup and hold on the extracted routes, worst slack in ns:

==============  ======  =====  ======
Scene           Setup   TNS    Hold
==============  ======  =====  ======
func_a slow     +0.067  0      +0.206
func_a fast     +1.929  0      +0.069
func_b slow     +2.781  0      +0.206
func_b fast     +3.670  0      +0.069
scan slow       +0.329  0      -0.252
scan fast       +2.655  0      -0.150
==============  ======  =====  ======

The hold misses are at the clk_cfg_out port in scan mode. The tester samples
it against the mean scan-clock arrival over all three trees, and the port
followed the cfg tree's root, which is earlier. be-r7 hangs it on a cfg leaf
behind a delay cell.

The skew and insertion script failed 13 of 20 rows. Two SRAMs had been hung
on branch nets four levels above the leaves, 1.59 ns ahead of the core
registers, which gave the core skew. Insertion at the slow corner was 3.21 ns
(core), 3.57 ns (pixel) and 3.57 ns (cfg), against 3.0 ns; at the fast corner
every tree stayed under 1.8 ns.

The four TopMetal1 spacing markers lie in the supply grid, which the router
does not count. Neither the kit's KLayout deck nor signoff was run on this
pass.
