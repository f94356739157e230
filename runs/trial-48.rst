========
trial-48
========

NUM_REGIONS lowered to 48 so that the die fits the 7 mm2 outline at 62%
utilization, as the specification's sizing rule asks.

.. code-block:: text

   unit           cells    w/o buffers     area um2
   u_fetch         8587           8229       204381
   u_linebuf        828            828      1840986
   u_scaler       23158          22315       364964
   u_pred         11041          10908       138635
   u_fifo           551            456       312557
   u_checker      47314          44217       905498
   u_regs          3045           2835        93942
   total          97354          92323      3896056

   floorplan: die 3237.57 x 2158.38 um (6.988 mm2), core 3216.96 x 2135.70 um

A region costs about 18,900 um2 of cells and 3,000 um2 more after scan
replacement, which moves the die by about 0.035 mm2, so a 49th region would
take it past 7 mm2. The die has 0.012 mm2 of headroom: any RTL change that adds
cells must be paid for elsewhere.

Not yet run on this netlist: placement timing and global route.
