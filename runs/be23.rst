Duty-cycle trim and the tap pins during a switch (be23)
======================================================

Run be23 is be22 with the ECO rounds run again by the flow of commit b53b599,
which trims the load on each clock root, and it is judged with the
mode-switch bench of commit b930e2f, whose netlist run holds the tap pins
during a switch. Synthesis, scan, floorplan, placement, the trees and routing
are be22's (make held them with -o; their inputs did not change). The
database was built three times from the same route stage with the same flow
and gave the same final timing and clock figures each time.

.. image:: be23.png
   :width: 480

The gate-level mode switch on be22
----------------------------------

make mode-switch-gate on be22 (signoff-be22) found two things: low phases
shorter than release 1.4's at the slow corner on clk_core (3.834 ns) and
clk_cfg_out (7.647 ns), and setup misses of 1 to 66 ps on u_tap.scan_rgb
flops, 7 cells at the slow corner and 2 at the fast.

Setup misses on the tap registers
---------------------------------

The chip model in the bench acknowledges 400 ns after rate_applied changes,
so the change can be read off its note. At the slow corner:

.. list-table::
   :header-rows: 1

   * - Switch
     - rate_applied changes
     - misses (timing-check time)
     - chip moves its pixel clock
     - rate_ack
   * - A to B
     - 264.745 us
     - 264.866 to 264.912 us
     - 264.945 us
     - 265.145 us
   * - B to A
     - 806.139 us
     - 806.293 to 806.339 us
     - 806.339 us
     - 806.539 us

At the fast corner rate_applied changed at 805.952 us and both misses came at
806.060 us. Every miss lies inside the window in which the interface
specification lets the chip drive the tap pins freely (from the change of
rate_applied until rate_ack equals it). The earlier record gave "0.08 us
before the change": that was measured from the chip's clock move, not from
rate_applied.

Cause: the block's pixel mux takes the new source about 50 ns after
rate_applied changes (the bench now notes it: "block: pixel mux select
moved to 1" at 264.795 us), while the bench's chip moves its own pixel clock,
and with it the scanout, 200 ns after the change. For about 150 ns the
scanout launched its blanking pattern (a new value every pixel clock) on the
old source into tap registers clocked by the new one. The cause is the
bench's launch, not the layout or the constraints: on the netlist the timing
checks cannot tell a permitted change from a miss.

Mend (commit b930e2f): in the netlist run the chip holds the tap pins from the
change of rate_applied until rate_ack equals it; the raster keeps counting and
the pins take its values at the first scanout clock after. The RTL run keeps
changing the pins in the window. With the mended bench on be22's own netlist
and SDF, the gate check passed at both corners (22 violations at the slow
corner and 26 at the fast, all on synchronizer first stages, none elsewhere);
the pulse check failed as before.

Shorter low phases
------------------

make clock-duty lists every stage from the clock pin to the mux output. The
differences between be14 (runs/be14-duty.txt) and be22 at the slow corner:

.. list-table::
   :header-rows: 1

   * - Stage
     - be14 step (ps)
     - be22 step (ps)
   * - trunk_clk_core_a_0_0 (sg13g2_inv_16)
     - 14.6
     - 12.0
   * - u_clocks.u_test_core.u_cell (weak NAND2 level)
     - 50.9
     - 60.0
   * - u_clocks.u_test_cfg.u_cell
     - 50.6
     - 54.1
   * - cfg root buffer (sg13g2_buf_16)
     - 19.7
     - 28.3

The root mux's weak NAND2 level falls slower than it rises, which mirrors the
clock gate's early falling edge; how much depends on its load. On be22 the
core root net carried an sg13g2_buf_16 (15.9 fF) and the divider flop on
29 um of wire, and the cfg root buffer stood 82 um from its mux (73.6 um of
wire). The last ECO round's leaf sizing is not the cause: it sizes core leaves
that drive SRAM clock pins, below the root buffer, and touches neither path.

Timed on be22's routed wires with the root buffer swapped (same setup as the
gate-level run's SDF: ports driven by sg13g2_buf_4, no case analysis):

.. list-table::
   :header-rows: 1

   * - Root buffer
     - clk_core slow / fast (ps)
     - clk_cfg slow / fast
     - clk_cfg_out slow / fast
   * - sg13g2_buf_16 (be22)
     - +12.5 / +6.7
     - +9.2 / +7.1
     - +44.8 / +22.9
   * - sg13g2_buf_8
     - -4.7 / -2.2
     - -6.8 / -0.7
     - +16.8 / +9.7
   * - sg13g2_buf_4
     - -15.8 / -7.6
     - -17.0 / -5.5
     - -52.7 / -22.0

With the smaller root buffer the core tree came 39 ps earlier at its latest
sink, since the NAND2 level drives less.

Trials of the trim
------------------

The flow now times each root net in the first ECO round, chooses the root
buffer's size and up to three sg13g2_antennanp load cells, and times again in
the last round (commit b53b599). Each trial ran the three ECO rounds from
be22's route stage:

.. list-table::
   :header-rows: 1

   * - Trial
     - Load cells
     - clk_core slow / fast (ps)
     - Note
   * - a
     - two, left to the legalizer
     - +44.7 / +13.4
     - they went 90 um east, outside the cfg region that holds the root
       buffer; root net 151 um
   * - b
     - one, on the nearest free site
     - +6.5 / -
     - root net routed to 53.6 um; estimate -1.0
   * - c
     - two, inside the box of the net's pins
     - +6.0 / +0.6
     - root net 43.8 um; estimate -0.1
   * - d
     - c, then the last round on the routed wires took both off
     - -3.3 / -2.6
     - root net 36.2 um; be23
   * - e
     - d, and late pixel branches sized in the first round
     - -
     - 92 pixel cells sized; core tree 3.072 ns in func_b, func_a setup
       +0.093 ns; not kept

Trial e tried to mend the pixel tree's insertion (below). Its changes moved
the core tree's late leaves instead, and it was not kept.

Results on be23
---------------

Duty-cycle distortion from the routed SDF (make clock-duty; positive shortens
the low phase), in ps:

.. list-table::
   :header-rows: 1

   * - Clock
     - be22 slow
     - be23 slow
     - be22 fast
     - be23 fast
   * - clk_core
     - +12.2
     - -3.3
     - +5.5
     - -2.6
   * - clk_pix
     - -3.9
     - -3.5
     - -1.7
     - -1.5
   * - clk_cfg
     - +9.3
     - -3.8
     - +9.1
     - +2.1
   * - clk_cfg_out
     - +44.9
     - +21.4
     - +26.1
     - +13.5

The root buffers of be23: core sg13g2_buf_8 with no load cell, pixel
sg13g2_buf_16 (kept), cfg sg13g2_buf_8.

make mode-switch-gate on be23: at the slow corner the shortest phases are
3.843 ns on clk_core, 4.627 ns on clk_pix, 7.688 ns on clk_cfg and 7.672 ns on
clk_cfg_out; at the fast corner 3.844, 4.628, 7.690 and 7.684 ns. None is
shorter than release 1.4's (3.843, 4.625, 7.682, 7.659 and 3.842, 4.626,
7.688, 7.676 ns). The pulse check still fails, since any distortion of a 50%
source leaves one phase under half the period. No fault, and the gate check
passed at both corners: no timing-check violation outside the synchronizer
first stages (slow: 543 reported, all before the resets' release or on first
stages; fast: 32 on 6 first-stage cells). The bench notes the block's pixel
mux moving at 264.795 and 806.174 us and the chip's at 264.945 and
806.339 us, and with the held pins no tap register misses.

Clock report (sign-off's scaled parasitics): the core tree ends at 2.970 ns in
func_b at the slow corner (be22: 3.002 ns) and passes; the pixel tree now ends
at 3.007 ns there (be22: 2.991 ns), 7 ps over the 3.0 ns budget, at
u_checker.g_region[18].u_region.crc_result[24], behind that region's result
clock gate. The path is be22's; each stage came 0 to 6 ps later from the
rerouted nets around it. Every skew passes (at most 0.332 ns per tree, 0.397 ns
across the trees in scan).

Flow's final timing: func_a setup +0.281 ns at the slow corner (be22:
+0.274), hold +0.113 ns at the fast corner (be22: +0.112).
