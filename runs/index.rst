Runs
====

One row per run that decided something. WNS and TNS are setup at the slow
corner in mode ``func``; hold is the worst over both modes at the fast
corner. A dash means the stage did not produce the figure.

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
   * - 022
     - Record the sign-off figures of all six configurations on the layouts of the mended RTL (1ad5d80)
     - GDS, ECO 1 and the whole sign-off with --record, built in the main working copy
     - 0.730, 0.516, 0.922; ECOs 0.730, 0.504, 0.922
     - 0.000
     - 0.054, 0.048, 0.078
     - 0
     - 0
     - 3.001, 2.405
     - SIGNOFF PASS for both grades and their ECOs; compact open on power (40.81 mW); 120 MHz spare reach 176.5 um for one cell
   * - 021
     - Record the compact derivative's sign-off figures at placement density 0.80 (6a30cbe)
     - release run of the three variants and their ECOs from a clean clone, to the end
     - 0.840, 0.588, 0.782; ECOs 0.842, 0.589, 0.788
     - 0.000
     - 0.054, 0.070, 0.071
     - 0
     - 0
     - 3.001, 2.405
     - SIGNOFF PASS for all six configurations; the compact ECO's hold trial fails (no clock net moved without the hold); not a release
   * - 020
     - Place the compact derivative's cells at density 0.80 in place of 0.62 (dedc7c8)
     - GDS of the compact derivative at four densities, its built layout and ECO 1 with its clock nets held, sign-off of both with --record
     - 0.782; ECO 0.788
     - 0.000
     - 0.071; ECO 0.072
     - 0
     - 0
     - 2.405
     - compact derivative: power 40.536 mW, 40.565 after ECO 1, within the locked 40.8 mW; both failed only on the pending row that no longer covered a failure, which was removed
   * - 019
     - Pass the global route stage's congestion report path as a list (446ac20)
     - release run of the three variants and their ECOs from a clean clone, to the end
     - 0.840, 0.588, 0.988; ECOs 0.842, 0.589, 0.988
     - 0.000
     - 0.054, 0.070, 0.055
     - 0
     - 0
     - 3.001, 2.405
     - SIGNOFF PASS for both grades and their ECOs; the compact configurations fail on their power goal alone; not a release
   * - 018
     - Give the compact derivative power-aware placement and repair (94e1c79)
     - GDS of the compact derivative and of ECO 1 with its clock nets held, 20 attempts at power, sign-off of both with --record, every project check
     - 0.988; ECO 0.988
     - 0.000
     - 0.055; ECO 0.055
     - 0
     - 0
     - 2.405
     - compact derivative: every check but the power goal (40.98 mW, 41.02 after ECO 1, against 40.8)
   * - 017
     - Record run 016 (5054066)
     - release run of three variants, stopped before the ECO sign-offs; SIGNOFF PASS for both grades' bases, FAIL for the compact base on power
     - 0.840 (120 MHz), 0.588 (140 MHz), 1.129 (compact)
     - 0.000
     - 0.054, 0.070, 0.082
     - 0
     - 0
     - 3.001, 2.405
     - not a release
   * - 016
     - Give the compact derivative and its ECO their own design descriptions (ecc1898)
     - GDS of the compact derivative and of ECO 1 with its clock nets held, 13 attempts at global route and 3 at power, sign-off of both with --record
     - 1.129; ECO 1.132
     - 0.000
     - 0.082; ECO 0.091
     - 0
     - 0
     - 2.405
     - compact derivative: every check but the power goal (41.67 mW, 41.71 after ECO 1, against 40.8)
   * - 015
     - Add make eco-hold-trial (78709dc)
     - GDS of the 120 MHz grade and of ECO 1, released and with its 1,167 clock nets held; ECO 1 rebuilt byte for byte on both grades
     - 0.840; ECOs 0.842 (released), 0.856 (held)
     - 0.000
     - 0.054
     - 0
     - 0
     - 3.001
     - clock nets changed by ECO 1, 1 released and 0 held; the released jog makes 30 registers 4.0 to 4.6 ps later at slow
   * - 014
     - Start another grade's make without both flow paths that the calling make exports (62c7002)
     - GDS of both grades and both ECOs, four sign-offs under the release bars and every project check from a clean checkout, SIGNOFF PASS for all four
     - 0.840 (120 MHz), 0.588 (140 MHz); ECOs 0.842, 0.589
     - 0.000
     - 0.054 (120 MHz), 0.070 (140 MHz)
     - 0
     - 0
     - 3.001
     - release 1.4: 120 MHz 40.793 mW, 140 MHz 47.812 mW after ECO 1
   * - 013
     - Commit the 140 MHz grade's hand-off views after ECO 1 in views/g140 (011cb3a)
     - GDS of the 140 MHz grade and of ECO 1 on it, both sign-offs with ``--record`` and every project check; six attempts before it
     - 0.588 (ECO 0.589)
     - 0.000
     - 0.070
     - 0
     - 0
     - 3.001
     - 140 MHz: base 47.80 mW, ECO 47.81 mW, 0.171 nJ a pixel; 4,363 spares, 22 used, 59 nets rerouted
   * - 012
     - Give the plan the spare-cell cost of the base of release 1.3 and the mapping of ECO 1 onto spares (dfa86ba)
     - GDS of the base and of ECO 1, both sign-offs under the release bars and every project check from a clean checkout, SIGNOFF PASS for both
     - 0.840 (ECO 0.842)
     - 0.000
     - 0.054
     - 0
     - 0
     - 3.001
     - release 1.3: base 40.779 mW, ECO 40.793 mW
   * - 011
     - Say for each net that the ECO reroutes which pins it gained or lost (a7f0a59), record on 23aa1d1
     - GDS of the base with 133 spare clusters and of ECO 1, the whole sign-off of both configurations with ``--record`` and every project check
     - 0.840 (ECO 0.842)
     - 0.000
     - 0.054
     - 0
     - 0
     - 3.001
     - base 40.779 mW, ECO 40.793 mW; 2,926 spares, 22 used, 54 nets rerouted
   * - 010
     - State the power recovery's gain on each layout in the design review (1b8b70d)
     - GDS, the whole sign-off under the release bars and every project check from a clean checkout, SIGNOFF PASS
     - 1.091
     - 0.000
     - 0.054 (0.055 in func)
     - 0
     - 0
     - 3.001
     - release 1.2: 41.005 mW workload, 30.41 mW paced
   * - 009
     - Split the sign-off's power by cell class and by unit of the design (9a838af)
     - power of the release 1.1 layout at the workload and paced runs, split by class and unit; no layout change
     - -
     - -
     - -
     - -
     - -
     - 3.001
     - power baseline: 54.46 mW workload, 45.82 mW paced
   * - 008
     - Name the new checks in the comment over make signoff (9fed959)
     - GDS, the whole sign-off under the release bars and every project check, the integration trial included, from a clean checkout, SIGNOFF PASS
     - 1.147
     - 0.000
     - 0.023 (0.090 in func)
     - 0
     - 0
     - 3.001
     - release 1.1, layout of run 007
   * - 007
     - Bound the timing model's optimism at 10 ps and its pessimism at 25 ps (6f6bac4)
     - GDS, the whole sign-off under the release bars and every project check from a clean checkout, SIGNOFF PASS
     - 1.147
     - 0.000
     - 0.023 (0.090 in func)
     - 0
     - 0
     - 3.001
     - release 1.0
   * - 006
     - Let make signoff pass flags to the sign-off command (d53f622)
     - GDS and the whole sign-off from a clean checkout with figures recorded, SIGNOFF PASS; hand-off model check failed
     - 1.147
     - 0.000
     - 0.023 (0.090 in func)
     - 0
     - 0
     - 3.001
     - closure in the frozen outline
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
