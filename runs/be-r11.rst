Committed flow from the placed database to GDS (be-r11)
=======================================================

be-r11 is be-r10 with the trunk nets named apart from their buffers, run with
make from a copy of the pd-final2 placement (make cts route final gds, with
-o on place.odb). It is the reference layout of the back end.

::

   [INFO GRT-0096] Final congestion report:
   Total          6140161       1318031           21.47%             0 /  0 /  0
   route: 0 antenna violations
   check_floorplan: all checks passed
   gds_merge: obv with 86 distinct cells

======================  ========================================
Figure                  be-r11
======================  ========================================
global-route overflow   0 (no capacity cuts)
router violations       0, and 4 supply markers not counted
antenna violations      0 (router and check_antennas)
cell area, utilization  4.507 mm2, 66% (fill cells aside)
fill cells              167,852 (sg13g2_fill_1 to _8)
run time                about 11 minutes on 8 threads
======================  ========================================

Worst slack on the extracted routes, in ns:

==============  ======  =====  ======
Scene           Setup   TNS    Hold
==============  ======  =====  ======
func_a slow     +0.103  0      +0.192
func_a fast     +1.859  0      +0.058
func_b slow     +2.614  0      +0.192
func_b fast     +3.599  0      +0.058
scan slow       +0.230  0      +0.192
scan fast       +2.384  0      +0.058
==============  ======  =====  ======

Skew and insertion delay from the block pins, in ns, from the extracted DEF:

==========  =====  ===========  ===========  ===========  ===========
Mode        Tree   Skew slow    Max slow     Skew fast    Max fast
==========  =====  ===========  ===========  ===========  ===========
func_a      core   0.398        3.149        0.346        1.579
func_a      pixel  0.332        3.693        0.234        1.834
func_a      cfg    0.262        3.627        0.195        1.744
func_b      core   0.398        3.188        0.346        1.598
func_b      pixel  0.332        3.739        0.234        1.853
func_b      cfg    0.262        3.666        0.195        1.763
scan        all    0.401        3.312        0.346        1.699
==========  =====  ===========  ===========  ===========  ===========

Skew meets 0.6 ns everywhere. Insertion misses 3.0 ns at the slow corner in
every tree, by 0.15 to 0.74 ns, and the script exits 1. With the trunk nets
annotated, the trunks read about 0.1 ns later than in be-r10, and the 2.9 mm
scan-clock trunk 0.3 ns later.

The four supply markers are TopMetal1 VSS strap ends 1.5 um from the
keep-out's obstruction on that layer, at y = 822.4 um. The router leaves them
out of its count. The kit's DRC deck ran on this GDS with four threads and
without the extra and density rules. Signoff was not run.

The routed layout of be-r11:

.. image:: be-r11.png
   :width: 600
