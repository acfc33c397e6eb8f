Run 017: release run of the three variants, stopped
===================================================

``make signoff SIGNOFF_FLAGS=--release`` ran in a fresh clone of commit
5054066 with an empty build folder and a copy of the specification's lock,
the three variants side by side at 4 threads each. It was stopped after
about 75 minutes, before any ECO's sign-off had ended, so release 1.5 is not
made.

What ended before the stop:

::

  SIGNOFF PASS parrotlet_hdr: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS parrotlet_hdr-140: 30 passed; not applicable: frozen, rebuilt, levels, faults
  FAIL  goals        5 of 6 items passed, 0 s
  SIGNOFF FAIL parrotlet_hdr-compact (not signed off): 29 passed; failed: goals; not applicable: frozen, rebuilt, levels, faults

The release bars leave no item open, so the compact base fails on its
power goal (41.67 mW against 40.8 mW), the row in ``signoff/pending``
notwithstanding. In each variant the scan shift simulation, the reset check,
the clock tree report, the clock window, the register file's and the
register bank's gating and the spare reach on the base passed, each with
its bad input failing as it must. The power split, the supply at the
crossings, the hand-off, the integration trial and the ECO sign-offs had
not ended.

Found by the project's own runs of the same checks on the compact
derivative at that commit, and fixed after it:

* the integration trial's bad input buried the frozen outline's
  ``state_in_tdata[0]``, which stands elsewhere in the compact outline, so
  the bad trial passed (e7ce76a, before the release commit);
* the compact derivative's paced configurations named the paced run as
  ``test=paced``, while its design description gives every run the bench
  period, so the sign-off's power check found no such run.

The compact derivative's supply at the SoC's crossings, run on its base
with the sign-off's power table of run 016, drops 0.20% along the straps
and 0.27% at 400 um crossings, and its worst current density is 17.7% of
the kit's limit (Metal1). With the paced configuration fixed, its paced
run draws 30.846 mW on the base, over the 30.23 mW target that the project
holds it to.

Not run
-------

* The three ECO sign-offs under the release bars, the compact derivative's
  reach after ECO 1, its timing models against flat timing and its register
  file read timing.
* A second release run after the fixes.
