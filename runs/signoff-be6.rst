Whole sign-off run on be6 (signoff-be6)
=======================================

``make signoff THREADS=8 SIGNOFF_JOBS=6 SIGNOFF_FLAGS=--record`` from a clean
checkout of commit 35aaab9. make rebuilt every stage from synthesis to GDS (the
layout equals be6: the flow's timing report and the sign-off figures are the
same), ran the sign-off command with --record, which wrote runs/signoff.csv,
and ran the project's own scripts. Verdict: SIGNOFF FAIL, with 28 checks passed
and clocks failed; frozen, rebuilt, levels and faults have nothing to judge,
and record wrote its figures without comparing them.

::

   PASS  slack        63 of 63 items passed
   PASS  electrical   28 of 28 items passed
   PASS  drc          3 of 3     PASS  lvs     11 of 11     PASS  ir    2 of 2
   PASS  equiv        6 of 6     PASS  rtl     7 of 7       PASS  mutants  2 of 2
   PASS  gatesim      24 of 24   PASS  crossings  15 of 15  PASS  coverage 3 of 3
   FAIL  clocks       24 of 27 items passed
         fail slew/func_a/typ_1p20V_25C: 196.87 ps (at most 150),
              g_layer[2].u_scaler.v1_top[15]$_DFF_P_/CLK; 1 of 20848 pins over
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   figures: synth_cells=97244 die_area_um2=6.9879e+06 cell_area_um2=2.4606e+06
            power_mw=55.955 period_ns=7.692 setup_slack_ns=0.088337 hold_slack_ns=0.11893

The project's own scripts under make signoff: 6 passed, 2 failed. The clock
report fails the cfg tree's insertion (3.089 ns in func_a, 3.149 ns in func_b,
at the slow corner, against 3.0 ns). The MTBF table passes, from routed slack in
every mode, with the lowest figure 6.0e16 hours (u_clkmux_core.u_select_a in
scan) and 6.9e16 hours in func_b. Four-state, mode switch (RTL), scan shift and
the floorplan check pass. The flow's own routed timing reads func_a -0.119 ns
at the slow corner, the 0.28 ns that its extraction reads harder than
sign-off's (correlation-be4).

The one clock-slew miss is a leaf of the core tree at the typical corner. The
ECO stage repairs data nets and leaves the tree alone; the fix is a repair of
that leaf's branch, which was not made in this run. Both misses stand in
signoff/pending.

Not run: the release run with --release, the chip-top integration check, and
the mode switch on the routed netlist with delays.
