Run 004: whole sign-off from a clean checkout
=============================================

``make signoff`` was run in a fresh clone of commit ``Close test gaps found
by another mutant draw`` with an empty build folder and an empty ``HOME``. It
rebuilt the design from the RTL to GDS and ran the whole sign-off and the
project's own checks. It took 28.8 minutes on 4 threads.

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 260 s
   PASS  crossings    5 of 5 items passed, 378 s
   PASS  lvs          11 of 11 items passed, 471 s
   PASS  slack        42 of 42 items passed, 691 s
   PASS  rtl          7 of 7 items passed, 870 s
   PASS  bench        16 of 16 items passed, 1277 s
   PASS  coverage     6 of 6 items passed, 1277 s
   PASS  ir           2 of 2 items passed, 1332 s
   PASS  gatesim      24 of 24 items passed, 1522 s
   PASS  mutants      2 of 2 items passed, 1628 s
   PASS  drc          3 of 3 items passed, 1629 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS parrotlet_hdr: 30 passed; not applicable: frozen, rebuilt, levels, faults

The layout came out the same as in run 003, figure for figure, so the flow
repeats exactly from a clean checkout. Against run 003, the bench has a
twelfth run in test mode, and coverage rose to 100% of lines and branches
outside the excluded clamps. The record check compared 17 figures with
``runs/signoff.csv`` and found each within its tolerance.

The project's own checks in the same ``make signoff`` all passed: the
floorplan and scan targets on the final DEF (eight of eight), the scan shift
through all eight chains and the failure on its bad input, the four-state
reset check at two seeds and the failure on its bad input, and the clock
report.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, slow corner
     - 1.428 ns
   * - hold slack, fast corner
     - 0.026 ns
   * - power at the workload's activity
     - 54.3 mW
   * - static drop
     - 0.16% (1.9 mV)
   * - logic cells
     - 31,709
   * - die
     - 2,219.52 x 1,387.26 um, 3.079 mm2
   * - utilization, routed
     - 53.8%
   * - clock skew, latency
     - 0.198 ns, 1.520 ns
   * - mutants caught
     - 29 of 30, 20 of 20 in control logic

What the run did not look at is listed in run 003 and in the README's
status; none of it changed.
