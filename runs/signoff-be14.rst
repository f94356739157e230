Whole sign-off run on be14 (signoff-be14)
==========================================

``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=6`` from a clean checkout of
commit 8b76ae7 rebuilt every stage from synthesis to GDS (run be14,
runs/be14.rst), ran the sign-off command and the project's own scripts. The
sign-off command could not build the RTL in that run: design.json did not
list rtl/obv_clock_mux_root.sv, so the root clock mux's NAND2_2 cells had no
model, and the design, bench, coverage, mutant, gate-level, RTL, power, IR
and goal checks failed on it (the layout checks passed). Commit cbebe31 adds
the file to the list and touches nothing that the layout reads. ``make
signoff-check SIGNOFF_FLAGS=--record SIGNOFF_JOBS=10`` then ran the sign-off
command again on the same layout from that commit, beside the project's own
scripts of the first run, and wrote runs/signoff.csv. Verdict of the sign-off
command: SIGNOFF PASS, 29 checks.

::

   PASS  slack        63 of 63 items passed
   PASS  clocks       27 of 27 items passed
   PASS  electrical   28 of 28   PASS  drc   3 of 3   PASS  lvs  11 of 11   PASS  ir  2 of 2
   PASS  equiv        6 of 6     PASS  rtl   7 of 7   PASS  mutants 2 of 2   PASS  gatesim 24 of 24
   PASS  bench        19 of 19   PASS  coverage 3 of 3   PASS  crossings 15 of 15   PASS  power 7 of 7
           note: the runs took 109 s in all; over 40 s makes gatesim and mutants slow
   figures: bench_line_cycles=1292 bench_fill_cycles=1226 synth_cells=98099
            die_area_um2=6.9879e+06 cell_area_um2=2.4895e+06 wire_length_um=1.0482e+07
            power_mw=48.727 setup_slack_ns=0.13482 hold_slack_ns=0.067643
   SIGNOFF PASS obv: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

======================  ==========  ==========
Figure                  be13        be14
======================  ==========  ==========
Setup slack (ns)        +0.245      +0.135
Hold slack (ns)         +0.115      +0.068
Cells (sign-off)        98,479      98,099
Cell area (um2)         2.4747e6    2.4895e6
Wire length (m)         10.32       10.48
Power (mW)              49.83       48.73
IR drop, VDD and VSS    passes      0.814 and 0.819 mV (0.07%)
======================  ==========  ==========

The DRC ran the kit's main rules only, as before. The second check took two
hours beside the project's scripts, CI and another DRC run, and the bench's
runs took 109 s by its note on that loaded machine (47 s on be13's run). The
IR figures are the worst static drop of each rail from the ir check's
reports, against 2.0% allowed to the block.

The project's own scripts: the loop of make signoff ran clock-report,
four-state, mode-switch, applied-check, scan-shift and signoff-mtbf, and was
stopped when it reached check-floorplan, because the remaining steps had
already been started side by side on the same layout, each with its own make
call from the same checkout, to finish within the session. Of the 15 scripts, 12 passed and 3 failed.

================================  ======  ============================================================
Script                            Result  Figure
================================  ======  ============================================================
clock-report                      pass    every tree within 2.95 ns at the slow corner in every mode
                                          (latest cfg 2.907 ns, func_b) and 0.354 ns of skew; 0.528 ns
                                          across the trees in scan
four-state                        pass    26 passed
mode-switch (RTL)                 pass    17 passed
applied-check                     pass    12 runs, the applied copies changed only at an apply
scan-shift                        pass    19 passed
signoff-mtbf                      pass    lowest 8.9e15 h (u_pred.u_apply_sync, func_a)
check-floorplan                   pass    20 checks, spare_reach among them (worst 146.8 um)
mode-switch-gate-slow             FAIL    pulse check: 14 passed, 4 failed
mode-switch-gate-fast             FAIL    pulse check: 14 passed, 4 failed
clock-duty-slow                   pass    table written: +0.3, +3.3, +9.6, +30.6 ps
clock-duty-fast                   pass    table written: +2.2, +1.7, +3.9, +18.9 ps
views                             pass    built in 676 s
views-check                       FAIL    func_b slow and fast, AXI4 read-master input setup 10 ps
                                          optimistic (12 and 131 pins); every other view passes,
                                          the reset inputs everywhere
integration                       pass    smallest setup +0.223 ns (resets, scan slow), hold
                                          +0.151 ns (axi inputs, scan fast)
port-ends                         pass    3 modes, 18,985 ends, 0 faults, in the flow's and sign-off's timers
================================  ======  ============================================================

The gate-level mode switch annotated every cell (126,986 matched, 1,414
drivers unannotated as on be13's ports and ties), saw no fault, no unknown
clock and no timing-check violation outside synchronizer first stages, and
judged every frame after each switch. Its pulse check fails by a few ps::

   slow  clk_core: low phase of 3.843 ns, under 3.845 ns
         clk_pix: low phase of 4.625 ns, under 4.628 ns
         clk_cfg: low phase of 7.682 ns, under 7.691 ns
         clk_cfg_out: low phase of 7.659 ns, under 7.691 ns
   fast  clk_core 3.842, clk_pix 4.626, clk_cfg 7.688, clk_cfg_out 7.676 ns

be13 gave 3.810, 4.584 and 7.592 ns at the slow corner on clk_core, clk_pix
and clk_cfg_out. The phases agree within 3 ps with the duty-cycle table from
the same SDF (runs/be14-duty.txt).

views-check fails in func_b at the slow and fast corners on the setup of the
AXI4 read-master inputs, by exactly the 10 ps tolerance::

   views-check: func_b slow axi_rdata      inp  setup   128    5.108    5.118             0.010  FAIL
   views-check: func_b fast axi_rdata      inp  setup   128    6.029    6.039             0.010  FAIL

The same ports agree within 4 ps in func_a. The cause was traced after the
run, in a session of each side for func_b at the fast corner with the full
clock paths of axi_rdata[0] printed. Both sessions give the data the same
arrival (6.978 ns). They differ in the chip's driver into the clk_core_b pin
(the SDC's sg13g2_buf_4): 42.8 ps in the block, where the driver sees the port
net's resistance, and 54.4 ps in the wrapper, where the view gives it the
pin's lumped 0.109 pF. The registers' clock is later in the view by that
11.6 ps, less 1 ps of slew. The port net of clk_core_b ran 207 um down the
channel between two north line-buffer SRAMs, which is closed to placement, to
the two trunk inverters that legalization put at its south end; clk_core_a's
net has one inverter there (4 ps in func_a), and the pixel pins have theirs
within 15 um (no error). signoff/pending gives the cause.

Release run
-----------

``signoff run signoff/obv.toml -j 8 --release -D layout=build/obv`` ran on
the same layout from commit 34541c3, which differs from cbebe31 in documents
only, in 2 h 03 min (12.2 GB at most) beside a DRC run of the kit's extra
rules::

   PASS  drc          3 of 3 items passed
   PASS  slack        63 of 63 items passed
   PASS  mutants      2 of 2 items passed
   PASS  ir           2 of 2 items passed
   PASS  record       18 of 18 items passed
           note: the runs took 99 s in all; over 40 s makes gatesim and mutants slow
   figures: bench_line_cycles=1292 bench_fill_cycles=1226 synth_cells=98099
            die_area_um2=6.9879e+06 cell_area_um2=2.4895e+06 wire_length_um=1.0482e+07
            power_mw=48.727 setup_slack_ns=0.13482 hold_slack_ns=0.067643
   SIGNOFF PASS obv: 30 passed; not applicable: frozen, rebuilt, levels, faults

Its figures equal the recorded ones. The DRC again ran the kit's main rules
only, and the mutation check left the two survivors that the review table
explains (doc/design_review.rst, Surviving mutants). Release 1.4 is this
layout, tagged v1.4.
