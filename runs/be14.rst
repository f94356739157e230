Release 1.4 respin (be14)
=========================

Run be14 is the layout of commit 8b76ae7, built from synthesis to GDS by make
signoff from a clean checkout (signoff-be14). It is one respin of the base
layers: matched clock edges on the clock paths, exact bounds on the reset
inputs, clock gates placed at their registers, spare cells for a later metal
change, and synthesis on the flow platform's cell Liberty. Two trial layouts
from the working tree (trial-a and trial-b below) came first.

.. image:: be14.png
   :width: 480

Duty cycle at the clock muxes
-----------------------------

On be13 the gate-level mode switch found every mode A phase of the clock-mux
outputs short of half the period. The SDF of that layout, taken stage by stage
along each clock path (scripts/clock_duty.py, make clock-duty), shows where:
the mux2 test mux passed the rising edge 46 ps ahead of the falling one on
clk_core, the clock gate passed the falling edge 27 ps early, and on
clk_cfg_out the delay cell (46 ps), the first trunk buffer (21 ps) and the port
buffer (10 ps) shortened the high phase. be13's record called the short
clk_cfg_out phase a low phase; the stage table shows it was the high phase.

Every clock mux is now two levels of NAND2 cells, so each edge meets one
rising and one falling arc. The test muxes of the core and pixel trees
(obv_clock_mux_root) have a strong first level and a weak output level, whose
slower falling arc at the root buffer's load mirrors the clock gate ahead of
them. The trunks from the clock pins and the chain from a cfg leaf to
clk_cfg_out are sg13g2_inv_16 in even numbers, and the forwarded clock has no
delay cell. Placement holds the clock-mux cells at their RTL sizes. On trial-a
the repair had sized the combining mux up, and the NAND2_2 output level left
clk_core 32.5 ps the other way.

Distortion in ps (high phase less half the period; positive shortens the low
phase), from the routed SDF. runs/be14-duty.txt lists every stage.

==============  ======  ======  =======  ======  ======  ======
Clock           be13            trial-a          be14
--------------  --------------  ---------------  --------------
corner          slow    fast    slow     fast    slow    fast
==============  ======  ======  =======  ======  ======  ======
clk_core        +36.5   +17.9   -32.5    -14.7   +0.3    +2.2
clk_pix         +44.0   +20.8   -18.7    -9.7    +3.3    +1.7
clk_cfg         +16.0   +11.0   +6.8     +8.1    +9.6    +3.9
clk_cfg_out     -98.6   -30.1   -19.3    +1.3    +30.6   +18.9
==============  ======  ======  =======  ======  ======  ======

On clk_cfg the divider flop's clock-to-output (12 ps) and the cfg test mux
remain. On clk_cfg_out most of the remainder comes from the cfg tree's own
buffers between its root and the leaf that the chain starts from (about
+21 ps at the slow corner, mostly the root buffer), which the tree builder
chooses. The gate-level phases of be14 are in runs/signoff-be14.rst. This is
one design attempt at the pulse check, which stays as the requirement words
it: half the period of a 50% source leaves no room for any distortion.

Clock trees
-----------

trial-a (the new muxes and trunks, clock gates where the placer left them)
put the core tree's latest register at 3.199 ns in func_a, and 3.302 ns in
func_b. Its latest branch went through the capture gate of u_l2_b2's read
registers, which stood 600 um from them beside its enable logic, so the tree
builder ran the gated branch back over that distance. 378 of the 590 clock
gates stood over 100 um from their registers, up to 1.2 mm. Placement now
moves each gate to the mean place of its registers before the repairs, so the
enable path takes the distance and setup repair sees it (trial-b and be14).

trial-b (gates at their registers, the weak output level on the root muxes)
brought the core tree to 2.970 ns in func_b, but the pixel tree in scan reached
3.073 ns: its scan branch had the sg13g2_dlygate4sd3_1 chosen when the core
tree in scan was 0.17 ns later than now. The pixel branch takes the
sg13g2_dlygate4sd2_1 on be14. trial-b also failed sign-off hold by 18 ps at
the fast corner on an SRAM data pin (u_linebuf.u_l3_b2 A_DIN[44]) that the last
routed round had mended from -0.071 ns with a delay cell, whose new net then
routed through a crowded channel. The last round now mends every pin under
0.05 ns.

==================  ==============  ==============  ==============  ==============
Latest sink (ns)    be13            trial-a         trial-b         be14
==================  ==============  ==============  ==============  ==============
core, func_a slow   2.813           3.199           2.875           2.767
core, func_b slow   2.848           3.302           2.970           2.874
core, scan slow     2.987           3.294           2.935           2.816
pixel, func_b slow  2.643           2.380           2.813           2.723
pixel, scan slow    2.982           2.634           3.073           2.655
cfg, func_b slow    2.553           2.489           2.832           2.907
across, scan slow   0.483           2.389           0.574           0.528
==================  ==============  ==============  ==============  ==============

On trial-a the clock report also counted the divider flop into the core tree,
since the divider now drives a pass cell of the cfg test mux rather than its
output cell; the report counts a flop out when it drives any cell of a test
mux. Every tree of be14 meets 2.95 ns at the slow corner in every mode, the
skew is at most 0.354 ns per domain, and the trees spread over 0.528 ns in
scan at the slow corner and 0.340 ns at the fast. The cfg tree is now the
latest in func_b (2.907 ns), 0.35 ns later than on be13; the paths from the pin
to the core and cfg roots are about as fast as be13's in the stage tables, so
the difference lies in the tree below the cfg root, which was not traced.

Reset inputs
------------

The set_max_delay of each reset port and rate_ack now ends at the D pin of the
port's own synchronizer and, for the three reset ports, at the block-reset
pins of the release synchronizers (-rise_to). The old -from-only bound also
ended at the test-mode input of the cfg reset mux, which case analysis
disables; the block's port slack counted it and the Liberty view did not. On
the be13 layout with the new constraints views-check passed in all nine runs
(reset inputs within 10 ps of the view) and make port-ends passed with 18,985
ends in three modes. The constraint edit is part of this respin, so its own
effect on the layout was not isolated.

Spare cells
-----------

flow/spares.tcl placed 133 groups, 1,197 spare cells and 399 tie cells, after
the scan stitch (about 1.2% of the cells, 1.6% with the ties). Every unit cell
lies within 146.8 um of a group on the placed DEF (u_checker the farthest),
and the floorplan check's spare_reach item passes; it failed, as it must, on a
DEF with the ten north-east groups removed (468.9 um, from the trial runs of
the spares). The spares were kept through every stage to final.def, stand in
the LVS and view netlists, and LVS passes. The routed equivalence proved with
them on trial-b and in CI, with no statement added: the proof leaves registers
free, and the spare flops drive nothing. doc/spares.rst lists each group.

Synthesis
---------

Synthesis maps with the flow platform's cell Liberty, which the layout and
sign-off read. On the first trial it gave 98,172 cells against 98,493 with the
kit's Liberty, with the same RTL and constraints otherwise.

Trial runs
----------

trial-a and trial-b were built from the working tree at THREADS=8 in folders
of their own, and their figures come from the clock report, the flow's final
timing and sign-off's slack check (--only slack):

=========  ==============  ==============  ==============  ====================
Run        Setup, sign-off Hold, sign-off  Setup, flow     Result
=========  ==============  ==============  ==============  ====================
trial-a    +0.274 ns       +0.107 ns       +0.198 ns       clock report fails
trial-b    +0.144 ns       -0.018 ns       +0.237 ns       hold fails, scan 3.073
=========  ==============  ==============  ==============  ====================
