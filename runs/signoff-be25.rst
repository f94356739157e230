Whole sign-off run on be25 (signoff-be25)
=========================================

``signoff run signoff/obv.toml -j 7 --record`` ran from commit ecf2605 on the
layout be25 (runs/be25.rst), beside the project's own scripts, and wrote
runs/signoff.csv. It took about 89 minutes.
Verdict of the sign-off command: SIGNOFF PASS.

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 18 s
   PASS  structure    7 of 7 items passed, 69 s
   PASS  placement    3 of 3 items passed, 1170 s
   PASS  antenna      1 of 1 items passed, 1243 s
   PASS  drc          3 of 3 items passed, 1781 s
   PASS  grid         7 of 7 items passed, 1795 s
   PASS  equiv        6 of 6 items passed, 2977 s
   PASS  lvs          11 of 11 items passed, 3484 s
   PASS  crossings    15 of 15 items passed, 3727 s
   PASS  bench        19 of 19 items passed, 3859 s
   PASS  macros       11 of 11 items passed, 4059 s
   PASS  parasitics   3 of 3 items passed, 4093 s
   PASS  electrical   28 of 28 items passed, 4094 s
   PASS  corners      15 of 15 items passed, 4096 s
   PASS  slack        63 of 63 items passed, 4097 s
   PASS  coverage     3 of 3 items passed, 4097 s
   PASS  power        7 of 7 items passed, 4126 s
   PASS  rtl          7 of 7 items passed, 4276 s
   PASS  routing      6 of 6 items passed, 4606 s
   PASS  ir           2 of 2 items passed, 4612 s
   PASS  gatesim      24 of 24 items passed, 4677 s
   PASS  clocks       27 of 27 items passed, 4713 s
   PASS  constrained  26 of 26 items passed, 4714 s
   PASS  sdc          33 of 33 items passed, 4714 s
   PASS  exceptions   3 of 3 items passed, 4714 s
   PASS  mutants      2 of 2 items passed, 4840 s
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF PASS obv: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

==========================  ============  ============  ============
Figure                      be23          be24          be25
==========================  ============  ============  ============
Verdict                     PASS          FAIL (slew)   PASS
Setup slack (ns)            +0.192        +0.151        +0.153
Hold slack (ns)             +0.113        +0.107        +0.107
Clock slew, worst (ps)      101.7         103.1         103.1
Cells (sign-off)            98,033        98,033        98,033
Wire length (m)             10.75         10.79         10.79
Power (mW)                  50.60         50.45         50.45
IR drop (mV)                1.23          1.23          1.23
==========================  ============  ============  ============

The clock slew figure is the typical corner's, where sign-off judges it. The
electrical check, which failed be24 on the slew of two scan-enable loads,
passes with 28 of 28 items. The DRC ran the kit's main rules only, with the
SRAMs as black boxes. The bench's runs took 45 s by its note. The mutation
check left the three mutants alive that the review's table explains (10, 12
and 25). The exceptions check notes the two multicycle paths of each
functional SDC as needing the project's own proof; the line-buffer wrapper
asserts them, as the constraints' comment says. The routing check notes that
nets with a non-default rule (the clock nets) were held to the LEF's spacing,
not to that rule's.

The project's own scripts on be25, each a make call with the layout held, from
the same commit: 14 of 16 passed.

================================  ======  ============================================================
Script                            Result  Figure
================================  ======  ============================================================
clock-report                      pass    every tree within 3.0 ns and 0.6 ns of skew in every mode at
                                          both corners; latest 2.967 ns (pixel, func_b, slow); skew at
                                          most 0.405 ns, 0.410 ns across trees in scan
four-state                        pass    26 passed
mode-switch                       pass    17 passed
applied-check                     pass    12 runs
scan-shift                        pass    19 passed (placed netlist)
scan-shift-routed                 pass    19 passed (routed netlist of the views)
signoff-mtbf                      pass    lowest 8.1e15 h, u_fifo.u_read_sync, func_a
check-floorplan                   pass    all checks passed
mode-switch-gate-slow             fail    pulse check: clk_core 3.845, clk_pix 4.625, clk_cfg 7.687,
                                          clk_cfg_out 7.673 ns (limits 3.845, 4.628, 7.691 ns); gate
                                          check PASS, no fault
mode-switch-gate-fast             fail    pulse check: clk_core 3.844, clk_cfg 7.691, clk_cfg_out
                                          7.677 ns, clk_pix 4.629 ns (passes); gate check PASS, no fault
clock-duty-slow, clock-duty-fast  pass    distortion -3.6, +2.7, -5.1 and +20.6 ps at the slow corner,
                                          -3.0, -0.6, +1.4 and +13.6 ps at the fast
views                             pass    written
views-check                       pass    9 runs, 0 faults
integration                       pass    every mode at both corners
port-ends                         pass    18,996 ends, 0 faults
================================  ======  ============================================================

route-check (25 passed) and equiv-routed (equivalent, scan held off) passed on
the same layout too.
