Leaf reach, the review fixes and the reset strings (exp, be7, ecot, be8, ecot2)
==============================================================================

Three runs of make on 8 threads between signoff-be6 and the release run. Each
was judged by sign-off with ``--only`` on the checks that it was meant to move.

exp: far clock sinks (commit ac85fcd)
-------------------------------------

signoff-be6 failed only in clocks, on one pin at the typical corner::

   fail slew/*/typ_1p20V_25C: 196.87 ps on g_layer[2].u_scaler.v1_top[15]$_DFF_P_/CLK

The tree builder had put that register on a leaf buffer 313 um away. The
leaf's other four loads stood within 30 um of the buffer, and the net routed
over 1.7 mm round the SRAMs. After the tree is built, cts.tcl now moves a
register that stands more than 150 um from its leaf buffer to the nearest leaf
of its own tree with room, if that is less than half as far. On be6's
placement (cts to final in build/exp) this moved 27 sinks: 14 core, 12 pixel
and 1 cfg.

::

   signoff --only clocks -D layout=build/exp
   FAIL  clocks  27 of 28 items passed
         fail pending/slew/*/typ_1p20V_25C: nothing fails under the pending row
   figures: clock_slew_ps 133.644

The pending row was removed. The flow's func_a setup at the slow corner moved
from -0.119 to -0.089 ns.

be7: the review fixes (commit 975c248)
--------------------------------------

be7 rebuilt every stage from the RTL with the fixes for review cases R1 to R3.
The netlist grew from 97,244 to 98,272 cells, mostly from the programmed
registers' reload multiplexers. Two things broke.

* The floorplan sized the die from the cell area, so the die grew to
  3,243.24 x 2,162.16 um (7.012 mm2), over the frozen outline and the limit of
  6,988,000 um2. The floorplan now keeps the frozen die (commit 0ef3269).
* Sign-off's slack check failed in scan at the slow corner::

     fail recovery/scan/slow_1p08V_125C: -0.20012 ns (at least 0), rst_cfg_n to
          u_clocks.u_clkmux_core.select_b_q$_DFF_NN0_/RESET_B; 14 of 13884 endpoints miss

  The path runs from rst_cfg_n at the north-east corner through the block
  reset's OR gate to the core clock mux's flops at the core root, about
  2.9 mm, through 16 cells. Seven repeaters stood within the first 1.1 mm,
  one about every 150 um, and one repeater drove a 0.34 pF detour round the
  north SRAM stack. Repair times no recovery check, so nothing shortened
  these strings, and the set_max_delay of 7.692 ns on the clock muxes'
  crossings in scan binds them.

The flow's own final timing agreed (scan slow -0.272 ns, TNS -2.556 ns), while
func_a came out at +0.008 ns. Electrical passed.

ecot: thinning the reset strings (commit 5046504)
-------------------------------------------------

Each ECO round now chooses, on the extracted wires and before any repair, the
scan-mode paths into RESET_B pins within the setup margin, takes every second
repeater off their strings where the one before it is a repeater too, and
sizes the small ones left up to sg13g2_buf_8. The run restarted from be7's
routed database. The first round found no such path (the ECO's repair then
made it late), and the second took 4 repeaters off and sized 6.

==========================  ==========  ==========
Flow, final timing          be7         ecot
==========================  ==========  ==========
func_a setup, slow          +0.008 ns   +0.004 ns
scan setup, slow            -0.272 ns   +0.082 ns
scan TNS, slow              -2.556 ns   0
hold, fast (worst)          +0.089 ns   +0.089 ns
==========================  ==========  ==========

::

   signoff --only slack,electrical -D layout=build/ecot
   PASS  electrical   28 of 28 items passed
   PASS  slack        63 of 63 items passed
   figures: period_ns=7.692 setup_slack_ns=0.14678 hold_slack_ns=0.11714

The two pending rows for the flow's func_a slack were removed, since nothing
fails under them.

be8: the frozen die (commit 0ef3269)
------------------------------------

be8 was started as the release run, make signoff from a clean checkout, and
stopped once its flow had ended and sign-off had passed lock, design, size,
structure, equiv, antenna, placement, bench, grid, coverage and crossings.
With the die back at 3,237.57 x 2,158.38 um the router found no Off Grid
marker, but the ECO left two misses in the flow's final timing::

   final: func_a_fast         1.947      0.000     -0.050
   final: scan_slow          -0.151     -0.453      0.130

* Scan recovery, -0.108 ns: rst_pix_n to u_clkmux_core.u_release_a, through
  a hold delay cell on the port net, the block reset's OR gate and three
  sg13g2_buf_2. The thinning of the second round had taken 3 repeaters off,
  and that round's own repair then changed the wires again.
* Hold, -0.050 ns at the fast corner on u_linebuf.u_l3_b0's A_DIN[44], which
  the second round's hold repair had read as mended on its estimated wires.

ecot2: a last round without repair (commit 64e89cb)
---------------------------------------------------

Both misses come from the same cause: each repair round changes wires that
only the next extraction judges. make now runs a third ECO round, eco2 to
eco, that does no repair. On the extracted wires of the round before, it
thins the late reset strings, sizes up every small repeater on them, and puts
a sg13g2_dlygate4sd1_1 ahead of each pin still under zero of hold where that
pin has 0.5 ns of setup slack. ecot2 reran the ECO on be8's routed database.

::

   eco: 5 repeaters taken off late reset paths, 2 sized up
   eco: hold miss at u_linebuf.u_l3_b0.u_macro/A_DIN[44] (-0.049 ns) mended with sg13g2_dlygate4sd1_1

==========================  ==========  ==========
Flow, final timing          be8         ecot2
==========================  ==========  ==========
func_a setup, slow          +0.025 ns   +0.024 ns
scan setup, slow            -0.151 ns   +0.218 ns
hold, fast (worst)          -0.050 ns   +0.050 ns
==========================  ==========  ==========

Sign-off was not run on ecot2; the next release run judges the same stages
from a clean checkout.

Left open
---------

* route-check on be7 and ecot found 24 router markers of kind Off Grid on the
  TopMetal1 straps at the keep-out's north and south edges, because the grown
  die moved the keep-out off the 5 nm grid (strap ends at 820.826 and
  1127.386 um). be8, with the frozen die, has none.
* None of these runs had its DRC, LVS, IR drop or MTBF checked; the release
  run from a clean checkout does all of them.
