Whole sign-off run and release run on be11 (signoff-be11)
=========================================================

``make signoff SIGNOFF_JOBS=6 SIGNOFF_FLAGS=--record`` from a clean checkout of
commit 7aa21bc, which adds to be10 the drain fix (review case R6), the
scan-enable input buffer and the sizing of the core tree's late branches in
the ECO rounds. make rebuilt every stage from synthesis to GDS, which came out
identical to run n1 of runs/core-tree.rst, ran the sign-off command with
--record, which wrote runs/signoff.csv, and ran the project's own scripts.
Verdict of the sign-off command: SIGNOFF PASS.

::

   PASS  slack        63 of 63 items passed
   PASS  clocks       27 of 27 items passed
   PASS  electrical   28 of 28   PASS  drc   3 of 3   PASS  lvs  11 of 11   PASS  ir  2 of 2
   PASS  equiv        6 of 6     PASS  rtl   7 of 7   PASS  mutants 2 of 2   PASS  gatesim 24 of 24
   PASS  bench        19 of 19   PASS  coverage 3 of 3   PASS  crossings 15 of 15
   figures: bench_line_cycles=1292 bench_fill_cycles=1226 synth_cells=98214
            die_area_um2=6.9879e+06 cell_area_um2=2.5105e+06 power_mw=48.664
            setup_slack_ns=0.19699 hold_slack_ns=0.11593
   SIGNOFF PASS obv: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The flow's own final report on the same layout reads func_a +0.060 ns, scan
+0.148 ns and hold +0.079 ns (fast), and route-check passes with no open row.
Sign-off's notes that bear on the verdict: the DRC ran the kit's main rules
only (the extra rules are off above 10,000 cells, and density was not
checked), the SRAMs are black boxes in DRC and LVS, the rtl check compared
3,287 of 66,718 points by 20,000 random cycles rather than by proof, with
scan_en at 0, and the bench runs took 60 s against the advised 40 s. Mutants
left the same two survivors as before (doc/design_review.rst).

The project's own scripts under make signoff: 9 passed and 4 failed
(``signoff: 9 passed, 4 failed``, the layout step included). Four-state, mode
switch (RTL), scan shift, the MTBF table, the floorplan and scan check, the
views (152 s) and their check against the block pass; the clock report, the
gate-level mode switch at both corners and the chip-top integration fail.

The clock report (rows that fail, slow corner)::

   func_a  slow  cfg    clk_cfg       1601     2.988     3.177    0.189  FAIL
   func_b  slow  core   clk_core_b    8442     2.553     3.038    0.485  FAIL
   func_b  slow  cfg    clk_cfg       1601     3.044     3.233    0.189  FAIL
   scan    slow  core   clk_scan      8442     2.641     3.126    0.485  FAIL
   scan    slow  scan   clk_scan     20851     2.513     3.126    0.613  FAIL

The MTBF table passes in every mode, lowest 4.2e14 hours at
u_clocks.u_core_reset in func_a, 7.8e16 hours in func_b and 7.3e16 hours in
scan.

The gate-level mode switch (make mode-switch-gate) annotated 129,427 of
129,441 instances at each corner (the 14 SRAMs in part) and found no fault, no
unknown and no timing violation outside synchronizer first stages. Its pulse
check fails on phases a little under half the period, every mode A cycle::

   slow  FAIL: clk_core: 220896 edges, phases 3.806 to 30.922 ns, 68219 short, 0 stopped, 0 unknown
   slow  FAIL: clk_pix: 183728 edges, phases 4.585 to 39.301 ns, 56673 short, 0 stopped, 0 unknown
   fast  FAIL: clk_core: 220888 edges, phases 3.826 to 28.342 ns, 68214 short, 0 stopped, 0 unknown
   fast  FAIL: clk_pix: 183722 edges, phases 4.609 to 27.042 ns, 56669 short, 0 stopped, 0 unknown

The limits are 3.846 ns and 4.630 ns, so the low phases are 40 and 45 ps short
at the slow corner and 20 and 21 ps at the fast one: the cells on the clock
path fall slower than they rise (modeswitch-gate-be10).

The views check passes in every mode at both corners,
scan_en included, whose pin now meets a buffer. The chip-top integration lays
out and routes clean and passes in func_a and func_b, and fails in scan at the
fast corner::

   integration: FAULT u_head0 flt output hold slack -0.036 ns in scan fast
   integration: FAULT u_head0 scan output hold slack -0.024 ns in scan fast
   integration: FAIL on build/obv/views in scan_fast

The check clocks the chip's registers at the block's latest clk_scan register
(1.432 ns), which makes output hold pessimistic by the spread to the register
that the block's budgets count from; the block's own sign-off passes these
ports.

The release run, ``signoff run signoff/obv.toml -j 6 --release -D
layout=build/obv`` on the same layout, gave::

   PASS  record       18 of 18 items passed
   SIGNOFF PASS obv: 30 passed; not applicable: frozen, rebuilt, levels, faults

with the same figures; the DRC again ran the kit's main rules only.

So the block is not signed off: the sign-off command passes, but the clock
report misses the insertion targets of the core and cfg trees and the skew
across the trees in scan, and the gate-level mode switch misses its pulse
check.
