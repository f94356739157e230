Whole sign-off run on be3 (signoff-be3)
=======================================

The first whole run of the sign-off command, on the routed layout be3 (commit
ce577c6, the RTL at its freeze), with ``signoff run signoff/obv.toml -D
layout=build/ci-flow -j 6``. It took 34 minutes. Verdict: SIGNOFF FAIL, with 26
checks passed and ir, slack, electrical and record failed; ir passed in a
rerun with corrected feed points (below).

::

   PASS  structure    7 of 7      PASS  lvs          11 of 11
   PASS  equiv        6 of 6      PASS  drc          3 of 3
   PASS  crossings    15 of 15    PASS  routing      6 of 6
   PASS  gatesim      24 of 24    PASS  clocks       27 of 27
   PASS  rtl          7 of 7      PASS  sdc          33 of 33
   PASS  mutants      2 of 2      PASS  power        7 of 7
   FAIL  slack        58 of 63    FAIL  electrical   16 of 28
   ERROR ir           1 of 2      ERROR record       0 of 1
   figures: synth_cells=97244 die_area_um2=6.9879e+06 cell_area_um2=2.4057e+06
            power_mw=55.445 setup_slack_ns=-0.81324 hold_slack_ns=-0.091827

What failed:

* slack: setup in func_a at the slow corner, -0.730 ns over 59 endpoints
  (u_pred.frame_start to the fourth scaler's alpha write registers); recovery
  in scan at the slow corner, -0.813 ns over 18 endpoints (rst_core_n to the
  clock muxes' release flops); hold in scan at all three corners, -0.058 to
  -0.092 ns, on AXI4-Lite tester inputs into u_lite. The flow's own report had
  -0.556 ns and -1.151 ns setup on the same layout with its lighter extraction.
* electrical: 37 pins over the slew limit and 23 over capacitance at the slow
  corner (worst 3.3 ns slew in the fourth scaler, 508 fF on a repair buffer),
  all on long nets of the south strip.
* ir: the feed points had been written from be-r11's grid, and one VDD point
  fell where be3's trimmed strap no longer reaches. The points are now written
  from be3 (930 VDD, 870 VSS), and a run of the ir check alone on be3 then
  passed both rails: a drop of 0.073% (0.878 mV) against the block's 2.0%,
  fed at every crossing of the chip's TopMetal2 straps.
* record: runs/signoff.csv does not exist yet; it is written by a run with
  --record, which has not been made.

What it did not judge: the extra rule decks and the density rules of the kit's
DRC (left out at this size, as the configuration states; the layout has no
metal fill), the insides of the SRAMs, and glitch power. The rtl check rests
on 20,000 random cycles for 3,304 of its 66,700 points (the scalers'
interpolation registers).

Earlier whole runs on be-r7 and be-r11 ended early: be-r7's netlist could not
be read (a trunk buffer and its net had one name) and both ran out of memory
beside other runs. be-r11's partial results showed the SRAM nwell rules
(NW.b1, NBL.c, NBL.d) that be3's 3.2 um gap fixes; its DRC now passes.
