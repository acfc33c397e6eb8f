Run 020: the compact derivative's placement density
===================================================

This run closes the compact derivative's workload power goal of 40.8 mW,
which runs 016 and 018 had left open at 40.98 mW (41.02 mW after ECO 1),
without moving its outline, its macros, its RTL or any target (*Parrotlet-HDR
design plan*, Compact derivative, Closure).

The cause
---------

Run 019 split the compact derivative's power by unit against the 120 MHz
grade: 0.2 mW more, spread over all eight lane units, in the flops' output
nets and the logic. A comparison of the two layouts' sign-off power tables
cell by cell put the whole difference in switching (+0.255 mW), none in the
cells' internal power, and the wire was longer already at global placement:
1.946 m against the grade's 1.784 m. The units picture of run 018's layout
(``make VARIANT=compact picture-units``) showed why. At a placement density
of 0.62 the band below the strips holds about 519,000 um2 of the 573,000 um2
of cells, so the placer had put the rest where there was room: the noise
table in the X channel and under the X pair at the west end, lane 1's back
half partly in the Z and Y channels and under the level memory, 800 um from
the rest of it. The grade's outline lets the same density keep each unit in
one piece.

Run 016 had tried 0.65 and 0.68 and stopped at the tree, whose spread went
over the project's 0.30 ns limit. Those builds had neither the power-aware
steps nor the 200 ps aim at the leaves that run 018 added, so the density
was tried again with both.

Attempts
--------

Each density was built from the floorplan to GDS with ``make VARIANT=compact
gds`` on 4 threads in a working copy of its own, and measured by the
sign-off's power check alone (``signoff run ... --only power``). Setup and
hold are the final stage's own timing at slow and fast in the functional
mode; the spread is the tree stage's for ``clk_core`` at slow.

.. list-table::
   :header-rows: 1

   * - density
     - wire at global placement
     - spread
     - overflow (tracks)
     - setup (slow)
     - hold (fast)
     - workload power
     - paced power
   * - 0.62 (run 018)
     - 1.946 m
     -
     - 0
     - +0.988 ns
     - +0.055 ns
     - 40.984 mW
     - 30.345 mW
   * - 0.68
     - 1.838 m
     - 0.263 ns
     - 1
     - +0.831 ns
     - +0.052 ns
     - 40.934 mW
     -
   * - 0.72
     - 1.829 m
     - 0.166 ns
     - 1
     - +0.913 ns
     - +0.050 ns
     - 40.760 mW
     - 30.165 mW
   * - 0.76
     - 1.699 m
     - 0.333 ns, over the limit
     -
     -
     -
     -
     -
   * - **0.80 (built)**
     - **1.664 m**
     - **0.262 ns**
     - **0**
     - **+0.782 ns**
     - **+0.071 ns**
     - **40.536 mW**
     - **30.018 mW**

The one track over at 0.68 and 0.72 lay in a single gcell at the Z pair's
west macro's south-east corner, where the channel's wiring turns south. At
0.80 the band holds the lanes and no gcell overflows. The tree's spread does
not fall with the density (0.76 failed where 0.72 and 0.80 passed), so a
later change to the placement must be judged at the tree again. The
derivative keeps 0.80.

The built layout
----------------

``make VARIANT=compact gds`` of commit dedc7c8 rebuilt the layout of the
0.80 trial byte for byte (final DEF ``3252c71b...``). Against the 120 MHz
grade, by class from the sign-off's power tables:

.. list-table::
   :header-rows: 1

   * - class (``make power-split``)
     - 120 MHz grade
     - run 018
     - built
   * - flops
     - 14.835 mW
     - 14.913 mW
     - 14.825 mW
   * - clock buffers
     - 4.546 mW
     - 4.539 mW
     - 4.284 mW
   * - clock gates
     - 0.293 mW
     - 0.286 mW
     - 0.301 mW
   * - line and level SRAMs
     - 15.900 mW
     - 15.901 mW
     - 15.901 mW
   * - logic
     - 5.198 mW
     - 5.337 mW
     - 5.218 mW
   * - total
     - 40.779 mW
     - 40.984 mW
     - 40.536 mW

By unit, lane 0 now draws 9.102 mW and lane 1 9.158 mW, against the
grade's 9.210 and 9.183 mW (run 019), and the stream slices 1.392 mW
against 1.367 mW.

The derivative now draws 0.24 mW less than the grade, most of it in the
clock tree, whose wire is 142.5 mm against run 018's 165.1 mm routed
(``make clock-tree-report``). The sign-off measures 1.978 m of signal wire,
against the grade's 2.076 m and run 018's 2.247 m.

ECO 1
-----

The ECO was made again on the new base with its clock nets held
(``make VARIANT=compact eco-gds``). ``make eco-nets`` with clock nets
judged:

::

  nets changed 60, of which in the ECO's report 59, wiring only 1; in the report
  and unchanged 0; clock nets changed 0 of 1264

ECO 1 draws 40.565 mW at the workload and 30.044 mW in the paced run
(sign-off, power check). The reach left after it is 115 um at worst
(``make spare-cells-left``, run 021).

Records
-------

Both configurations ran the whole sign-off with ``--record`` on these
layouts in the main working copy's build folder, the base and the ECO on 4
threads each, side by side.

::

  SIGNOFF FAIL parrotlet_hdr-compact (not signed off): 28 passed; failed: goals; not applicable: frozen, rebuilt, levels, faults, record
  FAIL  goals        6 of 7 items passed, 0 s
          fail pending/power_mw: nothing fails under the pending row parrotlet_hdr-compact*:goals:power_mw: remove the row
  figures: ... cell_area_um2=6.6218e+05 wire_length_um=1.9781e+06 power_mw=40.536 period_ns=8.333 setup_slack_ns=0.78216 hold_slack_ns=0.071036 ...
  SIGNOFF FAIL parrotlet_hdr-compact-eco (not signed off): 31 passed; failed: goals; not applicable: levels, record
  figures: ... synth_cells=32099 ... wire_length_um=1.9904e+06 power_mw=40.565 period_ns=8.333 setup_slack_ns=0.78779 hold_slack_ns=0.071595 ...

Both failed on one item of their goals alone: the pending row for the
power goal, written while it failed, now covered nothing, and the sign-off
asks for such a row to go. It was removed, with ``signoff/pending``, which
held no other row, in the commit of the records (6a30cbe). Every other check
passed, among them ``power`` (40.536 and 40.565 mW against 40.8 mW, within
the goal), ``frozen`` (cells added, removed, moved and resized 0),
``rebuilt`` on the committed views of 00182d8 and ``faults`` on the ECO.
``signoff lock`` gave LOCK PASS with no pending row.

Project checks
--------------

On the base, in the main working copy with the tables of the record run,
every line of the project's checks in ``grade-signoff`` passed with its bad
input failing as it must (one script ran the lines with ``make -k``, exit
0): the equivalence proof, scan shift through all eight chains, the reset
check, the clock report and the clock tree report (tree 4.284 mW on
142.54 mm of clock wire, skew at the flops 0.232 ns at slow), the clock
window (``clk_axil`` may arrive 303 ps later or 253 ps earlier), scan-enable
timing (+22.2 ns at slow), the table's gating and read timing (+2.282 ns at
slow, hold +0.109 ns at fast), the register bank's gating, the spares'
reach (worst 115 um), the gating audit and gate enables, the power split
(40.536 mW against 40.8, paced 30.018 against 30.23) with the estimate at
sensor rate (30.052 mW), the supply at the crossings (0.14% along the
straps, 0.20% at 400 um), current density (18.3% of the limit on Metal1),
the hand-off with its timing models within 8 ps optimistic and 12 ps
pessimistic of flat timing, the shift-mode port budgets, the integration
trial (314 of 314 nets, 0 router violations, 156 supply crossings) and the
pictures.

Not run or open
---------------

* The ECO's hold trial (``make eco-hold-trial``) fails on this layout: the
  same ECO made without the clock nets held changed no clock net either
  (61 nets, 2 of them wiring only, 0 of 1,264 clock nets), so the trial
  cannot show the hold at work here, and it fails as written. It stays in
  as a listed miss (run 021). The held ECO changed no clock net, and
  ``make eco-nets`` judges that.
* The tree's spread is not monotonic in the density (0.76 failed).
