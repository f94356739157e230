Whole sign-off run and release run on be13 (signoff-be13)
=========================================================

``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of commit
f845559, which adds to be12 the applied configuration copies in the core
domain, the cfg region at the core root, the flow's timing on sign-off's cell
Liberty, clk_cfg_out as a scan clock and the applied-copies checker
(runs/be13.rst). make rebuilt every stage from synthesis to GDS, which came
out identical to be13 (final.def and synth.v byte for byte), ran the sign-off
command with --record, which wrote runs/signoff.csv, and ran the project's
own scripts. Verdict of the sign-off command: SIGNOFF PASS.

::

   PASS  slack        63 of 63 items passed
   PASS  clocks       27 of 27 items passed
   PASS  electrical   28 of 28   PASS  drc   3 of 3   PASS  lvs  11 of 11   PASS  ir  2 of 2
   PASS  equiv        6 of 6     PASS  rtl   7 of 7   PASS  mutants 2 of 2   PASS  gatesim 24 of 24
   PASS  bench        19 of 19   PASS  coverage 3 of 3   PASS  crossings 15 of 15
           note: the runs took 50 s in all; over 40 s makes gatesim and mutants slow
   figures: bench_line_cycles=1292 bench_fill_cycles=1226 synth_cells=98479
            die_area_um2=6.9879e+06 cell_area_um2=2.4747e+06 wire_length_um=1.032e+07
            power_mw=49.83 setup_slack_ns=0.2449 hold_slack_ns=0.11501
   SIGNOFF PASS obv: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

======================  ==========  ==========
Figure                  be12        be13
======================  ==========  ==========
Setup slack (ns)        +0.246      +0.245
Hold slack (ns)         +0.117      +0.115
Cells (sign-off)        98,214      98,479
Cell area (um2)         2,486,170   2,474,660
Wire length (m)         9.81        10.32
Power (mW)              49.03       49.83
======================  ==========  ==========

The DRC ran the kit's main rules only, as before. The run took about two
hours, longer than signoff-be12's, because other runs shared the machine.

The project's own scripts under make signoff: 11 passed and 3 failed.

================================  ======  ============================================================
Script                            Result  Figure
================================  ======  ============================================================
clock-report                      pass    every tree within 0.6 ns of skew and 3.0 ns of insertion in
                                          every mode at both corners; cfg 2.518 ns (func_a) and
                                          2.553 ns (func_b), core 2.987 ns in scan, at the slow corner
four-state                        pass    26 passed
mode-switch (RTL)                 pass    17 passed
applied-check                     pass    12 runs, the applied copies changed only at an apply
scan-shift                        pass    19 passed
signoff-mtbf                      pass    lowest 1.0e15 h (u_fifo.u_read_sync, func_a)
check-floorplan                   pass    19 checks, cfg_region among them
mode-switch-gate-slow             FAIL    pulse check: 14 passed, 4 failed
mode-switch-gate-fast             FAIL    pulse check: 14 passed, 4 failed
views                             pass    built in 165 s
views-check                       FAIL    reset inputs in func_a and func_b, up to 1.018 ns
                                          optimistic (see below); scan passes
integration                       pass    smallest setup +0.529 ns (scan, slow), hold +0.121 ns
                                          (scan, fast)
================================  ======  ============================================================

The gate-level mode switch annotated 125,743 of 125,757 instances fully, saw
no fault, no unknown clock and no timing-check violation outside
synchronizer first stages, and judged every frame after each switch. Its
pulse check fails as on be12, because every mode A low phase is a little
under half the period::

   slow  FAIL: clk_core: 220897 edges, phases 3.810 to 25.771 ns, 68218 short, 0 stopped, 0 unknown
         FAIL: clk_pix: 183727 edges, phases 4.584 to 33.185 ns, 56671 short, 0 stopped, 0 unknown
         FAIL: clk_cfg_out: 110449 edges, phases 7.592 to 29.553 ns, 34109 short, 0 stopped, 0 unknown
   fast  FAIL: clk_core: 220888 edges, phases 3.829 to 28.340 ns, 68214 short, 0 stopped, 0 unknown
         FAIL: clk_cfg_out: 110445 edges, phases 7.655 to 32.172 ns, 34107 short, 0 stopped, 0 unknown

The limits are 3.845 ns on clk_core, 4.628 ns on clk_pix and 7.691 ns on
clk_cfg and clk_cfg_out. clk_cfg_out is now 99 ps under at the slow corner
(be12: 50 ps), since its path to the south pin adds the delay cell and two
trunk buffers over 2.6 mm, each with its own rise and fall asymmetry.

views-check fails on the three reset inputs in func_a and func_b at every
corner, as in run be13 (runs/be13.rst)::

   views-check: func_a slow fault rst_core_n setup 1018 ps optimistic
   views-check: func_a fast fault rst_core_n setup 442 ps optimistic

The block's port slack counts the end that the reset ports' set_max_delay
makes at the test-mode input of the cfg reset mux, which case analysis
disables; the view holds the real worst check. It is listed in
signoff/pending.

The release run, ``signoff run signoff/obv.toml -j 6 --release -D
layout=build/obv`` on the same layout, ran beside the project's scripts.
It gave::

   PASS  record       18 of 18 items passed
   SIGNOFF PASS obv: 30 passed; not applicable: frozen, rebuilt, levels, faults

with the same figures; the DRC again ran the kit's main rules only, and
density was not checked. Its bench note gave 46 s for the runs.

So the block is not signed off: the sign-off command passes and the clock
report now passes for every tree, but the gate-level mode switch misses its
pulse check and views-check misses on the reset inputs.
