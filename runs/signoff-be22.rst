Whole sign-off run on be22 (signoff-be22)
==========================================

``signoff run signoff/obv.toml -j 6 --record -D layout=...`` ran from commit
265bace on the layout be22 (runs/be20.rst), beside the project's own scripts
and a CI run, and wrote runs/signoff.csv. It took about 114 minutes.
Verdict of the sign-off command: SIGNOFF PASS.

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 26 s
   PASS  structure    7 of 7 items passed, 93 s
   PASS  antenna      1 of 1 items passed, 168 s
   PASS  grid         7 of 7 items passed, 1858 s
   PASS  lvs          11 of 11 items passed, 2773 s
   PASS  equiv        6 of 6 items passed, 4120 s
   PASS  placement    3 of 3 items passed, 4180 s
   PASS  crossings    15 of 15 items passed, 4200 s
   PASS  drc          3 of 3 items passed, 5014 s
   PASS  coverage     3 of 3 items passed, 5037 s
   PASS  macros       11 of 11 items passed, 5482 s
   PASS  parasitics   3 of 3 items passed, 5488 s
   PASS  electrical   28 of 28 items passed, 5489 s
   PASS  corners      15 of 15 items passed, 5494 s
   PASS  slack        63 of 63 items passed, 5495 s
   PASS  bench        19 of 19 items passed, 5646 s
   PASS  power        7 of 7 items passed, 6307 s
   PASS  routing      6 of 6 items passed, 6406 s
   PASS  gatesim      24 of 24 items passed, 6527 s
   PASS  rtl          7 of 7 items passed, 6559 s
   PASS  constrained  26 of 26 items passed, 6683 s
   PASS  clocks       27 of 27 items passed, 6683 s
   PASS  sdc          33 of 33 items passed, 6684 s
   PASS  exceptions   3 of 3 items passed, 6684 s
   PASS  ir           2 of 2 items passed, 6847 s
   PASS  mutants      2 of 2 items passed, 6878 s
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF PASS obv: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The same command on be20 (commit 7fc22db) gave SIGNOFF FAIL with 28 checks
passed and clocks failed, on clock slew at the typical corner (173.5 ps at
u_pred.u_blend.s4_t3[1], 7 pins over 150 ps). be22 sizes up the six tree
leaves that carry a far SRAM clock pin.

==========================  ============  ============
Figure                      be20          be22
==========================  ============  ============
Setup slack (ns)            +0.184        +0.181
Hold slack (ns)             +0.112        +0.112
Clock slew, worst (ps)      173.5         140.8
Cells (sign-off)            98,033        98,033
Cell area (um2)             2.4885e+06    2.4887e+06
Wire length (m)             10.75         10.75
Power (mW)                  50.52         50.62
IR drop (mV)                1.23          1.23
==========================  ============  ============

The DRC ran the kit's main rules only, with the SRAMs as black boxes. The
bench's runs took 68 s by its note. The mutation check left three mutants
alive: the two that the review's table explains and an equivalent one in the
fill counter, which the table now explains too. The exceptions check notes
the two multicycle paths of each functional SDC as needing the project's own
proof; the line-buffer wrapper asserts them, as the constraints' comment says.

The project's own scripts on be22, each a make call with the layout held, from
the same commit: 13 of 16 passed.

================================  ======  ============================================================
Script                            Result  Figure
================================  ======  ============================================================
clock-report                      fail    core tree 3.002 ns in func_b at the slow corner, 2 ps over
                                          3.0 ns; skew at most 0.334 ns, 0.438 ns across trees in scan
four-state                        pass    26 passed
mode-switch                       pass    17 passed
applied-check                     pass    12 runs
scan-shift                        pass    19 passed (placed netlist)
scan-shift-routed                 pass    19 passed (routed netlist of the views)
signoff-mtbf                      pass    lowest 1.2e16 h, u_fifo.u_read_sync, func_a
check-floorplan                   pass    all checks, core centre inside the cfg region
mode-switch-gate-slow             fail    low phases 3.834 ns (clk_core) against 3.845 ns, and 8 setup
                                          misses on u_tap.scan_rgb during a switch
mode-switch-gate-fast             fail    low phases 3.840 ns (clk_core); 2 setup misses on
                                          u_tap.scan_rgb during a switch
clock-duty-slow, clock-duty-fast  pass    distortion 12.2, -3.9, 9.3 and 44.9 ps at the slow corner
views, views-check                pass    every mode and corner within 10 ps
integration                       pass    every mode at both corners
port-ends                         pass    18,996 ends, no fault
================================  ======  ============================================================

Besides these, route-check (25 passed) and both equivalence steps passed on
be22. Not run on be22: the release run, the kit's extra DRC deck.
