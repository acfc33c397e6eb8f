Run 012: release 1.3
====================

Release 1.3 is the base with spare clusters and ECO 1 made in metal on it
(run 011). The release run is ``make signoff SIGNOFF_FLAGS=--release`` in a
fresh clone of commit dfa86ba, with an empty build folder and 4 threads,
after ``runs/signoff.csv`` was renewed by the ``--record`` runs of run 011 on
the same layouts. It built the base from the RTL to GDS, ran its whole
sign-off under the release bars and every project check with its bad input,
then built ECO 1 (patched copy, synthesis of the patched RTL, the change on
the base's final database, final and GDS stages, hand-off views) and ran the
ECO's own sign-off under the release bars and its checks. It took 79.2
minutes and ended with status 0. The final DEF of the base and of the ECO
are byte-identical to those of run 011.

Base, ``signoff/parrotlet_hdr.toml``:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 6 s
   PASS  structure    7 of 7 items passed, 24 s
   PASS  antenna      1 of 1 items passed, 104 s
   PASS  equiv        6 of 6 items passed, 159 s
   PASS  placement    3 of 3 items passed, 231 s
   PASS  crossings    5 of 5 items passed, 453 s
   PASS  grid         7 of 7 items passed, 467 s
   PASS  rtl          7 of 7 items passed, 641 s
   PASS  routing      6 of 6 items passed, 836 s
   PASS  bench        16 of 16 items passed, 839 s
   PASS  power        4 of 4 items passed, 860 s
   PASS  coverage     6 of 6 items passed, 866 s
   PASS  macros       11 of 11 items passed, 869 s
   PASS  parasitics   3 of 3 items passed, 869 s
   PASS  electrical   19 of 19 items passed, 869 s
   PASS  slack        42 of 42 items passed, 869 s
   PASS  corners      12 of 12 items passed, 869 s
   PASS  drc          3 of 3 items passed, 880 s
   PASS  ir           2 of 2 items passed, 928 s
   PASS  gatesim      24 of 24 items passed, 931 s
   PASS  constrained  19 of 19 items passed, 933 s
   PASS  exceptions   3 of 3 items passed, 933 s
   PASS  clocks       13 of 13 items passed, 934 s
   PASS  sdc          21 of 21 items passed, 934 s
   PASS  mutants      2 of 2 items passed, 1010 s
   PASS  lvs          11 of 11 items passed, 1032 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_mpixel_per_s=240.01 bench_update_latency_cycles=15 synth_cells=32019
       die_area_um2=3.0791e+06 core_area_um2=3.0012e+06 cell_area_um2=6.5845e+05
       wire_length_um=2.0759e+06 power_mw=40.779 period_ns=8.333 setup_slack_ns=0.83983
       hold_slack_ns=0.053632 timed_endpoints=21539 exceptions=6 excepted_endpoints=26
       max_delays_ns=8.333
   SIGNOFF PASS parrotlet_hdr: 30 passed; not applicable: frozen, rebuilt, levels, faults

ECO 1, ``signoff/parrotlet_hdr_eco.toml``:

.. code-block:: text

   PASS  rebuilt      7 of 7 items passed, 0 s
   PASS  lock         2 of 2 items passed, 1 s
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 5 s
   PASS  structure    7 of 7 items passed, 22 s
   PASS  placement    3 of 3 items passed, 80 s
   PASS  grid         7 of 7 items passed, 88 s
   PASS  frozen       9 of 9 items passed, 103 s
   PASS  equiv        6 of 6 items passed, 247 s
   PASS  antenna      1 of 1 items passed, 266 s
   PASS  electrical   19 of 19 items passed, 275 s
   PASS  parasitics   3 of 3 items passed, 276 s
   PASS  slack        42 of 42 items passed, 276 s
   PASS  corners      12 of 12 items passed, 276 s
   PASS  routing      6 of 6 items passed, 317 s
   PASS  crossings    5 of 5 items passed, 544 s
   PASS  lvs          11 of 11 items passed, 703 s
   PASS  macros       11 of 11 items passed, 721 s
   PASS  bench        16 of 16 items passed, 724 s
   PASS  power        4 of 4 items passed, 741 s
   PASS  constrained  19 of 19 items passed, 759 s
   PASS  exceptions   3 of 3 items passed, 759 s
   PASS  clocks       13 of 13 items passed, 759 s
   PASS  sdc          21 of 21 items passed, 760 s
   PASS  coverage     6 of 6 items passed, 761 s
   PASS  ir           2 of 2 items passed, 810 s
   PASS  gatesim      24 of 24 items passed, 829 s
   PASS  rtl          7 of 7 items passed, 893 s
   PASS  drc          3 of 3 items passed, 906 s
   PASS  mutants      2 of 2 items passed, 961 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   PASS  faults       1 of 1 items passed, 66 s
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_mpixel_per_s=240.01 bench_update_latency_cycles=15 synth_cells=32099
       die_area_um2=3.0791e+06 core_area_um2=3.0012e+06 cell_area_um2=6.5845e+05
       wire_length_um=2.0857e+06 power_mw=40.793 period_ns=8.333 setup_slack_ns=0.84218
       hold_slack_ns=0.053754 timed_endpoints=21539 exceptions=6 excepted_endpoints=26
       max_delays_ns=8.333
   SIGNOFF PASS parrotlet_hdr-eco: 33 passed; not applicable: levels

The ECO's ``rebuilt`` check compares the views committed in ``views/`` with
those that this run wrote, and its ``faults`` check plants the frozen RTL in
the patched copy, which the patched bench catches. The manifest that this
run wrote equals the committed ``views/MANIFEST.tsv`` line for line, so the
GDS of the base and of the ECO, both netlists, the patched RTL's netlist and
the three SPEF files repeat byte for byte from a clean checkout.

Project checks, all passed with their bad inputs:

.. list-table::
   :header-rows: 1

   * - check
     - base of 1.3
     - after ECO 1
   * - floorplan and scan targets
     - 8 of 8 (5,052 scan flops, 133 of them spares outside the chains)
     -
   * - scan shift, reset check, clock report and tree report, clock window,
       scan-enable timing, register file and register-bank gating, gating
       audit
     - pass
     -
   * - spare cells
     - worst distance 120 um against 135
     - 22 in use, 2,904 left (reach reported, not judged)
   * - power split, workload / paced
     - 40.78 / 30.22 mW
     - 40.79 / 30.23 mW
   * - supply at 400 um crossings, current density
     - within 3%, pass
     - within 3%, pass
   * - hand-off views, model slack, shift budgets, integration trial
     - pass, 314 of 314 nets
     - pass, 314 of 314 nets
   * - gate enables, table read
     - pass
     - pass; address to entry +2.280 ns slow, hold +0.118 ns fast
   * - paths through the spares (``make eco-paths``)
     -
     - setup at least +4.330 ns (func, slow), hold at least +0.443 ns (func,
       fast)

Not run: nothing that ``make signoff`` names was skipped. The spares' reach
after ECO 1 is reported only (*Parrotlet-HDR design plan*, Spare cells).
