Liberty views against the block on be10, second pass (views-check-be10b)
========================================================================

``make views`` then ``make views-check THREADS=2`` in a working tree on commit
8fa9375 with the change below, on the routed database and SPEFs of be10. The
views were those of integration-be10b, with the forwarded clock's arc.
``make views`` rewrote the nine Liberty views alone, in 178 s on four threads.
It ran with ``-o`` on ``final.odb`` and ``final.gds``, because the build folder
holds a copy of the routed database without the earlier stages of the flow.
The six check runs took 35 s on two threads. Verdict: PASS in func_a and
func_b, FAIL in scan at both corners on scan_en hold alone.

::

   views-check: func_a slow rst_core_n     inp  setup     1    5.149    5.133            -0.016  pass
   views-check: func_a slow scan_in        inp  setup     8    5.369    5.355    -0.018..-0.009  pass
   views-check: func_b slow rate_ack       inp  setup     1   11.468   11.454            -0.014  pass
   views-check: func_a slow clk_cfg_out    out  late      1    3.929    3.934             0.004  insertion
   views-check: func_a slow lite_rdata     out  hold     32    0.624    0.348    -0.280..-0.276  pass
   views-check: scan slow rst_core_n     inp  setup     1    0.204    0.191            -0.013  pass
   views-check: scan slow scan_en        inp  hold      1    0.900    1.337             0.437  FAIL
   views-check: func_a slow: PASS, 0 faults, 37 checks untimed in both, tolerance 10 ps
   views-check: func_b slow: PASS, 0 faults, 37 checks untimed in both, tolerance 10 ps
   views-check: scan slow: FAIL, 1 faults, 12 checks untimed in both, tolerance 10 ps
   views-check: scan fast: FAIL, 1 faults, 12 checks untimed in both, tolerance 10 ps
   views-check: FAIL on build/obv/views/lib in scan_slow scan_fast

Forwarded clock
---------------

The views of integration-be10b carry the arc to clk_cfg_out that the views
session merges from its second model. It clears the fault views_check_clk_cfg_out
of views-check-be10. The insertion of clk_cfg_out in the view is within 8 ps
of the block's, and the ``lite_`` output hold, 3.72 ns optimistic before, is
now up to 0.45 ns pessimistic. The block credits the clock reconvergence
pessimism between clk_cfg_out and the cfg registers, 0.275 ns on
lite_rdata[0] in func_a at the slow corner, which the view cannot.

Bounds that ignore clock latency
--------------------------------

The resets, rate_ack and scan_in are bounded with ``set_max_delay
-ignore_clock_latency``. The timing model folds the insertion of the capturing
register into the setup arc, so the bound at the chip, which drops clock
latency, still credited the register with that insertion. The views session now writes a third
model with ideal clocks (``unset_propagated_clock``) after the view and before
it deletes the cfg clocks for the forwarded arc. Its setup arcs hold the data
path and the setup time only. ``scripts/merge_pin_arcs.py`` takes new options
to replace arcs of given timing types and related pins, and checks that the
replaced and the new arcs are the same set. In func_a and func_b it replaces
every setup arc of rst_cfg_n, rst_core_n, rst_pix_n, rate_ack and scan_in, and
in scan the setup arcs of the resets to clk_core_a, clk_core_b, clk_pix_a and
clk_pix_b, whose bound runs from clk_scan. The rate_ack arc in func_a at the
slow corner rose from -0.816 to 1.338 ns at the sharpest edges.

The hold arcs stay as the first model wrote them. In func the views have none
at these ports, because the block cuts their hold, and both sessions leave the
hold untimed. In scan the resets' hold arcs to the functional clocks keep the
insertion. The chip cuts them as the block does, and the resets' hold to the
clk_scan registers agrees within 1 ps.

Before and after
----------------

View slack minus block slack in ns, worst port, slow corner (fast in
parentheses). The middle column is the same check on the views of
integration-be10b before this change.

.. list-table::
   :header-rows: 1

   * - Ports
     - views-check-be10
     - forwarded arc
     - views-check-be10b
   * - clk_cfg_out, func
     - no arc
     - +0.008 insertion
     - +0.008 insertion
   * - lite\_ outputs hold, func
     - +3.72 (+1.60)
     - -0.45 (-0.21)
     - -0.45 (-0.21)
   * - rst_* setup, all modes
     - +0.30 (+0.14)
     - +0.30 (+0.14)
     - -0.017 (-0.006)
   * - rate_ack and scan_in setup, func
     - +2.29 (+0.97)
     - +2.29 (+0.97)
     - -0.018 (-0.005)
   * - scan_en hold, scan
     - +0.44 (+0.17)
     - +0.44 (+0.17)
     - +0.44 (+0.17)
   * - Faults in func_a, func_b, scan (slow)
     - 56, 55, 4
     - 12, 12, 4
     - 0, 0, 1

The bad input ``CASE=views_check_fast_arc`` still fails on axi_arvalid,
besides scan_en::

   views_check_fast_arc: 4 delay tables of axi_arvalid scaled by 0.8 in build/obv/views-check-views_check_fast_arc/lib/obv_scan_slow.lib
   views-check: scan slow axi_arvalid    out  setup     1   20.750   21.636             0.885  FAIL
   views-check: scan slow: FAIL, 2 faults, 12 checks untimed in both, tolerance 10 ps

At the chip
-----------

``make integration THREADS=4`` on the new views passes, with the same worst
slack as integration-be10b (setup 0.203 ns, hold 0.044 ns).
``CASE=integration_open_pin`` fails in layout and in all six timing sessions,
and ``CASE=integration_missing_clock`` in scan at both corners. In func the
chip now reads these ports within 20 ps of the block, less on the chip's side
for the wire::

   integration: u_head0  func_a slow     rst    inp         3     5.131         -
   integration: u_head0  func_a slow     scan   inp         9      5.35         -
   integration: u_head0  func_a slow     rate   inp         1     6.321         -
   integration: u_head0  scan   slow     rst    inp         3     3.011     1.087

In scan the resets still read 3.01 ns where the block has 0.204 ns. Their
budget of 2.0 ns counts from the arrival of clk_scan at the block's reference
register (2.823 ns slow, 1.239 ns fast), and the chip's bound drops the latency
of chip_scan, which stands for that arrival. A copy of the chip's scan
constraints with the budget given as 2.0 ns plus that arrival, timed outside
the make target, read 0.188 ns (slow) and 3.298 ns (fast) against the block's
0.204 and 3.303 ns. With the view's latest register (3.067 and 1.428 ns) in
place of the arrival, it read -0.056 and 3.109 ns. The integration notes now
give the budget in that form (section Asynchronous inputs) and list the
check's own form under Open items. The chip constraints of the check were not
changed.

Open
----

scan_en hold in scan stays in signoff/pending (views_check_scan_en) with the
figures of views-check-be10, and views_check_clk_cfg_out and
views_check_ignore_latency are removed. The typical views were rebuilt with the
same merge but not checked. Sign-off was not run, since the block and its
constraints are unchanged.
