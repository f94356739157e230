Trial layout with the clock pins' inverters fixed and OpenROAD extraction (be15)
================================================================================

Run be15 is a trial layout, not a release. It was built from the placed
database of be14 (synthesis, scan, floorplan, power grid and placement held
with make -o, since those stages are unchanged) through the tree, routing,
ECO and final stages of commit 65f1aa6, at eight threads, in 25 min 53 s. It
tries two flow changes made after release 1.4:

* the tree step fixes every inverter on a clock pin's net on the free site
  nearest the pin, and cuts the north channel's placement blockage back to
  them (commit 65f1aa6);
* the ECO and final stages extract each stage's DEF with OpenROAD's
  extractor, as sign-off does (commit 9f435dd, runs/correlation-be14.rst).

.. image:: be15.png
   :width: 480

The clock pins' first inverters
-------------------------------

On be14 the core clock pins' first trunk inverters stood 207 um down the
closed channel between the north line-buffer SRAMs u_l0_b0 and u_l0_b1,
because legalization moved them out of the channel. views-check then found
the func_b views' setup on the AXI4 read-master inputs 10 ps optimistic
(runs/signoff-be14.rst). On be15 the tree step reports::

   cts: trunk_clk_core_a_0_0 fixed at (998.88, 2143.26), 16.0 um from its pin
   cts: trunk_clk_core_b_0_0 fixed at (998.88, 2139.48), 19.0 um from its pin
   cts: trunk_clk_core_b_1_0 fixed at (998.88, 2135.70), 23.0 um from its pin
   cts: trunk_clk_pix_a_0_0 fixed at (2600.64, 2131.92), 25.0 um from its pin
   cts: trunk_clk_pix_b_0_0 fixed at (2604.48, 2135.70), 24.0 um from its pin
   cts: trunk_clk_pix_b_1_0 fixed at (2600.64, 2128.14), 28.0 um from its pin
   cts: input35087_inverter fixed at (2601.60, 2124.36), 32.0 um from its pin
   cts: placement blockage at (917.76, 1955.70) cut to (917.76, 1955.70) (1018.08, 2135.70) for 3 fixed inverters

The blockage is held three times in the database, and each copy is cut. The
channel's top three rows (11.3 um) are open to placement from the tree step
on. A first attempt fixed the inverters without the cut, and the placement
check failed on fixed cells under a placement blockage (DPL-0033). The pixel
pins' first inverters, which legalization had put about 15 um from their
pins, now stand 24 to 32 um away, since cells placed earlier hold the nearer
sites.

Results
-------

The flow's final report (OpenROAD extraction, every mode)::

   final: func_a_slow         0.175      0.000      0.354
   final: func_a_fast         1.946      0.000      0.111
   final: func_b_slow         2.676      0.000      0.354
   final: func_b_fast         3.687      0.000      0.111
   final: scan_slow           0.825      0.000      0.354
   final: scan_fast           3.552      0.000      0.111

route-check passes (25 passed, 0 failed): no overflow, no router or antenna
violation.

make views and make views-check on be15 pass in every mode at every corner.
The inputs that missed on be14 now agree within 4 ps::

   views-check: func_b slow axi_rdata      inp  setup   128    5.013    5.016             0.003  pass
   views-check: func_b typical axi_rdata      inp  setup   128    5.630    5.633             0.003  pass
   views-check: func_b fast axi_rdata      inp  setup   128    5.982    5.986             0.004  pass
   views-check: PASS on build/obv/views/lib

The clock report passes with every tree within 2.95 ns at the slow corner
(latest cfg 2.895 ns in func_b, core 2.869 ns in func_b), skew at most
0.372 ns per domain, and 0.503 ns across the trees in scan (0.336 ns fast).

The sign-off command, ``signoff run signoff/obv.toml -j 6 --only
slack,electrical,placement,routing,clocks --out /var/cache/so-be15 -D
layout=build/obv`` on be15, in 28 min::

   PASS  placement    3 of 3 items passed
   PASS  electrical   28 of 28 items passed
   PASS  slack        63 of 63 items passed
   PASS  routing      6 of 6 items passed
   PASS  clocks       27 of 27 items passed
   figures: die_area_um2=6.9879e+06 core_area_um2=6.8705e+06 cell_area_um2=2.4846e+06 wire_length_um=1.0477e+07 period_ns=7.692 setup_slack_ns=0.17561 hold_slack_ns=0.082285
   SIGNOFF PARTIAL obv (not signed off): 5 passed; not run: lock, design, bench, ...

Setup at the slow corner is +0.176 ns in func_a in sign-off against +0.175 ns
in the flow's final report, where be14 read +0.135 ns in sign-off against
+0.178 ns in the flow. Hold is +0.082 ns in scan at the fast corner in
sign-off against +0.111 ns in the flow, the class that
runs/correlation-be14.rst finds up to 0.055 ns optimistic in the flow. The
placement check passes with the fixed inverters in the channel's opened rows.
make equiv and make equiv-routed prove the netlists (EQUIVALENT, exit 0).

Not run on be15: the rest of the sign-off command (DRC, LVS, IR, gate-level
runs and the others), the release run, and the project's scripts other than
route-check, the clock report, make views, views-check and the equivalence
steps. be15 is therefore a trial and not signed off.
