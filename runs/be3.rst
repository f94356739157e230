Committed flow from synthesis to GDS (be3)
==========================================

be3 runs the committed flow (commit ce577c6: RTL at its freeze, the SRAM gap
widened to 3.2 um for NBL.c, the reset trees of be2-r1) from synthesis to GDS
with make on 8 threads, in build/ci-flow. It is the layout of the whole
sign-off run signoff-be3 and the one CI reproduces.

Routing is clean: no global-route overflow, no router violation before or after
fill, no antenna net. Setup misses at the slow corner in func_a and scan:

::

   route-check: route_check_setup_func_a_slow          -0.556 ns
   route-check: route_check_tns_func_a_slow           -11.117 ns
   route-check: route_check_setup_scan_slow            -1.151 ns
   route-check: route_check_tns_scan_slow             -15.719 ns
   route-check: route_check_hold_func_a_fast            0.032 ns

==============  ======  =======  ======
Scene           Setup   TNS      Hold
==============  ======  =======  ======
func_a slow     -0.556  -11.117  +0.099
func_a fast     +1.885  0        +0.032
func_b slow     +2.675  0        +0.099
func_b fast     +3.625  0        +0.032
scan slow       -1.151  -15.719  +0.099
scan fast       +2.385  0        +0.032
==============  ======  =======  ======

The clock report (scripts/clock_report.tcl) fails 6 of 20 rows. Skew meets
0.6 ns within every functional tree; insertion meets 3.0 ns in the core and
pixel trees of both modes but not in the cfg tree (3.645 ns in func_a), and in
scan the three trees under clk_scan spread by 1.0 ns:

::

   func_a  slow  core   clk_core_a    8440     2.296     2.840    0.544  pass
   func_a  slow  pixel  clk_pix_a    10806     2.363     2.616    0.253  pass
   func_a  slow  cfg    clk_cfg       1599     3.437     3.645    0.208  FAIL
   scan    slow  scan   clk_scan     20845     2.359     3.362    1.003  FAIL

The scan-mode setup misses follow from that spread: nothing balances the core,
pixel and cfg trees against each other under clk_scan. The func_a misses are
on core paths into the region checker and the scalers; their cause was not
traced in this run. Both stand in signoff/pending.

.. image:: be3.png
   :width: 600
