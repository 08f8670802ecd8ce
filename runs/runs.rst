Runs
====

One row a run that decided something. Slacks are in ns at the slow corner
(hold at the fast corner), from the flow's own timing report at the stage
reached; cell area excludes macros. A dash means the stage does not give
the figure.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS
     - TNS
     - hold WNS
     - overflow
     - DRC
     - cells
     - record
   * - 001
     - bb_band
     - synthesis, TAPS 8
     - 
     - 
     - 
     - 
     - 
     - 27,596
     - 001-cell-count.rst
   * - 001
     - bb_band
     - synthesis, TAPS 6
     - 
     - 
     - 
     - 
     - 
     - 24,445
     - 001-cell-count.rst
   * - 001
     - scafell_bb
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 17,639
     - 001-cell-count.rst
   * - 002
     - bb_band
     - global placement
     - +1.207
     - 0.000
     - 
     - 
     - 
     - 24,445
     - 002-first-placement.rst
   * - 002
     - scafell_bb
     - global placement
     - -2.804
     - 
     - 
     - 
     - 
     - 17,639
     - 002-first-placement.rst
   * - 003
     - scafell_bb
     - global placement
     - +0.267
     - 0.000
     - 
     - 
     - 
     - 
     - 002-first-placement.rst
   * - 003
     - scafell_bb
     - RTL simulation
     - 
     - 
     - 
     - 
     - 
     - 
     - 003-bench-and-checks.rst
