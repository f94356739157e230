Chip-top integration on the views of build/exp (integration-exp)
================================================================

``make integration VIEWS_DIR=build/exp/views THREADS=4`` on the hand-off views
that ``make views`` wrote from the routed layout in ``build/exp``. The views
were read as they stand. The check compared them with each other, placed two
blocks 302.4 um apart in a die of 6,979.20 x 2,362.50 um, fed both with
TopMetal2 straps at a pitch of 100 um per rail, routed the top and timed the
block ports in every mode at the slow and fast corners. Verdict: FAIL, in the timing of func_a and func_b at both corners,
for one reason only. Layout, views, scan timing and every slack pass.

::

   integration: 772 block signal pins, 0 unconnected
   integration: u_head0 VDD 47 TopMetal1 pin shapes fed, 0 not fed
   integration: 767 signal nets routed, 0 unrouted
   integration: 0 router violations
   integration: 0 wiring faults
   integration: 754 port budgets in the view, 0 differ at the chip
   integration: FAULT clk_cfg_out has no timing arc in .../obv_func_a_slow.lib,
                so the lite_ ports are timed against an estimate

The views agree with each other: the netlists, all nine Liberty views and the
three SDC views name the same 386 signal pins as the abstract, and the GDS has
the abstract's extent. The top routed 767 nets (313,917 um of wire, 1,500 vias)
with no violation left at the end of detailed routing. Global routing found 328
antenna violations on the long top nets and repaired them, with one diode among
the repairs, and the final antenna check finds none. Every TopMetal1 supply pin
shape of both blocks (47 VDD and 46 VSS each) has a via from a strap.

Slack at the block ports
------------------------

Setup and hold slack in ns, the worst of both heads. Inputs are checked at the
block pin and outputs at the chip port. The chip's registers are clocked at the
block's latest register insertion from the Liberty view (2.926 ns for
clk_core_a at the slow corner). The AXI4-Lite figures rest on that estimate for
clk_cfg_out and are marked with an asterisk.

.. list-table::
   :header-rows: 1
   :stub-columns: 1

   * - Mode, corner
     - AXI in
     - AXI out
     - tap in
     - flt out
     - lite in *
     - lite out *
     - Worst setup
     - Worst hold
   * - func_a slow
     - 0.061 / 1.023
     - 1.663 / 0.646
     - 2.087 / 0.780
     - 2.118 / 0.787
     - 1.409 / 0.675
     - 1.409 / 0.958
     - 0.061
     - 0.646
   * - func_a fast
     - 2.325 / 0.488
     - 3.508 / 0.114
     - 3.482 / 0.326
     - 4.225 / 0.227
     - 2.122 / 0.244
     - 2.122 / 0.361
     - 2.122
     - 0.114
   * - func_b slow
     - 2.780 / 0.954
     - 4.519 / 0.701
     - 4.997 / 0.697
     - 5.477 / 0.856
     - 3.154 / 0.607
     - 3.154 / 0.958
     - 2.780
     - 0.607
   * - func_b fast
     - 5.013 / 0.456
     - 6.399 / 0.138
     - 6.354 / 0.290
     - 7.632 / 0.256
     - 3.867 / 0.212
     - 3.867 / 0.361
     - 3.867
     - 0.138
   * - scan slow
     - 19.054 / 0.822
     - 19.883 / 0.844
     - 20.471 / 0.782
     - 19.655 / 0.769
     - 5.595 / 0.958
     - 5.595 / 0.958
     - 2.264 (clk_cfg_out)
     - 0.375 (clk_cfg_out)
   * - scan fast
     - 21.203 / 0.401
     - 21.840 / 0.197
     - 21.848 / 0.368
     - 21.796 / 0.179
     - 6.308 / 0.361
     - 6.308 / 0.361
     - 2.581 (clk_cfg_out)
     - 0.103 (clk_cfg_out)

The resets, rate_ack, rate_applied and the scan ports in the functional modes
have 2.0 ns or more. The tightest figure is head1's axi_rvalid in func_a at the
slow corner, whose pin faces the gap between the blocks:

::

   2.926    2.926   clock network delay (ideal)
   3.461    6.387 ^ input external delay
   0.154    6.541 ^ head1_axi_rvalid (in)
   0.037    6.578 ^ u_head1/axi_rvalid (obv)
   7.692    7.692   clock clk_core_a (rise edge)
   0.084    7.776   clock network delay (propagated)
  -0.230    7.546   clock uncertainty
  -0.906    6.639   library setup time
            0.061   slack (MET)

The block's SDC view counts the same budget from a register near the mean
clock arrival, which is earlier than the latest register. The driver and the
top wire take 0.19 ns, from a chip pin at the north die edge about 1.2 mm away,
which a real chip would not have.

Cause of the failure
--------------------

The Liberty views of func_a and func_b have no timing group on clk_cfg_out,
which their constraints define as a generated clock. The scan views, whose
constraints do not, carry a combinational arc from clk_scan to that pin. The AXI4-Lite budgets
count from clk_cfg_out at its pin, so the chip cannot place them in time from
the views. The check then times the chip's AXI4-Lite master on the core pin's
latest insertion and fails. Giving the Liberty views the delay from
clk_core_a and clk_core_b to clk_cfg_out is the fix, and it lies in the
views, not in the chip top.

Bad inputs
----------

Both cases fail where they should. With ``CASE=integration_open_pin`` the
layout step reports the open pin and its unrouted net, and every timing session
reports the pin as timed by the view but unconstrained at the chip. With
``CASE=integration_missing_clock`` the layout passes and both scan sessions
stop at the first query that finds nothing.

::

   integration: FAULT u_head1/rate_ack is unconnected
   integration: FAULT 1 nets unrouted: head1_rate_ack
   integration: FAULT u_head1/rate_ack has arcs in the view but no constraint at the chip
   Error: chip_scan.sdc, 4 integration: get_ports clk_scan matches nothing

Not checked
-----------

The block's SPEFs are checked only for their header and the GDS only for its
top cell and extent. Neither is read into a timing or DRC run at the chip. The
chip's clock trees are not built: the clock nets from the die edge are left out
of the timing, and the clocks reach the block pins over no wire. The TopMetal2
strap width (6 um) is a placeholder, and no IR drop is computed. The die-edge
pins and the wire to them stand in for the chip's logic. They load 248 of the
767 nets with more than the 20 fF that the block was timed with (up to 466 fF
at the nominal extraction), which the Liberty views then time. Nothing of the
process and temperature monitor was placed in the keep-out, and the straps
cross it. The hold figures of inputs and the setup figures of outputs are
optimistic by the spread between the latest register and the register that the
block's budget refers to, and the other two are pessimistic by the same amount.
