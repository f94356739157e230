Whole sign-off run and release run on be10 (signoff-be10)
=========================================================

``make signoff SIGNOFF_JOBS=6 SIGNOFF_FLAGS=--record`` from a clean checkout of
commit f2670e8, which adds to be9 only the sizing of the ten weakest tree
buffers (sg13g2_buf_1 driving three loads or more become sg13g2_buf_2). make
rebuilt every stage from synthesis to GDS, ran the sign-off command with
--record, which wrote runs/signoff.csv, and ran the project's own scripts.
Verdict of the sign-off command: SIGNOFF PASS.

::

   PASS  slack        63 of 63 items passed
   PASS  clocks       27 of 27 items passed
   PASS  electrical   28 of 28   PASS  drc   3 of 3   PASS  lvs  11 of 11   PASS  ir  2 of 2
   PASS  equiv        6 of 6     PASS  rtl   7 of 7   PASS  mutants 2 of 2   PASS  gatesim 24 of 24
   PASS  bench        19 of 19   PASS  coverage 3 of 3   PASS  crossings 15 of 15
   figures: bench_line_cycles=1292 bench_fill_cycles=1226 synth_cells=98258
            die_area_um2=6.9879e+06 cell_area_um2=2.5036e+06 power_mw=48.059
            setup_slack_ns=0.041011 hold_slack_ns=0.060959
   SIGNOFF PASS obv: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Between be9 and be10 the worst sign-off setup fell from +0.286 to +0.041 ns
and the flow's own func_a figure from +0.023 to -0.316 ns: the sizing changed
the tree's latencies, and the repairs after it took other paths. The flow
reads func_a harder than sign-off (correlation-be4), and route-check lists the
figure in signoff/pending. Sign-off's notes that bear on the verdict: the DRC
ran the kit's main rules only (the extra rules are off above 10,000 cells, and
density was not checked), the SRAMs are black boxes in DRC and LVS, and the
rtl check compared 3,297 of 66,709 points by 20,000 random cycles rather than
by proof, with scan_en at 0.

The project's own scripts under make signoff: 7 passed and 1 failed. Four-state, mode switch (RTL), scan shift, the MTBF table and the floorplan and scan check pass; the clock report fails.

The clock report (slow corner rows that fail)::

   func_a  slow  core   clk_core_a    8442     2.339     2.972    0.633  FAIL
   func_a  slow  cfg    clk_cfg       1599     2.929     3.112    0.183  FAIL
   func_b  slow  core   clk_core_b    8442     2.406     3.039    0.633  FAIL
   func_b  slow  cfg    clk_cfg       1599     2.996     3.179    0.183  FAIL
   scan    slow  core   clk_scan      8442     2.490     3.122    0.633  FAIL
   scan    slow  scan   clk_scan     20848     2.465     3.122    0.658  FAIL

The MTBF table passes in every mode, lowest 3.4e14 hours at u_fifo.u_read_sync in func_a, 5.6e16 hours in func_b and 1.0e17 hours in scan; it has rows for the new u_pred.u_apply_sync.

The release run, ``signoff run signoff/obv.toml -j 6 --release -D
layout=build/obv`` on the same layout, gave::

   PASS  record       18 of 18 items passed
   SIGNOFF PASS obv: 30 passed; not applicable: frozen, rebuilt, levels, faults

with the same figures; the DRC again ran the kit's main rules only.

So the block is not signed off: the sign-off command passes, but the clock
report misses the specification's skew and insertion targets for the core and
cfg trees, and the requirements ask for both.
