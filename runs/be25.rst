Scan-enable slew mended in the last ECO round (be25)
=====================================================

Run be25 is be24 (runs/be24.rst) up to its second ECO round, with the last
ECO round and the final stage run again by the flow of commit ecf2605. make
held the earlier stages with -o; their inputs did not change. It mends the
one miss of signoff-be24.

.. image:: be25.png
   :width: 480

The miss
--------

Sign-off failed be24 on slew: fanout_tree_buf_2981/A and
fanout_tree_buf_2983/A reached 2.916 and 2.888 ns at the slow corner against
2.507 ns. Both are loads of fanout_tree_net_3013, a net of the scan-enable
tree, which the flow keeps as placement built it, so that repair passes it by.
On be24 the router led that net 7.9 mm round the south SRAM row (5.0 mm on
be23), and the flow's last ECO round listed both pins as slew violators
without mending them. Timed on be24's extracted wires, an sg13g2_buf_16 in
place of the net's sg13g2_buf_8 driver still left 2.64 ns.

Mend
----

The last ECO round now opens each kept net that has a slew violator on the
extracted wires to repair_design, and keeps it again after. On be24's second
round it opened fanout_tree_net_3013 (0.42 ns over); repair_design inserted
two sg13g2_buf_2 (load_slew48759 and load_slew48760) on it and sized
rebuffer24328 from sg13g2_buf_1 to sg13g2_buf_2 for a capacitance violation
of its own margin. The round changed 14 cells and routed 31 nets again, where
be24's last round changed 6 and 13; fanout_tree_net_3013 now takes 2.25 mm.
The flow's timer on the final database finds no slew or capacitance violator.

Results on be25
---------------

Flow's final timing: func_a setup +0.154 ns at the slow corner, hold
+0.107 ns at the fast corner. No router or antenna violation.

Clock report on sign-off's parasitics (make clock-report): every tree within
3.0 ns and 0.6 ns of skew in every mode at both corners, as on be24; the only
changes are the core tree's latest sink in func_a at the slow corner
(2.874 ns, be24 2.875) and the pixel tree's skew at the slow corner (0.327 ns,
be24 0.328). Latest sink 2.967 ns (pixel, func_b, slow). From the route stage
to the final database 55 clock nets grew by more than 1 fF, the largest by
4.2 fF, and no signal wire runs on the track next to a clock wire on Metal3,
Metal4 or Metal5.

make clock-duty gives be24's figures at both corners: -3.6, +2.7, -5.1 and
+20.6 ps on clk_core, clk_pix, clk_cfg and clk_cfg_out at the slow corner,
-3.0, -0.6, +1.4 and +13.6 ps at the fast one.

Gate-level mode switch (make mode-switch-gate), shortest phases in ns, against
be23's listed figures:

.. list-table::
   :header-rows: 1

   * - Clock
     - be23 slow
     - be25 slow
     - be23 fast
     - be25 fast
   * - clk_core
     - 3.843
     - 3.845
     - 3.844
     - 3.844
   * - clk_pix
     - 4.627
     - **4.625**
     - 4.628
     - 4.629 (no short phase)
   * - clk_cfg
     - 7.688
     - **7.687**
     - 7.690
     - 7.691
   * - clk_cfg_out
     - 7.672
     - 7.673
     - 7.684
     - **7.677**

These are be24's phases; runs/be24.rst shows that the simulator rounds each
delay to 1 ps and what a probe with 1 fs precision gave. No fault, and the
gate check passed at both corners.
