SRAMs on leaves and the scan-enable tree kept (be-r10)
=====================================================

be-r10 hung every SRAM clock pin on the nearest leaf net on its pin side and
kept the placed scan-enable tree out of timing repair. Both problems of be-r7
are gone: skew is under 0.41 ns in every domain, mode and corner, and the
routed design passes every floorplan rule, scan_enable_tree included.

::

   scan-enable tree: 85 buffers kept
   check scan_enable_tree       PASS  85 buffers, at most 8 loads a net, logic loads: rebuffer38545/A
   check_floorplan: all checks passed

Global routing had no overflow, the router reported no violation and no
antenna fault, and every mode met setup and hold at both corners on the
extracted routes (func_a slow setup +0.103 ns, the worst hold +0.058 ns at the
fast corner).

The skew and insertion script failed 8 of 20 rows, all on insertion at the
slow corner:

=====================  ==========  ==========  ==========  ==========
Domain (slow corner)   r7 skew     r10 skew    r7 max      r10 max
=====================  ==========  ==========  ==========  ==========
func_a core            0.870       0.398       3.297       3.041
func_a pixel           0.471       0.332       3.601       3.567
func_a cfg             0.203       0.262       3.429       3.518
scan (all trees)       0.870       0.401       3.267       3.009
=====================  ==========  ==========  ==========  ==========

At the fast corner every tree stays under 1.8 ns. About 0.9 ns of the pixel
and cfg insertion lies ahead of the trees (trunk, gate, combiner and test mux,
and for cfg the divider and its test mux). The pixel tree runs from its root
beside the keep-out to the FIFO's pixel side 1.1 mm west, and the cfg tree
from the core root to registers whose centre lies 1 mm east of it. The
specification's cfg estimate assumed those registers beside the core root.

The SPEF that the skew script writes named nodes of the trunk nets like pins
of the trunk buffers, because both had the same name, and OpenSTA dropped
those nodes with STA-1652. The trunk nets now carry names of their own
(be-r11).

Not run: signoff, and the kit's DRC deck on this GDS. A deck run on be-r7's
GDS was stopped after 25 minutes with the nwell table done: 1,734 NW.b markers,
all on the boundaries between abutting SRAMs of one row (x = 914.9, 1699.7 and
1800.0 um), where the macros' own nwells stand 0.32 um apart.
