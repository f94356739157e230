Whole sign-off run on be23 (signoff-be23)
==========================================

``signoff run signoff/obv.toml -j 7 --record`` ran from commit b53b599 on the
layout be23 (runs/be23.rst), beside the project's own scripts and a CI run,
and wrote runs/signoff.csv. It took about 88 minutes.
Verdict of the sign-off command: SIGNOFF PASS.

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 23 s
   PASS  structure    7 of 7 items passed, 77 s
   PASS  grid         7 of 7 items passed, 1222 s
   PASS  antenna      1 of 1 items passed, 1249 s
   PASS  placement    3 of 3 items passed, 1252 s
   PASS  equiv        6 of 6 items passed, 1275 s
   PASS  lvs          11 of 11 items passed, 1760 s
   PASS  crossings    15 of 15 items passed, 2341 s
   PASS  drc          3 of 3 items passed, 2714 s
   PASS  bench        19 of 19 items passed, 3558 s
   PASS  parasitics   3 of 3 items passed, 3745 s
   PASS  electrical   28 of 28 items passed, 3745 s
   PASS  corners      15 of 15 items passed, 3749 s
   PASS  slack        63 of 63 items passed, 3749 s
   PASS  macros       11 of 11 items passed, 4331 s
   PASS  constrained  26 of 26 items passed, 4344 s
   PASS  clocks       27 of 27 items passed, 4344 s
   PASS  sdc          33 of 33 items passed, 4344 s
   PASS  exceptions   3 of 3 items passed, 4345 s
   PASS  coverage     3 of 3 items passed, 4370 s
   PASS  gatesim      24 of 24 items passed, 4810 s
   PASS  power        7 of 7 items passed, 4910 s
   PASS  routing      6 of 6 items passed, 4945 s
   PASS  mutants      2 of 2 items passed, 5160 s
   PASS  rtl          7 of 7 items passed, 5210 s
   PASS  ir           2 of 2 items passed, 5259 s
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF PASS obv: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

==========================  ============  ============
Figure                      be22          be23
==========================  ============  ============
Setup slack (ns)            +0.181        +0.192
Hold slack (ns)             +0.112        +0.113
Clock slew, worst (ps)      140.8         101.7
Cells (sign-off)            98,033        98,033
Cell area (um2)             2.4887e+06    2.4886e+06
Wire length (m)             10.75         10.75
Power (mW)                  50.62         50.60
IR drop (mV)                1.23          1.23
==========================  ============  ============

The clock slew figure is the typical corner's, where sign-off judges it; on
be23 its worst pin is the divider flop's clock pin, on the root net that the
core mux's weak NAND2 level drives. The DRC
ran the kit's main rules only, with the SRAMs as black boxes. The bench's runs
took 51 s by its note. The mutation check left the three mutants alive that
the review's table explains (10, 12 and 25). The exceptions check notes the
two multicycle paths of each functional SDC as needing the project's own
proof; the line-buffer wrapper asserts them, as the constraints' comment says.

The project's own scripts on be23, each a make call with the layout held, from
the same commit: 13 of 16 passed.

================================  ======  ============================================================
Script                            Result  Figure
================================  ======  ============================================================
clock-report                      fail    pixel tree 3.007 ns in func_b at the slow corner, 7 ps over
                                          3.0 ns; core 2.970 ns; skew at most 0.332 ns, 0.397 ns
                                          across trees in scan
four-state                        pass    26 passed
mode-switch                       pass    17 passed
applied-check                     pass    12 runs
scan-shift                        pass    19 passed (placed netlist)
scan-shift-routed                 pass    19 passed (routed netlist of the views)
signoff-mtbf                      pass    lowest 1.2e16 h, u_fifo.u_read_sync, func_a
check-floorplan                   pass    all checks passed
mode-switch-gate-slow             fail    pulse check: clk_core 3.843, clk_pix 4.627, clk_cfg 7.688,
                                          clk_cfg_out 7.672 ns (limits 3.845, 4.628, 7.691 ns); gate
                                          check PASS, no fault
mode-switch-gate-fast             fail    pulse check: 3.844, 4.628, 7.690, 7.684 ns; gate check PASS,
                                          no fault
clock-duty-slow, clock-duty-fast  pass    distortion -3.3, -3.5, -3.8 and +21.4 ps at the slow corner,
                                          -2.6, -1.5, +2.1 and +13.5 ps at the fast
views                             pass    written
views-check                       pass    9 runs, 0 faults
integration                       pass    every mode at both corners
port-ends                         pass    18,996 ends, 0 faults
================================  ======  ============================================================

route-check (25 passed) and equiv-routed (equivalent, scan held off) passed on
the same layout too.

Release run
-----------

``signoff run signoff/obv.toml -j 8 --release`` ran afterwards on the same
layout, from commit 7e2dfba, which holds the record above. It took about 80
minutes and gave SIGNOFF PASS with 30 checks: the 29 above, each passed again,
and record (18 of 18 items), which compares the run's figures with
runs/signoff.csv.

::

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS obv: 30 passed; not applicable: frozen, rebuilt, levels, faults
