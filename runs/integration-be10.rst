Chip-top integration on the views of be10 (integration-be10)
============================================================

``make views`` then ``make integration THREADS=4`` in the clean checkout of
commit f2670e8, on the views of the routed layout of signoff-be10. The views
took 104 s. Verdict: FAIL, in func_a and func_b at both corners and in scan at
the fast corner.

::

   integration: view check passed
   integration: 772 block signal pins, 0 unconnected
   integration: 767 signal nets routed, 0 unrouted
   integration: 0 router violations
   integration: 0 wiring faults
   integration: 0 antenna violations
   integration: layout check passed
   integration: 754 port budgets in the view, 0 differ at the chip
   integration: FAULT clk_cfg_out has no timing arc in build/obv/views/lib/obv_func_a_slow.lib, so the lite_ ports are timed against an estimate
   integration: FAULT u_head1 axi input setup slack -0.343 ns in func_a slow
   integration: FAULT u_head0 clk output hold slack -0.024 ns in scan fast
   integration: FAULT u_head1 clk output hold slack -0.024 ns in scan fast
   integration: FAIL on build/obv/views in func_a_slow func_a_fast func_b_slow func_b_fast scan_fast

The views agree with each other and the top lays out and routes clean, as on
the views of exp. Three causes fail the timing:

* The func_a and func_b Liberty views still carry no arc to clk_cfg_out (see
  the integration notes, Open items). A copy of the model constraints with the
  forwarded clock as a plain output was tried on the views of exp and gave no
  arc either, because clk_cfg is defined at the cfg test mux and no data path
  reaches the port; it was not kept.
* The AXI inputs of the second head miss setup by 0.343 ns in func_a at the
  slow corner (0.182 ns to spare on the first head). The chip pins of the
  second head stand farther from its block, and the check clocks the chip's
  registers at the block's latest register insertion, which makes input setup
  pessimistic by the spread between that register and the one near the mean
  arrival that the budgets count from.
* In scan at the fast corner clk_cfg_out misses hold at the chip pin by
  0.024 ns, against the tester's 0 ns hold budget at the block pin plus the
  chip's wire.

These are open; none was changed in the block after this run.
