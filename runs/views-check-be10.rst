Liberty views against the block on be10 (views-check-be10)
==========================================================

``make views-check THREADS=2`` in the working tree of commit 377c4e3, on the
routed database, SPEFs and Liberty views of be10 as ``make views`` wrote them.
The constraints are those of f2670e8, from which be10 was built. The six runs
(func_a, func_b and scan at the slow and fast corners) took 41 s on two
threads. Verdict: FAIL in all six.

::

   views-check: func_a slow axi_rdata      inp  setup   128    2.334    2.337             0.003  pass
   views-check: func_a slow axi_arvalid    out  setup     1    2.436    2.273            -0.163  pass
   views-check: func_a slow clk_cfg_out    out  late      1    3.929        -                 -  FAIL
   views-check: func_a slow lite_rdata     out  hold     32    0.624    4.282      3.653..3.658  FAIL
   views-check: func_a slow rst_core_n     inp  setup     1    5.149    5.436             0.287  FAIL
   views-check: func_a slow scan_in        inp  setup     8    5.369    7.575      2.149..2.245  FAIL
   views-check: func_a slow rate_applied   out  setup     1    6.571    4.095            -2.476  pass
   views-check: scan slow scan_en        inp  hold      1    0.900    1.337             0.437  FAIL
   views-check: func_a slow: FAIL, 56 faults, 37 checks untimed in both, tolerance 10 ps
   views-check: func_b slow: FAIL, 55 faults, 37 checks untimed in both, tolerance 10 ps
   views-check: scan slow: FAIL, 4 faults, 12 checks untimed in both, tolerance 10 ps
   views-check: FAIL on build/obv/views/lib in func_a_slow func_a_fast func_b_slow func_b_fast scan_slow scan_fast

The AXI4 and scanout tap inputs agree with the block within 7 ps in every mode,
so the views hold the input checks well. The views fail for three causes:

* clk_cfg_out has no arc in the func views, as the integration notes list
  under Open items. Without its latency the budgets of the ``lite_`` outputs
  count from an edge 3.5 to 4.0 ns early at the slow corner, which makes their
  hold up to 3.72 ns optimistic (1.60 ns at the fast corner).
* The resets, rate_ack and scan_in are bounded with ``set_max_delay
  -ignore_clock_latency``. The view has folded the capture flop's insertion into
  its setup arc, which the bound can no longer take out, so the view is
  optimistic by that insertion: 0.29 to 0.30 ns at the clock-mux synchronizers
  and up to 2.29 ns at registers deep in the trees.
* scan_en in scan carries its whole net as a 0.74 pF pin capacitance. The
  buf_4 driver that the constraints assume takes 0.66 ns into that load and
  0.22 ns into the routed net, so scan_en hold is 0.44 ns optimistic.

The view is pessimistic on the outputs whose budgets count from a register
(up to 0.22 ns, the clock reconvergence credit that only the block can
take), on rate_applied and scan_out in func (up to 3.20 ns, the launch tree in
the arc that the ``-to`` bound would leave out) and on the ``lite_`` ports in
func. The integration notes give the whole table (section Liberty views
against the block).

The check was run once more on a bad input, ``CASE=views_check_fast_arc``,
which scales the clock-to-output delays of axi_arvalid in the slow scan view
to 80%. It ran the scan slow view alone in 5 s and failed on that port, besides
the four faults that the scan view has anyway::

   views_check_fast_arc: 4 delay tables of axi_arvalid scaled by 0.8 in build/obv/views-check-views_check_fast_arc/lib/obv_scan_slow.lib
   views-check: scan slow axi_arvalid    out  setup     1   20.750   21.636             0.885  FAIL
   views-check: scan slow: FAIL, 5 faults, 12 checks untimed in both, tolerance 10 ps

.. list-table::
   :header-rows: 1

   * - scan, slow corner
     - axi_arvalid setup, view minus block (ns)
     - Faults
   * - be10 views
     - -0.022
     - 4
   * - views_check_fast_arc
     - +0.885
     - 5

Nothing was changed in the views or the block after this run. The typical
views were not checked, and the clock tree paths of the views are reported but
not checked. Untimed in both sessions were lite_araddr[1:0], lite_awaddr[1:0],
tap_hsync and test_mode, in func also clk_scan and scan_en, and the hold of
every port with a ``set_false_path -hold``.
