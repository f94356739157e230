========
trial-64
========

The first synthesis of the whole design at the planned 64 regions, with the
slow-corner library, the technology LEF for wire estimates and registers kept by
name.

.. code-block:: text

   unit           cells    w/o buffers     area um2
   u_fetch        14270          12918       252435
   u_scaler       30736          28988       449989
   u_pred         11237          11048       140483
   u_checker      88406          81156      1416984
   u_regs          7333           6717       127170
   total         158155         146252      4591024

The netlist held 24,637 flip-flops, 32,111 a22oi_1 and 28,801 inv_1 cells.
SG13G2 has no flip-flop with an enable, so each register that loads under an
enable paid for an AND-OR hold multiplexer and an inverter, about 16 um2 a bit.
The cells came to about 2.44 mm2 before scan replacement, which adds about
14.5 um2 a flip-flop. A 7 mm2 die at 62% utilization leaves about 2.07 mm2 for
cells with scan, so the design was about 0.7 mm2 over.

Synthesis keeps registers by name for the equivalence checks, and with that
policy it infers no clock gates (a run with clock gating requested reported that
no enable could be taken). The fix was to instantiate clock gates through
obv_clock_gate in the RTL on every register bank that loads under an enable,
with scan_en as their test enable. See trial-64-gated.
