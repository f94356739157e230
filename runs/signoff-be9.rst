Whole sign-off run on be9 (signoff-be9)
=======================================

``make signoff SIGNOFF_JOBS=6 SIGNOFF_FLAGS=--record`` from a clean checkout of
commit 64e89cb, the first whole run after the review fixes, the frozen die and
the last ECO round. Verdict: SIGNOFF FAIL, with 28 checks passed and clocks
failed.

::

   PASS  slack        63 of 63 items passed
   PASS  electrical   28 of 28   PASS  drc   3 of 3   PASS  lvs  11 of 11   PASS  ir  2 of 2
   PASS  equiv        6 of 6     PASS  rtl   7 of 7   PASS  mutants 2 of 2   PASS  gatesim 24 of 24
   FAIL  clocks       24 of 27 items passed
         fail slew/func_a/typ_1p20V_25C: 159.21 ps (at most 150),
              u_checker.g_region[13].u_region.fault$_DFF_PN0_/CLK; 5 of 20851 pins over
   figures: synth_cells=98258 die_area_um2=6.9879e+06 power_mw=48.044
            setup_slack_ns=0.28615 hold_slack_ns=0.049787

The flow's own final timing was positive in every mode (func_a +0.023 ns,
scan +0.215 ns, hold +0.048 ns), and CI's ``make test`` on the same commit in a
clean clone passed 16 of 16 steps.

The five clock pins over the limit all hang on clkbuf_leaf_165, a sg13g2_buf_1
that the tree builder left driving five registers over 130 um of wire. Ten
sg13g2_buf_1 of the trees drive three loads or more; commit f2670e8 makes them
sg13g2_buf_2 after the tree is built (signoff-be10).

The project's own scripts: 6 passed, 2 failed (the sign-off run and the clock
report). The clock report::

   func_a  slow  core   clk_core_a    8442     2.343     2.981    0.638  FAIL
   func_a  slow  cfg    clk_cfg       1599     2.919     3.083    0.164  FAIL
   func_b  slow  core   clk_core_b    8442     2.409     3.046    0.638  FAIL
   func_b  slow  cfg    clk_cfg       1599     2.985     3.149    0.164  FAIL
   scan    slow  core   clk_scan      8442     2.520     3.158    0.638  FAIL
   scan    slow  scan   clk_scan     20848     2.474     3.158    0.684  FAIL

The core tree's latest sink is g_layer[2].u_scaler.word[1], behind a branch
net of 3.07 mm of wire with seven loads in the south strip
(clknet_5_2_0__2303_); the other trees pass skew and insertion at the fast
corner. The MTBF table passed in every mode, lowest 3.8e14 hours at
u_fifo.u_read_sync in func_a. Four-state, mode switch (RTL), scan shift and the
floorplan check passed.

The release run on this layout was started and stopped once the slew miss was
known; signoff-be10 holds the release run.
