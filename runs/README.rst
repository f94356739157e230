====
Runs
====

Each row is a run that decided something. The record of a run is the file of
its name in this folder. Slack figures are at the slow corner in mode func_a
unless a record says otherwise; an empty field means that the run did not reach
that stage.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Cells
     - Area (mm2)
   * - `trial-64 <trial-64.rst>`_
     - 1e989c1
     - synthesis
     -
     -
     -
     -
     -
     - 158,155
     - 2.44 cells
   * - `place-64 <place-64.rst>`_
     - 1538991 (working tree)
     - placement
     - -2.86
     -
     -
     -
     -
     - 113,898
     - 7.613 die
   * - `trial-64-gated <trial-64-gated.rst>`_
     - 8792e78
     - synthesis
     -
     -
     -
     -
     -
     - 113,697
     - 2.05 cells
   * - `trial-48 <trial-48.rst>`_
     - b3c11e4
     - floorplan
     -
     -
     -
     -
     -
     - 97,354
     - 6.988 die
