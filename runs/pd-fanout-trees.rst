Reset and scan-enable trees, setup repair (pd-run3)
===================================================

The worst recovery path at placement ran from the core reset synchronizer
through its test mux and 35 buffers to a scaler flop (arrival 6.85 ns, slack
+0.34 ns against a 7.69 ns period). Repair had buffered the 10,618 loads of the
core reset as strings along one Steiner tree. scan_en reached its 21,072 loads
through inverter pairs that timing-driven placement inserted.

The placement now traces each net that feeds more than 64 reset or scan-enable
pins back through its buffers and inverters, removes them, and builds a tree of
location-clustered groups of at most eight loads (the Liberty fanout limit).
Setup repair with a 0.10 ns margin follows legalization, with the SDC's
uncertainties and 5% derates loaded.

::

   trees: scan_en drives 21072 loads and 0 inverted ones in 4 levels
   trees: _2880_ drives 10618 loads and 0 inverted ones in 4 levels
   [INFO RSZ-0051] Resized 7814 instances: 3378 up, 0 up match, 4436 down, 0 VT

==================  =========  =========
Figure (ideal)      pd-base    pd-run3
==================  =========  =========
func_a clk_core_a   +0.242     +0.723
func_a clk_pix_a    -0.008     +1.332
func_a recovery     +0.340     +1.083
func_b clk_core_b   +2.926     +3.608
scan clk_scan       +6.147     +6.270
==================  =========  =========

The block reset (125 loads over the whole die) still gets long strings of slew
buffers from repair between tree levels, and is now the worst recovery path
(+0.51 to +1.07 ns across later runs). The trees' buffers were left without
supply connections until the final run added global_connect after placement.
