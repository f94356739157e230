Passages between the band and the strips (pd-run5 to pd-run7)
=============================================================

After the grid fix, 6,860 tracks of overflow remained (pd-run3), mostly
vertical: 3,275 in the west channel beside the south inner row and 1,942 in the
clock gap. No vertical layer crosses an SRAM, so every net between the band and
a strip goes through the west channel, the clock gap or round the east end of a
stack.

The west channel was widened from 60 to 120 um (about 120 tracks were missing,
at about 2.5 usable Metal2 and Metal4 tracks per micrometre) and the clock gap
from 60 to 100 um. Placement blockages now keep cells out of the channel and
the gap where they pass the SRAM rows, so those tracks carry only through
wiring. Two other changes were measured and not kept: routability-driven
global placement (2,243 against 2,137, and 1,101 against 1,209) and a density
of 0.60 (1,450). A 20 um placement halo round the keep-out did not change its
corner (136%).

===================  =======  =======  =======  =======
Figure               run3     run5     run6     run7
===================  =======  =======  =======  =======
west channel (um)    60       120      120      120
clock gap (um)       60       80       100      100
passage blockages    no       no       no       yes
GR overflow          6,860    2,137    2,357    1,209
tightest area        143%     135%     136%     104%
func_a clk_core_a    +0.723   +0.512   +0.363   +0.369
===================  =======  =======  =======  =======

The die, the core and the 61.92% utilization at the floorplan are unchanged.
The remaining overflow sits at the north-east corner of the south stack and
the south-west corner of the keep-out, and is mostly the region checker's own
wiring (607 of 1,115 nets there).
