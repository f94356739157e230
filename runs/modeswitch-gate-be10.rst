Mode switch on the routed netlist of be10 (modeswitch-gate-be10)
================================================================

``make mode-switch-gate CORNER=slow`` and ``CORNER=fast`` on the routed layout
of signoff-be10 (``final.odb``, ``final.v``, ``final_slow.spef``,
``final_fast.spef`` and the clock report's tables), in a working tree on
commit 377c4e3. Each call writes the SDF of the routed block at its corner
and runs the mode-switch testbench (A to B and back on the reduced raster) on
``final.v`` with the kit's cell models and their specify blocks and the SRAMs
in their timed form, annotated with that SDF. The slow corner takes the SDF's
maximum values, the fast corner its minimum. scan_en and test_mode stay 0.

Verdict: FAIL at both corners, on the pulse check alone. Every low phase of
the mode A sources at the clock-mux outputs is a few tens of picoseconds
shorter than half the period. No shorter pulse, no unknown and no fault was
seen, every other check passes, and the timing checks pass. The RTL run
(``make mode-switch``) still passes with the same check lines.

Results
-------

The testbench's limit is half the faster period less 1 ps: 3.845 ns on
clk_core, 4.628 ns on clk_pix and 7.691 ns on clk_cfg and clk_cfg_out.

.. list-table::
   :header-rows: 1

   * - Corner
     - clk_core shortest (ns)
     - clk_pix shortest (ns)
     - clk_cfg shortest (ns)
     - clk_cfg_out shortest (ns)
     - Short phases on clk_core
     - Checks
     - Simulation (s)
   * - slow
     - 3.803
     - 4.578
     - 7.655
     - 7.666
     - 68,218 of 220,896 edges
     - 14 passed, 4 failed
     - 134
   * - fast
     - 3.824
     - 4.605
     - 7.677
     - 7.686
     - 68,214 of 220,888 edges
     - 14 passed, 4 failed
     - 124

Writing each SDF took about 4 s and tracing the synchronizers 1.5 s, so a
whole call takes about 2.5 minutes on 3 threads. Two runs of the same slow
call gave the same results, but a few lines moved by up to 0.12 us around the
rate switches, so the simulator does not repeat a run exactly on 3 threads.
The fast call repeated exactly. The slow corner's check lines::

   [0.000 us] netlist: memory clock 2.655 ns and scanout clock 2.467 ns behind the chip clocks
   [0.405 us] pass: netlist: clk_core rises 0.890 ns behind clk_core_a
   [0.536 us] clk_core: low phase of 3.803 ns ends at 535.794 ns, under 3.845 ns
   [199.278 us] pass: mode A: 3 frames judged over 3 scanout frames (FRAMES 3)
   [267.118 us] pass: STATUS.RATE_APPLIED reads 1 after the switch to B
   [697.613 us] pass: mode B: 3 frames judged over 4 scanout frames (FRAMES 7)
   [808.253 us] pass: STATUS.RATE_APPLIED reads 0 after the switch to A
   [1066.674 us] pass: mode A after B: 3 frames judged over 4 scanout frames (FRAMES 11)
   FAIL: clk_core: 220896 edges, phases 3.803 to 25.802 ns, 68218 short, 0 stopped, 0 unknown
   FAIL: clk_pix: 183728 edges, phases 4.578 to 33.203 ns, 56672 short, 0 stopped, 0 unknown
   FAIL: clk_cfg: 110448 edges, phases 7.655 to 29.719 ns, 34109 short, 0 stopped, 0 unknown
   FAIL: clk_cfg_out: 110449 edges, phases 7.666 to 29.708 ns, 34109 short, 0 stopped, 0 unknown
   [1066.674 us] pass: flt_region and flt_irq stay 0 (0 changes)
   [1066.812 us] pass: PSTATUS reads 0000 (UNDERRUN, MISALIGN, SPOILED, SKIPPED all clear)
   [1067.228 us] pass: region 0: COUNT 0, CRC 5dde1a72 (expected 5dde1a72), FAULT 0
   [1068.474 us] pass: 337 traffic rounds across the switches, 0 wrong answers
   [1068.474 us] pass: AXI4-Lite handshakes counted once: 702 writes (702 AW, 702 W, 702 B), 703 reads (703 AR, 703 R)
   14 passed, 4 failed
   gate check: 32 violations on 10 of 52 synchronizer first stages
   gate check: PASS
   mode-switch-gate: slow: testbench failed, timing checks passed

Cause
-----

The short phases are duty-cycle distortion, not glitches. Their count matches
one per mode A cycle (68,218 short phases on clk_core against about 68,200
cycles in the 264 and 261 us spent in mode A), the first of them is a low
phase, and the shortest of all is 42 ps under the limit. The cells on the
path from each source pin to its test mux fall slower than they rise, so the
output's high phase grows and its low phase shrinks by the difference. Summed from the SDF, the difference is about
51 ps at the slow corner and 25 ps at the fast one on clk_core, and 50 and
25 ps on clk_pix. Most of it is in the test mux itself (sg13g2_mux2_2, A0 to X):

========================= ================ ================
Cell                      Rise (ns)        Fall (ns)
========================= ================ ================
u_test_core.u_cell, slow  0.2259           0.2756
u_test_core.u_cell, fast  0.0882           0.1076
u_test_pix.u_cell, slow   0.2365           0.2810
u_test_pix.u_cell, fast   0.0898           0.1086
========================= ================ ================

The specification's argument (each output pulse is a whole pulse of one
source, so none is shorter than half the faster period) holds for the
pulses' identity, which the run confirms, but not for their length. The
requirement gives the limit with no allowance for distortion, so the check
was left as it is and the run stands failed. Closing it needs a decision on
the limit at the mux outputs (for example half the period less a stated
distortion allowance, or the pulse width that the registers on the tree
need), or a mux whose two edges are matched.

Clocks of the memory and the scanout
------------------------------------

The testbench drove the AXI4 read data and the scanout tap 1 ns after the
chip clock's edge at the pin. The interface budgets count from the edge at the
block's registers, which the routed trees reach 2.3 to 3.0 ns after the pin at
the slow corner. On the first netlist run the tap therefore changed inside the
tap registers' setup and hold window (u_tap.scan_rgb[4] missed setup by 4 ps
on every blanking pixel in mode A). On the netlist the memory and the scanout
now run on the chip clocks delayed by the midpoint of each tree's earliest and
latest sink in mode A, which the target takes from the clock report
(``clock_func_a_CORNER.txt``). The RTL run is unchanged.

=================================== ========================== ==========================
Slow corner, from reset release     Driven 1 ns after the pin  Driven behind the arrival
=================================== ========================== ==========================
Violations on other cells           15,752 (u_tap.scan_rgb[4]) 0
Violations on first stages          37 on 10 registers         32 on 10 registers
=================================== ========================== ==========================

Annotation
----------

Both corners annotate alike. The simulator's summary at the slow corner::

   [sdf] build/obv/gate/final_slow.sdf (Max, scope obv_modeswitch_tb.dut): cells 128709/128709
   matched (0 not found, 0 CELLTYPE mismatch); IOPATH 517810 (517810 applied); INTERCONNECT/PORT
   331726 (331726 applied, 0 unresolved); TIMINGCHECK 376101 (376101 applied); ...; skipped
   constructs 0; parse errors 0; NTC (31.9) 85577 delayed nets shifted on 21455 instances
   (max 968 ticks), ..., 14 infeasible; coverage: 128694 of 128708 annotatable instances fully
   annotated (14 partial, 0 not, 16 path rows at default)

``final.v`` holds 138,707 cells. The 9,999 tie cells have no arcs and are not
in the SDF. The other 128,708 are all matched. The 14 partial instances are
the SRAMs, whose 16 paths from the BIST clocks to the read data have no SDF
entry because the BIST inputs are tied off. The 134 interconnects to output
ports are applied as port wires. Extraction left 81 drivers without
parasitics (66 SRAM read-data pins that nothing reads, 13 tie cells and 2
repair buffers), which take no wire delay. The summary counts 14 negative-limit
sets as infeasible without naming them. The delay is seen at the core mux
output: clk_core rises 0.890 ns (slow) and 0.365 ns (fast) after clk_core_a.

Timing checks
-------------

The first stage of every synchronizer samples an asynchronous input, so its
setup and hold checks fail by design, and in the kit's models a failing check
turns the register to X. The run keeps every check and every delay but lets
no check change a value: a violation is only written to the report.
Violations after the resets are released then count unless they fall on one of
the 52 first stages, which ``tests/modeswitch/sync_first_stages.py`` finds in
``final.v`` as the stage registers whose D is not driven by another stage of
the same synchronizer (the same 52 that the MTBF table lists). This keeps the
checks of every other register, the second stages included, where switching
the checks off for the whole run would have dropped them. Taking the first
stages' checks out of the SDF would also have hidden how often they fire. At the slow corner 32 violations fell on
10 first stages (the FIFO pointers, the register bridge's request and
acknowledge and the pixel mux select) and at the fast corner 20 on 10; none
fell elsewhere. Before the resets are released, while the clocks start from X,
131 violations at the slow corner and none at the fast are not counted.

What this leaves unchecked: metastability itself, since a first stage that
misses its window takes the new or the old value at once (the MTBF table
covers its settling); the X that a real violation elsewhere would spread,
since such a violation fails the run from the report instead; and the
cycles before reset release.

Bad inputs
----------

Both cases of ``tests/cases`` fail on the netlist at the slow corner, each on
its own check beyond the distortion above.

============================== ================================================================
Case                           Lines that differ from the nominal run
============================== ================================================================
modeswitch_select_glitch       clk_core phases 0.906 to 25.802 ns, clk_cfg phases 2.422 to
                               29.663 ns (3.803 and 7.655 ns without the forced select)
modeswitch_late_scanout        PSTATUS reads 0010 (MISALIGN), and 1,357 setup violations on 22
                               tap registers while the scanout runs on the old pixel clock
============================== ================================================================

Not run
-------

Scan mode (test_mode 1) and the typical corner were not run on the netlist.
The memory and scanout clocks use the mode A arrival in mode B too, where the
trees arrive about 70 ps later. One seed was run. The target is not part of
``make signoff`` or CI.
