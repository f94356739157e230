Metal5 straps and horizontal routing capacity (pd-base, pd-pdn1)
=================================================================

The first full-size placement of the 48-region netlist met timing at placement
but did not route. Global routing of that placement left 41,820 tracks of
overflow, and the routed estimate took clk_core_a from +0.24 ns to -4.56 ns.

::

   Metal3   741453   545437   73.56%   9 / 0 / 30392
   Metal5  1416498   207866   14.67%   3 / 0 /   601
   [INFO GRT-9011] Tightest area (2448.0, 662.4) (2476.8, 691.2) um: 145% ...; 1.0% of the die is above 100%.

Metal5 is a horizontal layer, but the cell grid put upright Metal5 straps every
75.6 um under the TopMetal1 straps. Each strap cuts every Metal5 track, so
Metal5 was idle and Metal3, derated to half its tracks, carried all horizontal
wiring. The straps duplicated the TopMetal1 straps above them, so the rails now
join TopMetal1 through via stacks at the same places and Metal5 carries straps
only over the SRAMs, where it runs horizontally.

=============  ===============  ===============
Figure         pd-base          pd-pdn1
=============  ===============  ===============
GR overflow    41,820           6,401
Metal3 usage   73.6%            42.3%
Metal5 usage   14.7%            26.7%
GR clk_core_a  -4.563 ns        +0.377 ns
GR clk_pix_a   -0.549 ns        -0.150 ns
=============  ===============  ===============

The grid check passes on both nets. A static drop estimate fed over every
TopMetal1 strap read 1.27% on VDD before and 1.26% after (final run). That
estimate is not the sign-off method, which feeds the grid at the chip's
TopMetal2 crossings, and the sign-off IR check was not run.
