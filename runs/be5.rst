The kit's wire resistance in the estimates (be5, be6)
=====================================================

be5 and be6 rerun the flow from placement on be4's synthesized netlist and
floorplan, with make on 8 threads in build/exp, each judged by ``signoff run
signoff/obv.toml --only slack,electrical -j 4``.

Cause
-----

The flow sourced the platform's wire model for every estimate. It gives Metal1
and Metal2 five to ten times the sheet resistance of the kit's technology LEF
(Metal2 2.5 ohm/um against 0.5), the vias a tenth of it, and the default wire
2.1 ohm/um. The placement and tree repairs therefore took every long net for a
slow one and put a repeater on it about every 90 um. rst_core_n, for example,
reached the clock muxes' release flops through 30 buffers and 3.6 ns, which
was the whole of the scan recovery miss, and the repair chains on the scaler
and fetch nets were most of func_a's. In be4 the tree stage ended at -1.457 ns
and global routing at -1.220 ns.

Fix
---

set_kit_wire_rc (flow/settings.tcl) keeps the model's capacitance and takes
the resistance of every layer, via and the default wire from the kit's LEF,
which the routed extraction (correlation-be4) and sign-off use (commit
a27b193, run be5). be6 (commit 986a864) adds a delay cell on the scan clock's
branch to the pixel tree's test mux and a strong buffer in place of clk_scan's
sg13g2_buf_1 input buffer, for the spread of the trees under clk_scan.

Results
-------

==================  ===========  ===========  ===========
Stage (flow)        be4          be5          be6
==================  ===========  ===========  ===========
After the tree      -1.457 ns    +0.092 ns    +0.008 ns
After global route  -1.220 ns    +0.061 ns    +0.042 ns
Final, func_a slow  -0.786 ns    -0.016 ns    -0.119 ns
Final, scan slow    -0.890 ns    +0.120 ns    +0.027 ns
Final, hold fast    +0.085 ns    +0.059 ns    +0.118 ns
==================  ===========  ===========  ===========

Sign-off on the same layouts:

::

   be5  PASS  electrical   28 of 28 items passed
        FAIL  slack        63 of 65 items passed  (only the two pending rows that nothing failed under)
        figures: period_ns=7.692 setup_slack_ns=0.20117 hold_slack_ns=0.087181
   be6  PASS  electrical   28 of 28 items passed
        PASS  slack        63 of 63 items passed
        figures: period_ns=7.692 setup_slack_ns=0.088337 hold_slack_ns=0.11893

The flow's func_a figure stays negative by about the 0.28 ns that its
extraction reads harder than sign-off's (correlation-be4); route-check lists
it in signoff/pending with that reason.

Clock report (scripts/clock_report.tcl) of be6, slow corner:

::

   func_a  slow  core   clk_core_a    8440     2.338     2.802    0.464  pass
   func_a  slow  pixel  clk_pix_a    10806     2.304     2.484    0.180  pass
   func_a  slow  cfg    clk_cfg       1599     2.981     3.089    0.108  FAIL
   func_b  slow  cfg    clk_cfg       1599     3.041     3.149    0.108  FAIL
   scan    slow  core   clk_scan      8440     2.444     2.907    0.464  pass
   scan    slow  pixel  clk_scan     10806     2.685     2.866    0.180  pass
   scan    slow  scan   clk_scan     20845     2.444     2.907    0.464  pass
   scan    fast  scan   clk_scan     20845     1.123     1.431    0.308  pass

In be5 the spread under clk_scan was 0.943 ns (slow) and 0.603 ns (fast), with
the pixel tree 0.38 ns ahead of the core tree's earliest sink, and the core
tree's scan insertion 3.229 ns. The cfg tree's insertion fell from 3.645 ns
(be3) to 3.102 (be5) and 3.089 ns (be6), and still misses 3.0 ns: the divider
and the cfg test mux stand at the core root, 1.0 mm from the cfg registers,
and the applied copies sit behind a clock gate with three levels below it.

What was not checked: be5 and be6 were judged only by slack and electrical.
The whole run on the committed flow is signoff-be6. No picture of be5 was kept;
the picture is be6's routed database before its ECO rounds.

.. image:: be6.png
   :width: 600
