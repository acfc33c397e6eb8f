Run 011: spare cells in the base and ECO 1
==========================================

Release 1.2 had no spare cells, so no change after release could be made in
metal alone. This run puts spare clusters into the base layers
(*Parrotlet-HDR design plan*, Spare cells) and makes ECO 1, the inclusive
ghost test with ``GHOST_THRESHOLD`` resetting to 9, as a metal-only change on
the routed base (*Parrotlet-HDR design review*, E1 to E6). The frozen RTL,
bench and cases did not change. The base was built with ``make gds`` on
4 threads, and ``signoff run`` of both configurations with ``--record`` and
the project's checks ran on commit 3318769 and the commits up to 23aa1d1,
which change only checks, configurations and records.

Base with spares
----------------

Three trials decided the stage before the recorded layout.

* With the spare flop's clock pin left open (the first stage tied only the
  inputs of kind signal), the sign-off failed ``structure`` and
  ``constrained``::

     fail undriven: 114 undriven nets and pins not listed under [[allow]] what = "undriven": spare_000_sg13g2_sdfrbpq_1_0.CLK, ...
     fail registers: 114 registers are clocked in no mode: spare_000_sg13g2_sdfrbpq_1_0/CLK, ...

  Every input is now tied, the clock pin included. Both checks pass with no
  ``[[allow]]`` entry, and equivalence passed in both trials, so the spares
  raise no structure or equivalence item.
* The routed layout of the first stage left 78 to 99 port buffers beyond the
  135 um reach (344.9 um at ``input7473``), since timing repair puts them in
  after the stage. Each signal pin now counts as a logic cell for the reach.
* With 20 um of the reach kept back, one leaf buffer of the clock tree,
  ``clkbuf_leaf_15_clk_core`` in the gap east of the Y pair, ended 164 um from
  the nearest spare of every type. With 30 um kept back the stage puts 133
  clusters where it put 122, and the worst distance is 120 um.

The stage writes each cluster's place, the logic cells it was placed for and
its origin (a bin, or the reach) to ``spares/spares.rpt`` of the build, 133
rows in this run, of which the first are::

   cluster         x_um      y_um   logic  origin
   spare_000      88.79    314.43      68  bin 0 2
   spare_001     203.74    318.94     204  bin 1 2
   spare_002     201.32    422.85     551  bin 1 3
   ...
   spare_094    1861.53   1113.05     128  cover 15 9

The scan-enable timing check and the power split each stopped on the spare
flops (``scan_en reaches 4919 of 5052 scan flops``, ``instance
spare_000_sg13g2_sdfrbpq_1_0 lies in no known unit``). The first now leaves
spares out, as the stitch does, and the second gives them a unit of their
own.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 (run 010)
     - base of 1.3
   * - spare cells
     - none
     - 2,926 in 133 clusters, worst distance 120 um (reach 135)
   * - setup, func, slow / typ / fast
     - +1.091 / +2.606 / +2.984 ns
     - +0.840 / +2.734 / +3.094 ns
   * - hold, fast, func / shift
     - +0.055 / +0.054 ns
     - +0.054 / +0.058 ns
   * - power, workload / paced
     - 41.005 / 30.41 mW
     - 40.779 / 30.22 mW (spares 0.000 mW)
   * - cell area, utilization routed
     - 631,840 um2, 53.7%
     - 658,450 um2, 54.6%
   * - static drop, straps / 400 um crossings
     - 0.12% / 0.15%
     - 0.10% / 0.13%
   * - clock skew at flops, slow / typ / fast
     - 0.248 / 0.155 / 0.103 ns
     - 0.230 / 0.128 / 0.090 ns

The worst setup path, from ``u_shadows.frame_gain[1]`` to
``g_lane[0].u_lane.u_back_eval.r2_scaled[18]``, has 0.840 ns against
1.091 ns in release 1.2. The clusters take room among the lane logic, which
is the likely cause; it was not isolated. The path stays 0.423 ns above the
0.417 ns that the plan keeps for later changes. The sign-off passed both configurations in every check but the
ECO's ``rebuilt``, whose committed views were still release 1.2's until
``make eco-release-views`` (commit 23aa1d1)::

   SIGNOFF PASS parrotlet_hdr: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF FAIL parrotlet_hdr-eco (not signed off): 31 passed; failed: rebuilt; not applicable: levels, record

Every project check of the base passed with its bad input: floorplan
(5,052 scan flops, 133 of them spares outside the chains), scan shift, reset
check, clock report and tree report, clock window, scan-enable timing,
register file gating and read timing, register-bank gating, spare cells,
gating audit, gate enables, power split, supply at the crossings, current
density, hand-off views and model slack, shift budgets and the integration
trial.

ECO 1
-----

``make eco-copy`` applies the four patches of ``eco/`` to a copy, and
``make eco-synth`` synthesizes its RTL (32,099 cells against 32,019). The
patched bench fails on the frozen RTL (the ECO configuration's fault
``frozen_rtl``) and on the base's netlist, run once with the ECO's design and
the base's layout (``--only gatesim``, 13 of 24 items)::

   fail final/test=registers,cases=cases: ... read of GHOST_THRESHOLD gave 0x00000008, expected 0x00000009
   fail final/test=workload,cases=cases: ... state_out mismatch against out.hex: case workload frame 0 beat 31 ...

Eleven of the twelve runs fail on both. ``test_mode`` passes, since it leaves
the threshold at its reset value, where both rules flag the same pixels.

Two trials set the ECO's configuration and mapping.

* The sign-off's ``[frozen]`` table holds the layers that it lists unchanged.
  Listing Metal1 to Metal5 with their vias, the layers that the change may
  use, failed nine items (``layer/Metal1: 37 changes ...``). The table now
  lists TopVia1, TopMetal1, TopVia2 and TopMetal2, the layers that a
  metal-only change must leave alone, and keeps ``base_layers``.
* A first mapping built the reset value from the cluster's tie-high and a
  multiplexer. ``frozen`` then gave ``cells_added=1``: the netlist written
  from the base shows the unconnected tie-high with no pins, and the
  command does not count it as a cell. The reset value is now a NOR2 and an
  inverter (*Parrotlet-HDR design plan*, ECO 1), and ``cells_added`` is 0.

``eco/ghost_inclusive.tcl`` took 6 s on 4 threads: 22 spares, 54 nets, 0
router violations, 0 antenna nets. The sign-off's ``frozen`` check::

   PASS  frozen       9 of 9 items passed
   figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=54

The 54 rerouted nets are exactly the nets whose pins the script changed,
each named in ``build/eco/fill/eco.rpt`` with the pins it gained or lost:

.. list-table::
   :header-rows: 1

   * - nets
     - count
     - change
   * - ``eco1_lane{0,1}_bit{0..4}_compare``, ``_low_unequal``,
       ``_high_equal``, ``_high_unequal``, ``_not_greater``, ``_at_least``;
       ``eco1_bank_bit0_none``, ``eco1_bank_bit0_data``
     - 22
     - new, from a spare's output to its loads
   * - ``u_level_memory.window_sum_r8[0..1][0..4]``
     - 10
     - gain a spare XNOR2 or XOR2 input
   * - ``u_shadows.frame_ghost_threshold[0..4]``
     - 5
     - gain one compare input in each lane
   * - ``_08882_``, ``_08891_`` (the old compares)
     - 2
     - lose ``ghost_r9`` data input, gain a spare inverter
   * - ``net4105`` (bit 0's old data), ``_00871_`` (the bus reset)
     - 2
     - the first loses ``ghost_threshold[0]`` data input, both gain the
       spare NOR2
   * - ``spare_{053,054,058,059,064,070,071,109,113}_low_*``
     - 13
     - tie nets that lose the inputs of the spares put to use

The ECO's paths through every used spare, from ``make eco-paths`` on the
ECO's final layout and parasitics:

.. list-table::
   :header-rows: 1

   * - endpoint
     - func slow setup / hold
     - func fast setup / hold
     - shift slow setup
     - shift fast hold
   * - ``u_level_memory.ghost_r9[0]``
     - +4.330 / +1.346 ns
     - +6.762 / +0.443 ns
     - +35.047 ns
     - +0.443 ns
   * - ``u_level_memory.ghost_r9[1]``
     - +4.352 / +1.433 ns
     - +6.762 / +0.467 ns
     - +35.069 ns
     - +0.467 ns
   * - ``u_regbank.ghost_threshold[0]``
     - +4.534 / +1.779 ns
     - +6.619 / +0.611 ns
     - +23.355 ns
     - +0.651 ns

The farthest spare sits 349 um from its compare inputs, and the worst path
through a spare keeps 4.3 ns, so the spares carried the change without a
buffer. The ECO's sign-off and checks:

.. list-table::
   :header-rows: 1

   * - figure
     - base of 1.3
     - after ECO 1
   * - setup, func, slow / typ / fast
     - +0.840 / +2.734 / +3.094 ns
     - +0.842 / +2.733 / +3.093 ns
   * - hold, fast, func / shift
     - +0.054 / +0.058 ns
     - +0.054 / +0.058 ns
   * - power, workload / paced
     - 40.779 / 30.22 mW
     - 40.793 / 30.23 mW
   * - spares in use
     - 0 of 2,926
     - 22 (2,904 left)
   * - equivalence with the synthesized RTL
     - the frozen RTL
     - the patched RTL, 6 of 6 items
   * - supply at 400 um crossings, current density, hand-off, integration
       trial, gate enables, table read
     - pass
     - pass

Once ECO 1 uses its spares, the reach to a free XNOR2 is 269 um at worst
(1,210 logic cells over 135 um) and to a free XOR2 210 um. ``make
spare-cells-left`` reports this on the ECO's layout and does not judge it.

The ECO's power split first failed on the name of the sensor-rate run (the
copy's runs carry ``cases=cases``) and on the spare unit, and passed once
both were fixed (commits a733477 and ab60a9a). The release run repeats every
check from a clean checkout.
