Flow against sign-off timing on the release 1.4 layout (correlation-be14)
=========================================================================

The flow's routed timing was compared endpoint by endpoint with sign-off's on
be14, the layout of release 1.4. scripts/correlate_timing.tcl times the
routed database as the flow's ECO and final stages do (read_routed_modes in
flow/settings.tcl) and writes every endpoint within 1.5 ns of zero;
scripts/correlate_timing.py matches them with the slack rows of the
signoff-be14 run's timer tables for the endpoints that sign-off finds within
0.5 ns. A negative difference means that the flow is the more pessimistic of
the two. Both sessions read the same final database of be14; only the flow's
extraction differs.

Before: the flow's extraction as be14 was built (commit 34541c3), the layout
tool's own extractor with the kit's rules and layer values::

   scene         check    ends  flow worst  sign-off  mean diff   lowest  highest
   func_a_fast   min     34469       0.113     0.113     +0.000   -0.062   +0.019
   func_a_slow   max        12       0.178     0.135     +0.039   -0.082   +0.098
   func_b_fast   min     34469       0.113     0.113     +0.000   -0.062   +0.019
   scan_fast     min     34632       0.113     0.068     +0.001   -0.109   +0.064
   scan_slow     max        14       0.259     0.274     -0.015   -0.017   -0.013

After: OpenROAD's extractor on the stage's DEF, with the same rules, as
sign-off extracts (flow/extract_routed.tcl)::

   scene         check    ends  flow worst  sign-off  mean diff   lowest  highest
   func_a_fast   min     34469       0.113     0.113     -0.000   -0.060   +0.016
   func_a_slow   max        12       0.131     0.135     -0.001   -0.004   +0.003
   func_b_fast   min     34469       0.113     0.113     -0.000   -0.060   +0.016
   scan_fast     min     34632       0.113     0.068     +0.000   -0.098   +0.055
   scan_slow     max        14       0.284     0.274     +0.007   +0.006   +0.010

func_b's setup ends all lie beyond 0.5 ns in sign-off, so no row compares
them. Ten of the twelve func_a setup ends within 0.5 ns are the pixel
register space's reads into u_checker.pr_rdata (the others are
u_pred.u_blend.s4_acc[71] and u_fifo.fifo_free[10]); with the change the flow
reads all twelve within 4 ps of sign-off, where it read them up to 0.098 ns
more optimistic before (0.133 ns on be13).

What remains, by class:

* setup: within 0.010 ns either way in func_a and scan;
* hold in func_a and func_b at the fast corner: the flow is up to 0.060 ns
  more pessimistic and up to 0.016 ns more optimistic;
* hold in scan at the fast corner: the flow is up to 0.098 ns more
  pessimistic and up to 0.055 ns more optimistic. The optimistic ends are the
  applied configuration copies' loads in the cfg domain (for example
  u_regs.g_layer[2].g_word[4].u_word.g_lane[2].g_gated.lane_q[0], 0.122 ns in
  the flow and 0.068 ns in sign-off), paths between the core and cfg trees
  under clk_scan. The extraction moves them by 1 ps, so the spread lies in
  the clock latency, which the flow reads with every mode and corner loaded
  in one session and sign-off with one corner at a time. This was not traced
  further.

The sessions ran on commit 34541c3's flow (before) and on the flow of commit
9f435dd, which changed the extraction (after), at four threads, reading
the timer tables of signoff-be14's second sign-off check.
