Run 013: the 140 MHz grade and ECO 1 on it
===========================================

This run builds the frozen RTL a second time, at 140 MHz (``clk_core``
7.142 ns), in the outline, pins and pin order of the 120 MHz grade, and
makes ECO 1 on it in metal (*Parrotlet-HDR design plan*, Speed grade
140 MHz). Both grades are written from one constraint source, whose clocks
come from each grade's locked limits. The 120 MHz grade rebuilt its release
1.3 SDC, placed DEF and final DEF byte for byte after every change here. The
recorded layout was built with ``make GRADE=140 gds`` on 4 threads, and
``make GRADE=140 grade-signoff SIGNOFF_FLAGS=--record`` ran the sign-off of
both 140 MHz configurations with every project check on commit 011cb3a.

Budget
------

``make grade-budget`` times release 1.3's routed layout against the 140 MHz
constraints, and gives the sign-off's +0.840 ns within 0.03 ps when it reads
the 120 MHz ones. At 7.142 ns that layout misses by 0.316 ns, with 409
endpoints below +0.417 ns, all inside ``clk_core``. The classes, causes and
planned fixes are in the plan.

Attempts
--------

Each attempt was built to the final stage; the flow's final timing agrees
with the sign-off within 1 ps.

.. list-table::
   :header-rows: 1

   * - attempt
     - placed (slow, ideal clocks)
     - setup (slow)
     - hold (fast)
     - worst path, or what failed
   * - synthesis at 7.142 ns, 120 MHz flow settings
     - -0.316 ns
     - +0.435 ns
     - +0.069 ns
     - SRAM read into ``dout_q``; the sign-off's timing groups passed
   * - and a lead of 1.3 ns for the SRAM clocks
     - -0.316 ns
     - +0.583 ns
     - +0.061 ns
     - see the trial sign-off below
   * - and the shadow exceptions, synthesis included
     - -0.821 ns
     - +0.621 ns
     -
     - ``r4_square`` at placement, beyond 5% of the period
   * - synthesis for one cycle, exceptions in layout, spare keep-clear
     - -0.316 ns
     - +0.667 ns
     - -0.012 ns
     - core-to-bus hold (``u_frame_ctrl.core_ready`` to
       ``u_regbank.write_ready``) behind 17 tree-balance buffers
   * - and 8 clusters with extra XOR2 and XNOR2
     - -0.316 ns
     - +0.500 ns
     - +0.066 ns
     - after ECO 1 an inverter of repair (``rebuffer7569``) 229.6 um from a
       free inverter
   * - and spares on every row and a reserve for ECO 1 (recorded)
     - -0.300 ns
     - +0.588 ns
     - +0.070 ns
     - SRAM read into ``dout_q[9]``

With the shadow exceptions in synthesis, the netlist drew the lanes' squarer
slower: ``r3_residual[8]`` to ``r4_square[34]`` placed at -0.821 ns through
X1 gates at 0.45 to 0.62 ns of slew, against +0.052 ns for the worst logic
path of the one-cycle netlist. No exception touches that path, so synthesis
now maps every path for one cycle, and the exceptions apply to placement,
repair and the sign-off. Synthesis at ``-effort high`` kept the same netlist,
since its estimate is bound by the SRAM read, which no mapping shortens.

A full ``make GRADE=140 grade-signoff`` on the second attempt signed off 29
checks and failed only ``record``, which had no rows for the grade yet. Of
the project checks it failed three:

* ``spare-cells``: a leaf buffer of the tree, ``clkbuf_leaf_44_clk_core``,
  208 um from every spare type, in a gap that no cluster covered.
* ``power-paced``: the paced configuration named ``test=paced``, while the
  bench's run at 140 MHz is ``test=paced,period_ns=7.142``.
* ``handoff``: the models read 0.100 ns pessimistic on the inputs and
  0.091 ns optimistic on the outputs of ``clk_core``'s ports against flat
  timing, at 1,158 of 1,632 port checks. The SRAM clocks hung on the clock
  pin's own net, a star of long wires that the SDC's port driver takes
  0.1 ns to charge and a model without that driver does not see.

Each is fixed in the recorded layout: rows coverage for the spares, the
period in the paced configurations, and one buffer beside a clock pin that
drives several loads (the recorded tree needs none, as the SRAMs hang on
the first level below the root). The hand-off check also left the internal
multicycle paths out of the model's constraints, since the model has no cells
for them.

Spares
------

F1, the setup that the clusters cost, traced on one global placement with
and without clusters:

.. list-table::
   :header-rows: 1

   * - 140 MHz, slow
     - no clusters
     - clusters at the centroids
     - clusters clear of tight paths
   * - worst 20 placed endpoints against none
     - 0
     - -7.4 ps
     - -4.2 ps
   * - setup after repair
     - +0.424 ns
     - +0.372 ns
     - +0.416 ns
   * - routed setup, paths from registers
     - +0.618 ns
     - +0.571 ns
     - +0.727 ns

Legalization moved the cells of the worst paths 1.5 to 2.4 um on average
with or without clusters, so the loss is the room that repair needs beside
those paths, taken by do-not-touch clusters 2 to 5 um away. It is 0.05 ns on
this grade, not the 0.25 ns of release 1.3, and of the order of the spread
between runs after repair.

The recorded stage::

   clusters               193
   added for coverage      44
   moved out of keep-outs   6
   moved off tight paths   22
   added for the rows      56 (1232 cells, 15037.7 um2)
   holding for ECO 1       12 (89 cells)
   spare cells           4363
   spare area           52887.9 um2 (1.76 % of the core)

Sign-off
--------

``signoff/parrotlet_hdr_140.toml``::

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 0 s
   PASS  size         2 of 2 items passed, 4 s
   PASS  structure    7 of 7 items passed, 16 s
   PASS  placement    3 of 3 items passed, 50 s
   PASS  crossings    5 of 5 items passed, 108 s
   PASS  grid         7 of 7 items passed, 124 s
   PASS  antenna      1 of 1 items passed, 134 s
   PASS  equiv        6 of 6 items passed, 210 s
   PASS  lvs          11 of 11 items passed, 333 s
   PASS  power        4 of 4 items passed, 422 s
   PASS  macros       11 of 11 items passed, 422 s
   PASS  rtl          7 of 7 items passed, 581 s
   PASS  coverage     6 of 6 items passed, 788 s
   PASS  routing      6 of 6 items passed, 858 s
   PASS  ir           2 of 2 items passed, 877 s
   PASS  parasitics   3 of 3 items passed, 899 s
   PASS  electrical   19 of 19 items passed, 900 s
   PASS  slack        42 of 42 items passed, 900 s
   PASS  corners      12 of 12 items passed, 900 s
   PASS  exceptions   3 of 3 items passed, 1062 s
   PASS  constrained  19 of 19 items passed, 1062 s
   PASS  clocks       13 of 13 items passed, 1062 s
   PASS  sdc          21 of 21 items passed, 1062 s
   PASS  bench        16 of 16 items passed, 1069 s
   PASS  gatesim      24 of 24 items passed, 1092 s
   PASS  mutants      2 of 2 items passed, 1175 s
   PASS  drc          3 of 3 items passed, 1598 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   figures: bench_mpixel_per_s=280.03 bench_update_latency_cycles=15
     synth_cells=32392 die_area_um2=3.0791e+06 core_area_um2=3.0012e+06
     cell_area_um2=6.8426e+05 wire_length_um=2.0615e+06 power_mw=47.798
     period_ns=7.142 setup_slack_ns=0.58816 hold_slack_ns=0.069921
     timed_endpoints=21537 exceptions=12 excepted_endpoints=564
     max_delays_ns=7.142 multicycles=3 energy_per_pixel_nj=0.17069
   SIGNOFF PASS parrotlet_hdr-140: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

``signoff/parrotlet_hdr_140_eco.toml``::

   PASS  rebuilt      7 of 7 items passed, 1 s
   PASS  lock         2 of 2 items passed, 1 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 4 s
   PASS  structure    7 of 7 items passed, 21 s
   PASS  frozen       9 of 9 items passed, 115 s
   PASS  antenna      1 of 1 items passed, 207 s
   PASS  equiv        6 of 6 items passed, 213 s
   PASS  grid         7 of 7 items passed, 217 s
   PASS  placement    3 of 3 items passed, 266 s
   PASS  parasitics   3 of 3 items passed, 474 s
   PASS  electrical   19 of 19 items passed, 475 s
   PASS  slack        42 of 42 items passed, 475 s
   PASS  corners      12 of 12 items passed, 475 s
   PASS  rtl          7 of 7 items passed, 478 s
   PASS  lvs          11 of 11 items passed, 534 s
   PASS  bench        16 of 16 items passed, 586 s
   PASS  crossings    5 of 5 items passed, 587 s
   PASS  constrained  19 of 19 items passed, 621 s
   PASS  clocks       13 of 13 items passed, 621 s
   PASS  exceptions   3 of 3 items passed, 621 s
   PASS  sdc          21 of 21 items passed, 621 s
   PASS  routing      6 of 6 items passed, 749 s
   PASS  power        4 of 4 items passed, 998 s
   PASS  coverage     6 of 6 items passed, 1206 s
   PASS  macros       11 of 11 items passed, 1270 s
   PASS  gatesim      24 of 24 items passed, 1305 s
   PASS  ir           2 of 2 items passed, 1337 s
   PASS  mutants      2 of 2 items passed, 1464 s
   PASS  drc          3 of 3 items passed, 1479 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   PASS  faults       1 of 1 items passed, 172 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   figures: bench_mpixel_per_s=280.03 bench_update_latency_cycles=15
     synth_cells=32355 die_area_um2=3.0791e+06 core_area_um2=3.0012e+06
     cell_area_um2=6.8426e+05 wire_length_um=2.072e+06 power_mw=47.812
     period_ns=7.142 setup_slack_ns=0.58913 hold_slack_ns=0.070253
     timed_endpoints=21537 exceptions=12 excepted_endpoints=564
     max_delays_ns=7.142 multicycles=3 energy_per_pixel_nj=0.17074
   SIGNOFF PASS parrotlet_hdr-140-eco: 32 passed; not applicable: levels, record

Project checks
--------------

Every project check of ``make GRADE=140 grade-signoff`` passed with its bad
input, on the base and on the ECO where it runs there:

.. list-table::
   :header-rows: 1

   * - check
     - base of the 140 MHz grade
     - after ECO 1
   * - floorplan
     - 51.9% starting utilization, 5,058 scan flops (spares outside the
       chains), pins in the 120 MHz grade's order
     -
   * - scan shift, reset check
     - 8 chains shift; every control output known after reset
     -
   * - clock window
     - ``clk_axil`` may arrive 196 ps late or 206 ps early (fast)
     -
   * - scan-enable timing
     - 5,025 pins, setup +22.675 ns (slow), hold +0.088 ns (fast)
     -
   * - table read
     - address to entry +2.222 ns (slow), hold +0.643 ns (fast)
     - +2.218 / +0.644 ns
   * - gate enables
     - 106 gates, worst setup +1.165 ns (slow), hold +0.232 ns (fast)
     - the same
   * - power split, workload / paced
     - 47.80 / 35.40 mW (bars 50.4 and 42.8 mW)
     - 47.81 / 35.41 mW
   * - power at sensor rate
     - 31.24 mW (per-pixel part 29.33 mW times 0.858, per-cycle part
       6.06 mW)
     - 31.25 mW
   * - supply at the crossings, current density
     - 0.14% along the straps, 0.17% at 400 um; Metal1 12.3% of its limit
     - the same
   * - hand-off views, model slack
     - every model within 13 ps of flat timing through the ports
     - passes
   * - integration trial
     - 314 of 314 nets, 0 violations, 205 of 205 crossings
     - the same
   * - spare cells
     - 4,363 in 193 clusters, worst 114.1 um (tie-high)
     - 22 in use, worst 114.1 um; the bad input fails at 174 um
   * - ECO paths through the spares
     -
     - setup at least +2.838 ns (slow), hold at least +0.418 ns (fast)

ECO 1 on this grade used 22 spares and changed the pins of 58 nets
(``build/g140/eco/fill/eco.rpt``). ``make eco-nets`` compares every net of
the two final DEFs: 59 nets changed, the 58 of the script and ``_12245_``,
which kept its pins and whose Metal3 the router moved by one track at
(1336, 568) um beside a new wire. That is the sign-off's 59 rerouted nets,
with cells added, removed, moved and resized all 0. The same comparison on
release 1.3's ECO finds 61 nets, its 54 and seven neighbours whose wiring
the router changed without a pin change (among them the clock net
``clknet_2_0_0__00434_``), where the sign-off gave 54; run 011 had read its
54 as exactly the script's nets.
