Run 014: release 1.4
====================

Release 1.4 is the 120 MHz grade of release 1.3 and the 140 MHz grade of run
013, each with ECO 1 made in metal on it. The release run is ``make signoff
SIGNOFF_FLAGS=--release`` in a fresh clone of commit 62c7002, with an empty
build folder, after ``runs/signoff.csv`` was given the 140 MHz rows by the
``--record`` runs of run 013 on the same layouts. It made the patched copy,
then built both grades side by side, 4 threads each, from the RTL to GDS,
ran each grade's sign-off under the release bars and every project check with
its bad input, built and signed off each grade's ECO 1, and held the two
grades' views and areas to each other. It took 55 minutes and ended with
status 0.

The 120 MHz grade's final DEF is byte-identical to run 012's and the
140 MHz grade's to run 013's. Both ECOs' release manifests equal the
committed ``views/MANIFEST.tsv`` and ``views/g140/MANIFEST.tsv`` line for
line, the GDS, netlists and SPEF of every corner included.

Verdicts and figures, one line each from the four sign-offs:

.. code-block:: text

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS parrotlet_hdr: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  rebuilt      7 of 7 items passed, 0 s
   PASS  frozen       9 of 9 items passed, 73 s
   PASS  faults       1 of 1 items passed, 99 s
   SIGNOFF PASS parrotlet_hdr-eco: 33 passed; not applicable: levels
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS parrotlet_hdr-140: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  rebuilt      7 of 7 items passed, 0 s
   PASS  frozen       9 of 9 items passed, 76 s
   PASS  faults       1 of 1 items passed, 95 s
   SIGNOFF PASS parrotlet_hdr-140-eco: 33 passed; not applicable: levels

Each configuration passed ``lock`` (3 of 3 for the bases, 2 of 2 for the
ECOs) against the specification's locked files.

.. list-table::
   :header-rows: 1

   * - figure
     - 120 MHz base / ECO 1
     - 140 MHz base / ECO 1
   * - setup, func, slow
     - +0.840 / +0.842 ns
     - +0.588 / +0.589 ns
   * - hold, fast, func / shift
     - +0.054 / +0.058 ns
     - +0.070 / +0.072 ns
   * - power, workload / paced
     - 40.779 / 30.223 mW, ECO 40.793 / 30.235 mW
     - 47.798 / 35.397 mW, ECO 47.812 / 35.409 mW
   * - power at sensor rate (estimate)
     - the paced run is the sensor's rate (30.26 mW)
     - 31.24 mW, ECO 31.25 mW
   * - synthesized cells
     - 32,019 / 32,099
     - 32,392 / 32,355
   * - nets changed by ECO 1 (``make eco-nets``)
     - 61: the script's 54 and 7 neighbours
     - 59: the script's 58 and 1 neighbour

After both grades, ``make grade-pins`` compared the committed views::

   PASS 316 pins, 374 shapes and 314 pin order lines agree

and ``make GRADE=140 grade-area``::

   growth +0.80 % against at most +5.0 %
   grade-area: PASS

Every project check and bad input of both grades passed, as in runs 012
and 013. Not checked beyond what those runs say: DRC with the SRAMs as black
boxes and no density, and equivalence with 569 compare points on random
cycles.
