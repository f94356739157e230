Whole sign-off run on be24 (signoff-be24)
=========================================

``signoff run signoff/obv.toml -j 7 --record`` ran from commit 5d6f442 on the
layout be24 (runs/be24.rst), beside the project's own scripts. It took about
90 minutes. Verdict of the sign-off command: SIGNOFF FAIL, on the electrical
check alone. The csv that it wrote was not kept; the record run of be25
(runs/signoff-be25.rst) wrote runs/signoff.csv.

::

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 17 s
   PASS  structure    7 of 7 items passed, 65 s
   PASS  placement    3 of 3 items passed, 1152 s
   PASS  crossings    15 of 15 items passed, 1228 s
   PASS  grid         7 of 7 items passed, 1231 s
   PASS  drc          3 of 3 items passed, 2313 s
   PASS  antenna      1 of 1 items passed, 3360 s
   PASS  equiv        6 of 6 items passed, 3368 s
   PASS  bench        19 of 19 items passed, 3463 s
   PASS  parasitics   3 of 3 items passed, 3589 s
   FAIL  electrical   25 of 28 items passed, 3590 s
           fail slew/func_a/slow_1p08V_125C: 2 pins over; worst fanout_tree_buf_2981/A 2.916 ns (at most 2.507), fanout_tree_buf_2983/A 2.888 ns (at most 2.507)
           fail slew/func_b/slow_1p08V_125C: 2 pins over; worst fanout_tree_buf_2981/A 2.916 ns (at most 2.507), fanout_tree_buf_2983/A 2.888 ns (at most 2.507)
           fail slew/scan/slow_1p08V_125C: 2 pins over; worst fanout_tree_buf_2981/A 2.916 ns (at most 2.507), fanout_tree_buf_2983/A 2.888 ns (at most 2.507)
   PASS  corners      15 of 15 items passed, 3592 s
   PASS  slack        63 of 63 items passed, 3593 s
   PASS  coverage     3 of 3 items passed, 3685 s
   PASS  macros       11 of 11 items passed, 3705 s
   PASS  lvs          11 of 11 items passed, 3867 s
   PASS  rtl          7 of 7 items passed, 3877 s
   PASS  constrained  26 of 26 items passed, 3975 s
   PASS  clocks       27 of 27 items passed, 3976 s
   PASS  sdc          33 of 33 items passed, 3976 s
   PASS  exceptions   3 of 3 items passed, 3976 s
   PASS  routing      6 of 6 items passed, 4344 s
   PASS  gatesim      24 of 24 items passed, 4366 s
   PASS  mutants      2 of 2 items passed, 4780 s
   PASS  power        7 of 7 items passed, 4946 s
   PASS  ir           2 of 2 items passed, 5306 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL obv (not signed off): 28 passed; failed: electrical; not applicable: frozen, rebuilt, levels, faults, record

The three failing items are one miss: fanout_tree_buf_2981/A and
fanout_tree_buf_2983/A, two loads of fanout_tree_net_3013 in the scan-enable
tree, reach 2.916 and 2.888 ns of slew at the slow corner against 2.507 ns.
The flow keeps that tree as placement built it, so its repair passes the net
by, and on be24 the router led it 7.9 mm round the south SRAM row (5.0 mm on
be23). The flow's last ECO round listed both pins as slew violators. Commit
ecf2605 opens such nets to repair in the last round (be25).

Setup slack +0.151 ns, hold slack +0.107 ns, 50.45 mW, from the run's figures
line. The routing check notes that nets with a non-default rule were held to
the LEF's spacing, not to that rule's. The project's own scripts on be24 gave
14 of 16 (runs/be24.rst); they ran again on be25.
