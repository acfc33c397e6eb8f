Runs
====

One row per run that decided something. WNS and TNS are setup at the slow
corner in mode ``func``; hold is at the fast corner. A dash means the stage
did not produce the figure.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold WNS (ns)
     - overflow
     - DRC count
     - core area (mm2)
     - record
   * - 005
     - Remove the clock buffers that moving the SRAM clocks left without load
     - GDS and the whole sign-off from a clean checkout, SIGNOFF PASS
     - 1.359
     - 0.000
     - 0.025
     - 0
     - 0
     - 3.001
     - unloaded clock buffers removed, whole sign-off again
   * - 004
     - Close test gaps found by another mutant draw
     - GDS and the whole sign-off from a clean checkout, SIGNOFF PASS
     - 1.428
     - 0.000
     - 0.026
     - 0
     - 0
     - 3.001
     - whole sign-off from a clean checkout
   * - 003
     - Add make signoff, point the sign-off at the routed design
     - GDS and the whole sign-off in both modes, SIGNOFF FAIL (record only)
     - 1.428
     - 0.000
     - 0.026
     - 0
     - 0
     - 3.001
     - first full pass to GDS and the whole sign-off
   * - 002
     - Set the noise table to 8 knots
     - detailed placement, ideal clocks
     - 0.776
     - 0.000
     - -
     - -
     - -
     - 3.002
     - first synthesis, knot count and placement
   * - 001
     - Route the placed design to prove pin access
     - detailed route without clock tree
     - -
     - -
     - -
     - 0
     - 0 (router)
     - 3.002
     - pin access on the rotated line macros
