ECO stage on the committed flow (be4)
=====================================

be4 runs the committed flow of commit fbf6240 from synthesis to GDS with make on
8 threads, in build/obv. Synthesis, placement, the clock tree and routing are
those of be3 and give the same routed database; fbf6240 adds the ECO stage
(flow/eco.tcl) between routing and fill, and times every routed stage on the
routes extracted with the kit's rules and scaled to sign-off's corners (1.12 in
capacitance at the slow corner, 0.88 at the fast one). Each variant below
reruns only the ECO and final stages on be4's routed database, and each was
judged by ``signoff run signoff/obv.toml --only slack,electrical -j 4``.

The ECO repairs slew and capacitance, then setup and hold, on the extracted
routes, legalizes only the new and resized cells, and routes the touched nets
again. The router and the antenna check found nothing after any of them
(route-check: ``route_check_drc_eco 0 violations``).

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Cells touched
     - func_a setup (sign-off)
     - scan recovery (sign-off)
     - Hold (sign-off)
     - Slew and capacitance (sign-off)
   * - be3
     - no ECO (signoff-be3)
     -
     - -0.730 ns, 59 ends
     - -0.813 ns, 18 ends
     - -0.092 ns (scan)
     - 37 slew, 23 capacitance pins
   * - be4-eco1
     - ECO, margins 0.05 ns
     - 706
     - -0.562 ns, 53 ends
     - -0.813 ns
     - +0.013 ns
     - 1 slew pin (2.627 ns for 2.507), 1 capacitance pin (315.6 fF for 300)
   * - be4-eco2
     - 10% slew and capacitance margin
     - 726
     - not judged (the flow read hold -0.001 ns)
     -
     -
     -
   * - be4-eco3
     - hold margin 0.1 ns
     - 4,083
     - -0.423 ns, 26 ends
     - -0.813 ns
     - +0.013 ns
     - 2 capacitance pins (620.2 fF for 600, 308.7 fF for 300)
   * - be4-eco4
     - the kit's layer resistance in extraction, 20% slew and capacitance
       margin (commit 851fc6e, first round)
     - 4,536
     - not judged (the flow read hold -0.098 ns into an SRAM address)
     -
     -
     -
   * - be4-eco5
     - a second ECO round on be4-eco4 (commit 851fc6e)
     - 3,861
     - -0.458 ns, 26 ends
     - -0.814 ns
     - +0.114 ns
     - none

Sign-off's report on be4-eco5, the ECO stage as committed in 851fc6e:

::

   FAIL  electrical   28 of 29 items passed
         fail pending/*: nothing fails under the pending row obv:electrical:*: remove the row
   FAIL  slack        61 of 64 items passed
         fail pending/hold/scan/*: nothing fails under the pending row obv:slack:hold/scan/*: remove the row
         fail setup/func_a/slow_1p08V_125C: -0.45783 ns, u_regs.g_layer[1].applied_q[98]$_DFF_PN0_/Q
              to u_fetch.u_tracker.axi_araddr[31]$_DFF_PN0_/D; 26 of 43616 endpoints miss, by 7.655 ns in all
         fail recovery/scan/slow_1p08V_125C: -0.81386 ns, rst_core_n to
              u_clocks.u_clkmux_core.u_release_b.sync_q[1]$_DFF_PP0_/RESET_B; 18 of 13881 endpoints miss
   figures: period_ns=7.692 setup_slack_ns=-0.81386 hold_slack_ns=0.11443

The two pending rows that it names were removed. Sign-off's report on be4-eco3:

::

   OPEN  electrical   25 of 28 items passed
         fail capacitance/func_a/slow_1p08V_125C: 2 pins over; worst max_cap40839/X 620.2 fF (at most 600)
   FAIL  slack        61 of 64 items passed
         fail setup/func_a/slow_1p08V_125C: -0.42273 ns, u_regs.g_layer[3].applied_q[1]$_DFF_PN0_/Q
              to g_layer[3].u_scaler.u_pair_gate.u_cell/GATE; 26 of 43616 endpoints miss, by 7.375 ns in all
         fail recovery/scan/slow_1p08V_125C: -0.81308 ns, rst_core_n to
              u_clocks.u_clkmux_core.u_release_b.sync_q[1]$_DFF_PP0_/RESET_B; 18 of 13881 endpoints miss
   figures: period_ns=7.692 setup_slack_ns=-0.81308 hold_slack_ns=0.013316

The ECO closes the hold misses of scan, and slew and capacitance but for the
new repair buffers themselves, which the repair sizes on estimated wires: the
later runs keep 20% off both limits. In be4-eco4 the first round upsized a
driver (rebuffer15233, sg13g2_buf_2 to sg13g2_buf_4) on a path into
u_linebuf.u_l2_b1's address, which lost 0.28 ns of hold that the repair's
estimate did not show. A second round on the extracted routes repaired it, and
make now runs two rounds (eco1.odb, then eco.odb). The remaining func_a misses start at the
applied layer registers of u_regs (clk_cfg) and end in the fetch unit and the
scalers (clk_core_a). They are not the frame_start paths of be3, which the ECO
repaired: the cfg tree reaches the applied registers 3.56 ns after clk_core_a's
pin and the core tree reaches the scaler's clock gate after 1.76 ns, so these
one-cycle paths lose 1.8 ns to the skew between the two trees. Their fix is the cfg tree's insertion, not the ECO. The scan
recovery misses are unchanged, since the ECO's setup repair does not reach
recovery ends.

What these runs did not check: the variants were judged only by slack and
electrical, on be3's placement and tree; the rest of sign-off stands as in
signoff-be3.

The correlation of the flow's timing with sign-off's on be4-eco3 is in
correlation-be4.

.. image:: be4.png
   :width: 600

The picture is be4's routed database before the ECO; the ECO's buffers sit
beside the pins that they drive and do not show at this scale.
