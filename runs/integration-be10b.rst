Chip-top integration on the views of be10, second pass (integration-be10b)
===========================================================================

``make views`` then ``make integration THREADS=4`` on the routed layout of
signoff-be10 (``final.odb``, ``final.gds`` and the SPEFs of that run, copied),
in a working tree on commit 377c4e3 with the changes below. The views took
156 s and the check 7 s. Verdict: PASS. The two bad inputs fail as they must
(``CASE=integration_open_pin`` in layout and in every timing session,
``CASE=integration_missing_clock`` in scan at both corners).

::

   integration: 762 chip pins placed 20.0 um beside their block pins
   integration: 767 signal nets routed, 0 unrouted
   integration: 0 router violations
   integration: layout check passed
   integration: func_a slow chip_core at 2.969 ns, the latest register of clk_core_a
   integration: func_a slow u_head0/clk_cfg_out forwarded at head0_clk_cfg at 3.770 ns, late rise
   integration: u_head1  func_a slow     axi    inp       133     0.203     1.071
   integration: u_head0  func_a fast     lite   out        41     2.143     0.112
   integration: scan fast u_head0/clk_cfg_out forwarded at head0_clk_cfg at 1.479 ns, late rise
   integration: 2 budgets of obv_scan.sdc left out on the forwarded clock pins clk_cfg_out
   integration: u_head0  scan   fast     flt    out        49    22.294     0.044
   integration: PASS on build/obv/views

The first pass (integration-be10) failed on three faults. None of them was in
the block.

Forwarded clock without an arc
------------------------------

In func_a and func_b the constraints define clk_cfg at the cfg test mux and
clk_cfg_out as a generated clock on the port, so the timing model finds no data
path to clk_cfg_out and writes no arc there. A model with clk_cfg_out as a plain
output and clk_cfg kept was tried again and still gave none. The views session
now writes a second model after the first, with clk_cfg and clk_cfg_out deleted
and an output delay on clk_cfg_out against the core source. The divider flop
then launches data, and the model has a ``rising_edge`` arc from clk_core_a (or
clk_core_b) to clk_cfg_out. ``scripts/merge_pin_arcs.py`` merges it, with its
four table templates under new names, into the view. The rest of every view is
unchanged. The path in func_a at the slow corner::

   0.841    0.841   clock network delay (propagated)
   0.354    1.195 v u_clocks.clkdiv_q$_DFF_PN0_/Q (sg13g2_dfrbpq_1)
   0.297    1.493 v u_clocks.u_test_cfg.u_cell/X (sg13g2_mux2_2)
   0.627    3.654 v clk_cfg_out_delay/X (sg13g2_dlygate4sd3_1)
   0.196    3.850 v output34849/X (sg13g2_buf_1)
            3.851   data arrival time

The chip constraints put a generated clock on each instance's clk_cfg_out pin
(divided by two from the core pin in the functional modes, by one from
clk_scan in scan) and the ``lite_`` budgets on it. Its latency at the pin is
3.770 ns (slow) and 1.633 ns (fast) in func_a, and 3.871 ns and 1.680 ns in
func_b. The check had used 2.969 ns and 1.333 ns, the latest core register.
The ``lite_`` output hold at the fast corner fell from 0.358 ns against that
estimate to 0.112 ns against the real clock.

AXI input setup of the second head
----------------------------------

The failing path and its twin on the first head differ only between the chip
pin and the block pin. Both start from chip_core at 2.969 ns with the budget
of 3.461 ns.

.. list-table:: axi_rvalid in func_a at the slow corner
   :header-rows: 1

   * - Head
     - Net (pF)
     - Slew at the block pin (ns)
     - Pin to block pin (ns)
     - Setup in the view (ns)
     - Slack (ns)
   * - 1
     - 0.291
     - 0.510
     - 0.395
     - 1.062
     - -0.343
   * - 0
     - 0.027
     - 0.066
     - 0.037
     - 0.896
     - 0.182

The chip pins stood at the die edge. The AXI pins of the east block face the
gap between the blocks, and their wires ran 1.1 to 1.3 mm to the south edge
(1.2 mm for the tap pins of the west block, which face the gap too). A
sg13g2_buf_4 on 0.29 pF is slow to switch, and the slower edge at the block pin
also raises the view's setup time, so the wire cost 0.525 ns in all. The
integration notes ask for a driver of that strength near the pin, so the fault
was in the chip floorplan. Each chip pin that serves one block pin is now
placed 20 um outside the block edge, on the block pin's layer and track, and
the five shared clock pins stay at the die edge. Both heads then read 0.203 ns
(0.018 pF, 0.053 ns slew, setup 0.888 ns).

The latency of the chip's registers is common to both heads and was left as
it is. The check clocks them at the block's latest register (2.969 ns), which
is the only point of the register window that the Liberty view gives. The
budgets count from the mean arrival, which a separate session on the routed
block (the sign-off helper's ``mean_clock_arrival`` with the model constraints)
puts at 2.360 ns. Input setup and output hold are pessimistic by that spread,
and input hold and output setup optimistic by it.

.. list-table:: Latest register (Liberty view) and mean arrival (ns)
   :header-rows: 1

   * - Mode, corner
     - core latest
     - core mean
     - pixel latest
     - pixel mean
   * - func_a slow
     - 2.969
     - 2.360
     - 2.484
     - 2.333
   * - func_a fast
     - 1.333
     - 1.030
     - 1.071
     - 0.994
   * - func_b slow
     - 3.005
     - 2.395
     - 2.516
     - 2.365
   * - func_b fast
     - 1.349
     - 1.045
     - 1.086
     - 1.008
   * - scan slow (clk_scan)
     - 3.067
     - 2.602
     -
     -
   * - scan fast (clk_scan)
     - 1.428
     - 1.140
     -
     -

Shifted by these spreads, the smallest optimistic slack of the check becomes
0.179 ns (AXI input hold, func_b fast), so no slack would turn negative.

Hold of clk_cfg_out in scan
---------------------------

The scan constraints list clk_cfg_out among the outputs that the tester
samples, with a budget of 16 ns and 0 ns against clk_scan, and the scan view
has a combinational arc from clk_scan to the pin. The chip copied that. At the
fast corner the forwarded rising edge reached the chip pin at 1.454 ns, and the
hold requirement stood at the tester's clock (1.428 ns, the latest scan
register) plus 0.050 ns of uncertainty::

   1.454   clock network delay
   1.454 ^ head0_clk_cfg_out (out)
   1.428   clock network delay (ideal)
   0.050   clock uncertainty
  -0.024   slack (VIOLATED)

Both sides are the same clk_scan edge, so the check only compares the insertion
of the forwarded clock with that of the scan registers. It is not a check of a
forwarded clock. The chip clocks its AXI4-Lite master from clk_cfg_out in test
mode as in the functional modes, nothing samples the pin, and the interface
specification counts the ``lite_`` budgets from clk_cfg_out at its pin. The
chip's scan constraints now give the pin a generated clock from clk_scan and put
the ``lite_`` budgets on it, and the timing script leaves the view's two
clk_cfg_out budgets out of the comparison and prints that it does. The
``lite_`` hold at the fast corner is 0.291 ns on inputs and 0.153 ns on outputs.

Before and after
----------------

Worst slack of both heads in ns.

.. list-table::
   :header-rows: 1

   * - Check
     - integration-be10
     - integration-be10b
   * - AXI input setup, func_a slow, head 1 / head 0
     - -0.343 / 0.182
     - 0.203 / 0.203
   * - tap input setup, func_a slow, head 0 / head 1
     - 2.208 / 2.666
     - 2.686 / 2.686
   * - ``lite_`` output hold, func_a fast
     - 0.358 (estimate)
     - 0.112
   * - clk_cfg_out hold, scan fast
     - -0.024
     - not a data check
   * - flt output hold, scan fast, head 0 / head 1
     - 0.125 / 0.057
     - 0.044 / 0.044
   * - Worst setup / hold over the check
     - -0.343 / -0.024
     - 0.203 / 0.044

The output hold in scan fell where a head lost its long wire, because the short
wire no longer delays the data at the chip pin. It stays pessimistic by 0.288 ns
against the mean arrival.

Open
----

The views still give no mean arrival, so the check balances the chip's
registers to the latest register. The block's own scan constraints still time
clk_cfg_out as tester data, which its sign-off passes against the mean arrival.
Sign-off was not run, since the block and its constraints are unchanged.
