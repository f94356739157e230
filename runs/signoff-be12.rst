Whole sign-off run and release run on be12 (signoff-be12)
=========================================================

``make signoff SIGNOFF_JOBS=6 SIGNOFF_FLAGS=--record`` from a clean checkout of
commit 81e2cca, which adds to be11 the clock gap through the south stack's
inner row (runs/core-gap.rst), the clock arrival views and the chip check that
balances to them, and the typical corner in views-check. make rebuilt every
stage from synthesis to GDS, which came out identical to run gap, ran the
sign-off command with --record, which wrote runs/signoff.csv, and ran the
project's own scripts. Verdict of the sign-off command: SIGNOFF PASS.

::

   PASS  slack        63 of 63 items passed
   PASS  clocks       27 of 27 items passed
   PASS  electrical   28 of 28   PASS  drc   3 of 3   PASS  lvs  11 of 11   PASS  ir  2 of 2
   PASS  equiv        6 of 6     PASS  rtl   7 of 7   PASS  mutants 2 of 2   PASS  gatesim 24 of 24
   PASS  bench        19 of 19   PASS  coverage 3 of 3   PASS  crossings 15 of 15
   figures: bench_line_cycles=1292 bench_fill_cycles=1226 synth_cells=98214
            die_area_um2=6.9879e+06 cell_area_um2=2.4862e+06 wire_length_um=9.8122e+06
            power_mw=49.031 setup_slack_ns=0.24566 hold_slack_ns=0.11719
   SIGNOFF PASS obv: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

======================  ==========  ==========
Figure                  be11        be12
======================  ==========  ==========
Setup slack (ns)        +0.197      +0.246
Hold slack (ns)         +0.116      +0.117
Cell area (um2)         2,510,550   2,486,170
Wire length (m)         10.17       9.81
Power (mW)              48.66       49.03
======================  ==========  ==========

The DRC ran the kit's main rules only, as before. The bench note says that
its runs took 47 s in all, over the 40 s that keeps gatesim and mutants
quick.

The project's own scripts under make signoff: 10 passed and 3 failed.

================================  ======  ============================================================
Script                            Result  Figure
================================  ======  ============================================================
clock-report                      FAIL    cfg tree 3.268 ns (func_a) and 3.312 ns (func_b) at the
                                          slow corner, against 3.0 ns; every other tree, mode and
                                          corner passes, 0.440 ns across the trees in scan
four-state                        pass    26 passed
mode-switch (RTL)                 pass    17 passed
scan-shift                        pass    19 passed
signoff-mtbf                      pass    lowest 2.1e13 h (u_clocks.u_core_reset, func_a)
check-floorplan                   pass    south_clock_gap 103.5 um, all under the north gap
mode-switch-gate-slow             FAIL    pulse check: 14 passed, 4 failed
mode-switch-gate-fast             FAIL    pulse check: 14 passed, 4 failed
views                             pass    built in 151 s
views-check                       pass    9 runs (three modes at slow, typical, fast) in 28 s
integration                       pass    smallest setup +0.292 ns, hold +0.112 ns
================================  ======  ============================================================

The gate-level mode switch annotated 127,773 of 127,787 instances fully, saw
no fault, no unknown clock and no timing-check violation outside
synchronizer first stages, and judged every frame after each switch. Its
pulse check fails as on be11, because every mode A low phase at the clock-mux
outputs is a little under half the period::

   slow  FAIL: clk_core: 220897 edges, phases 3.804 to 30.908 ns, 68219 short, 0 stopped, 0 unknown
         FAIL: clk_pix: 183726 edges, phases 4.586 to 39.278 ns, 56672 short, 0 stopped, 0 unknown
         FAIL: clk_cfg_out: 110449 edges, phases 7.641 to 34.745 ns, 34109 short, 0 stopped, 0 unknown
   fast  FAIL: clk_core: 220888 edges, phases 3.824 to 28.336 ns, 68214 short, 0 stopped, 0 unknown
         FAIL: clk_cfg_out: 110445 edges, phases 7.666 to 32.226 ns, 34107 short, 0 stopped, 0 unknown

The limits are 3.845 ns on clk_core, 4.628 ns on clk_pix and 7.691 ns on
clk_cfg and clk_cfg_out.

That is at most 50 ps under the limit at the slow corner and 25 ps at the
fast corner, the rise and fall asymmetry of the cells on the clock path,
with no shorter pulse.

The chip-top check balances the chip's registers to the register that the
block's budgets count from, which the new clock arrival views give (func_a at
the slow corner: clk_core_a 2.200 to 2.502 ns at
g_layer[2].u_scaler.g_color[0].g_half[1].half_q[11]). It passes in every mode
at both corners, where on be11 it failed on flt\_ and scan_out output hold in
scan at the fast corner.

The flow's own routed timing reads func_a -0.078 ns (-0.420 ns over 13
endpoints) on cfg-to-core paths that sign-off reads at +0.265 ns; route-check
passes with the two rows of signoff/pending that list them.

The release run, ``signoff run signoff/obv.toml -j 6 --release -D
layout=build/obv`` on the same layout, gave::

   PASS  record       18 of 18 items passed
   SIGNOFF PASS obv: 30 passed; not applicable: frozen, rebuilt, levels, faults

with the same figures; the DRC again ran the kit's main rules only, and
density was not checked.

So the block is not signed off: the sign-off command passes, but the clock
report misses the cfg tree's insertion target, and the gate-level mode switch
misses its pulse check.
