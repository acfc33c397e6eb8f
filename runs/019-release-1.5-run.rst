Run 019: release run of the three variants
==========================================

``make signoff SIGNOFF_FLAGS=--release`` ran to its end in a fresh clone of
commit 446ac20, with an empty build folder and the specification's lock
beside it. It made the patched copy, built the 120 MHz grade, the 140 MHz
grade and the compact derivative side by side at 4 threads each from the RTL
to GDS, signed off each base under the release bars with every project check
and its bad input, made and signed off each variant's ECO 1 with its own
checks, and then held the variants' pins and the 140 MHz grade's area to the
120 MHz grade's. It took 3 hours 41 minutes and ended with status 2, on the
compact derivative's power goal alone. Release 1.5 is not made.

All three final DEFs are those of the committed layouts, byte for byte:
``4c7ab5f3...`` (120 MHz, as in run 014), ``6a411e0e...`` (140 MHz, as in
run 014) and ``819ada4d...`` (compact derivative, as in run 018).

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS parrotlet_hdr: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS parrotlet_hdr-eco: 33 passed; not applicable: levels
   SIGNOFF PASS parrotlet_hdr-140: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS parrotlet_hdr-140-eco: 33 passed; not applicable: levels
   FAIL  goals        5 of 6 items passed, 0 s
           fail power_mw: 40.984 (at most 40.8) [open: ...]
   SIGNOFF FAIL parrotlet_hdr-compact (not signed off): 29 passed; failed: goals; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF FAIL parrotlet_hdr-compact-eco (not signed off): 32 passed; failed: goals; not applicable: levels

Every configuration passed ``lock`` (3 of 3 on the bases, 2 of 2 on the
ECOs) and ``record`` (17 of 17 or 19 of 19 items), so every figure that
``runs/signoff.csv`` holds came out as recorded. The three ECOs passed
``rebuilt`` (7 of 7), ``frozen`` (9 of 9) and ``faults``. The release bars
leave no item open, so the compact derivative's pending power row does not
hold there, and both of its configurations fail on that goal alone. Every
other check of the sign-off passed on them.

.. list-table::
   :header-rows: 1

   * - figure
     - 120 MHz base / ECO 1
     - 140 MHz base / ECO 1
     - compact base / ECO 1
   * - setup, func, slow
     - +0.840 / +0.842 ns
     - +0.588 / +0.589 ns
     - +0.988 / +0.988 ns
   * - hold, fast
     - +0.054 / +0.054 ns
     - +0.070 / +0.070 ns
     - +0.055 / +0.055 ns
   * - workload power
     - 40.779 / 40.793 mW
     - 47.798 / 47.812 mW
     - 40.984 / 41.017 mW
   * - paced power
     - 30.223 / 30.235 mW
     - 35.397 / 35.409 mW
     - 30.345 mW (by ``make -k``, below) / 30.373 mW (run 018)
   * - signal wire
     - 2.076 / 2.086 m
     - 2.062 / 2.072 m
     - 2.247 / 2.261 m
   * - ECO 1 nets changed (script, wiring only, clock nets)
     - 61 (54, 7, 1 of 1,167, reported only)
     - 59 (58, 1, 0 of 1,173)
     - 53 (52, 1, 0 of 1,236, judged)

Project checks
--------------

Every project check of the three bases and their ECOs passed with its bad
input failing as it must, apart from the compact derivative's power split.
Among them, for the compact derivative: the floorplan check (64.6% at the
start of placement), the scan shift through all eight chains, the clock
window (231 ps late, 226 ps early), the spares' reach, the held clock nets
of ECO 1 and their trial (one clock net moved without the hold, none with
it), the integration trial (314 of 314 nets, 156 supply crossings), and
``variant-pins`` with its bad inputs. ``grade-pins`` found the grades' 316
pins, 374 shapes and 314 order lines equal, and ``grade-area`` held the
140 MHz grade within its budget.

The compact derivative's power split failed its target (40.984 against
40.8 mW on the base, 41.017 on ECO 1). In this run that failure ended the
make that also held the split's bad input and the paced and sensor-rate
figures, so those did not run there. Run again in the same build folder
with ``make -k``, they gave:

.. code-block:: text

   POWER SPLIT FAIL: 40.984 mW exceeds the target of 40.800 mW
   POWER SPLIT FAIL: 30.345 mW exceeds the target of 30.230 mW

and the split's three bad inputs failed as they must. The estimate at
sensor rate was not made, since it starts from a paced split that passes.
The ECO's paced figure was not run again. Since commit cc51f42 every
line of project checks in ``grade-signoff`` and ``eco-signoff`` runs with
``make -k``, so a failing check no longer keeps the ones after it from
running.

Where the compact derivative's power goes
-----------------------------------------

The power split (``scripts/power_split.py``) of this run's sign-off power
tables puts the compact derivative 0.205 mW above the 120 MHz grade. The two
lanes take 0.31 mW more, spread over all eight of their units (each 0.02 to
0.06 mW more), and the stream slices 0.07 mW. The line window, level memory,
noise table, register bank and frame control take 0.20 mW less, mostly in
their clock pins.

.. list-table::
   :header-rows: 1

   * - unit
     - 120 MHz grade
     - compact derivative
     - difference
   * - lane 0 (front, back, divider, update)
     - 9.210 mW
     - 9.361 mW
     - +0.151 mW
   * - lane 1
     - 9.183 mW
     - 9.342 mW
     - +0.159 mW
   * - stream slices
     - 1.367 mW
     - 1.438 mW
     - +0.071 mW
   * - clock tree above the units
     - 0.984 mW
     - 1.014 mW
     - +0.030 mW
   * - line window, level memory, noise table, register bank, frame
       control, shadows, resets and fill
     - 20.036 mW
     - 19.828 mW
     - -0.208 mW
   * - total
     - 40.779 mW
     - 40.984 mW
     - +0.205 mW

By class, the flops take 0.079 mW more and the logic 0.139 mW more, and the
clock buffers and gates about the same. The lanes hold 384,150 um2 of cells,
and the derivative's band below the strips (*Parrotlet-HDR design plan*,
Compact derivative, Lanes) is 424.7 um high against about 580 um, so every
lane unit is drawn flatter and longer and part of it stands in the channels
and under the level memory. No single unit holds the difference, so no move
of one macro or channel can be expected to recover it.

Other changes in this run's commits
-----------------------------------

* The global route stage passed its congestion report path to the router in
  braces, so the path arrived unsubstituted and the router, which writes the
  report only where a layer overflows, could not open it. The path is now
  passed as a list (446ac20). A trial of the compact derivative's global
  route with a Metal2 reserve of 0.75, in a scratch folder, overflowed by 71
  tracks and wrote the 228-line report. Its overflow summary now labels
  its second and third figures as the worst gcell's overflow (bb16791).
  Neither changes a layout: the release run, on 446ac20, rebuilt all three.
* ``make mutant-proof`` proves that the mutant which survives the draw
  (``u_out_slice.in_ready`` stuck at 1) changes no output under the reset
  rule of *Parrotlet-HDR interface*, Resets, and ``make mutant-proof-bad``
  shows it changing ``state_out_tvalid`` after a reset pulse that spans no
  clock edge (5a845e6). Both run in CI, in about 8 and 11 s.

Not run or open
---------------

* The compact derivative misses its workload power goal by 0.18 mW on the
  base and 0.22 mW on ECO 1, and the project's paced target by 0.12 mW. The
  row in ``signoff/pending`` stays.
* No ``--record`` run was made: the layouts are those of runs 014 and 018,
  whose records every configuration's ``record`` check matched here.
