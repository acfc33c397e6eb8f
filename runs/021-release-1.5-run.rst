Run 021: release run of the three variants on the compact layout of run 020
============================================================================

``make signoff SIGNOFF_FLAGS=--release`` ran to its end in a fresh clone of
commit 6a30cbe, with an empty build folder and the specification's lock
beside it, at 4 threads a variant, the three variants side by side. It took
2 hours 56 minutes (10,534 s) and ended with status 2, on one project check
of the compact derivative's ECO: the hold trial. Release 1.5 is not made.

All three final DEFs are those of the committed layouts, byte for byte:
``4c7ab5f3...`` (120 MHz, as in run 014), ``6a411e0e...`` (140 MHz, as in
run 014) and ``3252c71b...`` (compact derivative, as in run 020).

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS parrotlet_hdr: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS parrotlet_hdr-eco: 33 passed; not applicable: levels
   SIGNOFF PASS parrotlet_hdr-140: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS parrotlet_hdr-140-eco: 33 passed; not applicable: levels
   SIGNOFF PASS parrotlet_hdr-compact: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS parrotlet_hdr-compact-eco: 33 passed; not applicable: levels

All six configurations passed under the release bars, each with ``lock``
and ``record``; the compact derivative's power came out at 40.536 mW on the
base and 40.565 mW on ECO 1, its paced runs at 30.018 and 30.044 mW.

Project checks
--------------

``make grade-signoff`` exited 0 for both grades, and every project check
of the compact base passed with its bad input. ``grade-pins``,
``variant-pins`` with its bad inputs and ``grade-area`` passed. On the
compact derivative's ECO every check passed (among them ``eco-nets`` with
clock nets judged, 60 nets changed and 0 of 1,264 clock nets, its bad input,
the reach left after the ECO at 115 um with its bad input, and the power
split with the estimate at sensor rate, 30.077 mW) but one:

.. code-block:: text

   nets changed 61, of which in the ECO's report 59, wiring only 2; in the report
   and unchanged 0; clock nets changed 0 of 1264
   eco-hold-trial: FAIL no clock net changed without holding

The trial makes the same ECO without the clock nets held and expects it to
move a clock net, to show that the hold is what keeps them; on run 018's
layout it moved one. On this layout the unheld ECO moved none, so the trial
has nothing to show and fails as written. The held ECO's own result is not
in doubt (no clock net changed), but the trial is a project check of the
release, so it stays in as a listed miss, and the release is not made.

Not run or open
---------------

* The hold trial needs an ECO layout on which the unheld router moves a
  clock net, or another way to show that a held net is left alone; neither
  was made here.
