========
place-64
========

The first run of the layout flow at full size: scan replacement, floorplan,
grid and placement with eight stitched chains, at 64 regions. It ran on the
working tree after commit 1538991, with the register clock gates in and the
front-end and region gates still being written, so its netlist (113,898 cells)
is close to but not the same as trial-64-gated.

The floorplan sized the 3:2 die at 3,379.32 x 2,252.88 um for 61.96%
utilization with the scan-inserted netlist, 0.61 mm2 over the 7 mm2 outline.
The floorplan check passed every rule but the die area. Placed timing at the
slow corner with ideal clocks:

.. code-block:: text

   func_a   clk_core_a     -2.86 ns (17 endpoints)
   func_a   recovery       -0.35 ns (72 endpoints, core reset nets)
   func_b   clk_core_b     +2.11 ns
   scan     asynchronous  -11.5 ns (18 endpoints)

The func_a paths run from the applied-configuration registers in u_regs to the
scalers through small gates on long wires; placement had run repair_design only.
The scan-mode paths ran from the port resets, which had a 16 ns tester input
delay, into the clock-mux flops under a 7.692 ns bound; the scan constraints now
give the port resets a 2 ns input delay, because the tester sets them at the
start of a scan cycle.

.. image:: place-64.png
   :width: 600

Decisions: lower NUM_REGIONS until the die fits (trial-48), and add timing
repair after placement.
