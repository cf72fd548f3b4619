Runs
====

One row for each run that decided something. Timing is at the SS corner in the
``func`` mode, in ps. Placement figures use ideal clocks and estimated
parasitics. A dash means that the stage was not reached.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS
     - TNS
     - Hold WNS
     - Overflow
     - DRC count
     - Area (um2)
     - Record
   * - P1
     - fc36a88
     - global placement
     - +0.5
     - 0
     - -
     - -
     - -
     - 20,130 (cells and SRAMs, die 217.8 x 145.3 um)
     - First placement
   * - P2
     - affd8b6
     - global placement
     - +0.6
     - 0
     - -
     - -
     - -
     - 20,188 (die 218.2 x 145.5 um)
     - First placement, second run

The protocol model runs have their own record (Protocol models), and so do
the bench and mutant runs (Testbench and mutants).
