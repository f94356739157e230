==============
trial-64-gated
==============

The design at 64 regions with clock gates instantiated through obv_clock_gate
in the registers, the front end and the region engines, synthesized as in
trial-64.

.. list-table::
   :header-rows: 1

   * - Unit
     - trial-64 cells
     - trial-64-gated cells
     - trial-64 um2
     - trial-64-gated um2
   * - u_fetch
     - 14,270
     - 8,461
     - 252,435
     - 202,928
   * - u_scaler (four)
     - 30,736
     - 23,192
     - 449,989
     - 365,952
   * - u_checker
     - 88,406
     - 63,704
     - 1,416,984
     - 1,211,601
   * - u_regs
     - 7,333
     - 3,014
     - 127,170
     - 93,753
   * - total
     - 158,155
     - 113,697
     - 4,591,024
     - 4,202,857

The netlist holds 702 clock gates. The cells, without the 2.15 mm2 of macros,
came to about 2.05 mm2 before scan replacement, which still left the die over
7 mm2 at 62% utilization (place-64 measured 7.613 mm2 on a nearly equal
netlist). Decision: lower NUM_REGIONS (trial-48).
