SRAM spacing, strap ends and reset trees (be2-r1)
=================================================

be2-r1 runs the whole flow from synthesis with three changes against be-r12.
It was run with make (synth floorplan place cts route final gds) on 8 threads
and took about 14 minutes.

SRAM spacing
------------

The line-buffer SRAMs of a row were placed at a pitch of their width snapped
to the site grid, so neighbours stood 0.32 um apart. Their nwell reaches the
macro edge, and the kit's DRC reported 1,734 NW.b markers on be-r7 and be-r11.
The floorplan now reads the nwell spacing between nets (NW.b1, 1.8 um) from
the kit's DRC rule file and adds it to the column pitch before the snap. The
pitch is 786.72 um and the gap 2.24 um. The gap comes out of the rows' slack,
so the die stays at 3237.57 x 2158.38 um (6.988 mm2). The floorplan check has a
new rule for it:

::

   floorplan: SRAM column pitch 786.72 um, 2.24 um between neighbours
   check sram_spacing           PASS  narrowest 2.24 um between SRAMs of a row, rule 1.80 um (NW.b1)
   check_floorplan: all checks passed

TopMetal1 strap ends
--------------------

The grid stopped four VSS straps 1.5 um short of the keep-out's TopMetal1
obstruction, under the layer's 1.64 um spacing. The power-grid stage now
builds the grid against an obstruction one spacing wider and then puts the
keep-out's own box back. The straps south of the keep-out end at
y = 819.125 um and those north of it start at 1125.685 um, 3.3 um from the
box. The via stack of the VSS rail at y = 820.26 um is no longer placed,
and the check still finds every supply shape connected.

Reset trees
-----------

In be-r12 the core block reset reached the fetch tracker through about 60
buffers that repair had strung on the tree of placement. Every reset tree
whose root is a cell output now starts at a strong buffer beside that cell,
and its nets are marked do-not-touch as soon as they are built. Repair may
still size the tree buffers. The scan-enable tree is a port's tree and keeps
its former handling. The worst recovery check now reads:

::

   u_clocks.u_core_reset.sync_q[1] -> g_layer[2].u_scaler.out_count[2]/RESET_B
   root buffer, 3 tree levels, 5.995 ns arrival, slack +3.114 ns

Results
-------

Worst slack on the extracted routes, in ns:

==============  ===============  ===============  ==============
Scene           be-r12 setup     be2-r1 setup     be2-r1 hold
==============  ===============  ===============  ==============
func_a slow     -0.237 (-1.459)  -0.919 (-9.654)  +0.009
func_a fast     +1.819           +1.762           -0.114
func_b slow     +2.518           +2.377           +0.009
func_b fast     +3.560           +3.503           -0.114
scan slow       -0.053 (-0.194)  +0.231           +0.009
scan fast       +2.363           +2.337           -0.114
==============  ===============  ===============  ==============

TNS is given in parentheses where it is not zero. be-r12 had hold at +0.064
ns (fast) and +0.185 ns (slow).

======================  ===========  ===========
Figure                  be-r12       be2-r1
======================  ===========  ===========
worst recovery slack    -0.24 ns     +3.11 ns
global-route overflow   0            0
router violations       0            0
antenna violations      0            0
utilization             66%          66%
======================  ===========  ===========

Skew and insertion delay from the block pins, in ns, from the extracted DEF:

==========  =====  ===========  ===========  ===========  ===========
Mode        Tree   Skew slow    Max slow     Skew fast    Max fast
==========  =====  ===========  ===========  ===========  ===========
func_a      core   1.613        3.894        1.205        2.219
func_a      pixel  0.179        2.459        0.123        1.130
func_a      cfg    0.221        3.344        0.203        1.655
func_b      core   1.613        3.937        1.205        2.238
func_b      pixel  0.179        2.520        0.123        1.158
func_b      cfg    0.221        3.387        0.203        1.674
scan        all    2.013        4.270        1.434        2.430
==========  =====  ===========  ===========  ===========  ===========

The kit's DRC deck ran on the GDS with eight parts and without the extra
rules. NW.b and every TopMetal1 spacing rule have no marker (be-r11 had 1,734
on NW.b). All 146 markers are density rules, because the layout has no metal
fill:

==========================================  =======
Rule                                        Markers
==========================================  =======
M2Fil.h, M3Fil.h, M4Fil.h, M5Fil.h          138
M1.j, M2.j, M3.j, M4.j, M5.j                5
TM1.c, TM2.c, AFil.g                        3
every other table                           0
==========================================  =======

The angle and off-grid tables had not finished when this record was written.

Open items
----------

The core tree is the main fault of this run. Its skew grew from 0.451 ns in
be-r12 to 1.613 ns at the slow corner, and its latest sink is in the layer 2
scaler (g_layer[2].u_scaler.lb_raddr[1], 3.894 ns). The branch into the south
strip passes two mid-tree nets of about 0.35 pF each, which read as long
detours round the SRAM rows:

::

   clkbuf_5_4_0__2304_/X   (sg13g2_buf_8)   0.370 pF  0.463 ns
   clkbuf_6_21__f__2304_/X (sg13g2_buf_8)   0.349 pF  0.522 ns
   clkbuf_leaf_206__2304_/X (sg13g2_buf_4)  0.014 pF  0.446 ns

The cause was not found in this run.

Recovery is met, but the run misses setup in func_a at the slow corner on data
paths of the layer 2 scaler (g_layer[2].u_scaler.color_addr[8], -0.919 ns) and
the read register of u_linebuf.u_l2_b0 (-0.87 ns). The worst path drives about
550 um of wire from g_layer[2].u_scaler.lag[0] and carries three hold delay
cells (1.6 ns) at its end. After the clock tree, hold was met everywhere on
placement estimates. On the global routes it read -0.949 ns (scan shift into
g_layer[3].u_scaler.h1_diff[29], in the same strip), against -0.283 ns in
be-r12, and 1,830 hold cells went into packed rows. The late strip branch
above is the likely source of both misses.

Hold misses by 0.114 ns at the fast corner on the scan link from
u_fetch.g_stage[3].pair_q[5] into u_linebuf.u_l2_b1.rdata_q[56]/SCD, where
the capture clock arrives 0.38 ns after the launch. Global routing had left it
at +0.100 ns.

Repair warns that crosstalk from switching neighbours could flip 62 reset
nets, which it may no longer buffer. The router's clip windows end with one marker
that the violation count leaves out, as be-r12 had four. It was not located.

A second run with only a change to the tree messages placed exactly as this
one (the same place.def) and was stopped in the clock stage. Signoff was not
run.

The routed layout of be2-r1:

.. image:: be2-r1.png
   :width: 600
