Run 018: the compact derivative's power
=======================================

This run takes the compact derivative's workload power down from the
41.67 mW of run 016 towards its locked 40.8 mW without moving its outline,
its arrangement or its RTL (*Parrotlet-HDR design plan*, Compact
derivative, Closure). Each attempt was built from the floorplan or the
clock tree to the final stage with ``make VARIANT=compact gds`` on 4
threads, and measured by the sign-off's power check alone (``signoff run
signoff/parrotlet_hdr_compact.toml --only power``). Overflow is the first
global route's; setup and hold are the final stage's own timing at slow and
fast in the functional mode, not the sign-off's.

Where the power went
--------------------

Against the 120 MHz grade (40.78 mW, run 014), the derivative of run 016
drew 0.55 mW more in its clock tree and 0.34 mW more in its flops and logic.
Its tree builder had kept to buffers throughout (its log says that it keeps
to one family of cells so that the ways from a clock to its registers stay
alike), where the 120 MHz grade's tree is mostly inverters, and its routed
clock nets were 167.3 mm long against 154.7 mm (89.5 mm on the nets at the
registers, 77.8 mm above them). The flops and logic differ by the length of
their nets, since the cells' internal power is the same in both.

Attempts
--------

.. list-table::
   :header-rows: 1

   * - attempt
     - overflow (tracks)
     - setup (slow)
     - hold (fast)
     - workload power
   * - run 016's layout
     - 0
     - +1.129 ns
     - +0.094 ns
     - 41.666 mW
   * - A: power priced in placement and repair, at 1 % of area for 1 % of
       power, which also lines the registers up for their clock
     - 3
     - +0.792 ns
     - +0.069 ns
     - 41.314 mW
   * - B: the tree from buffers and inverters together, named to the tree
       builder
     - (clock tree)
     -
     -
     - ``clk_core`` spread 0.360 ns at slow, over the 0.30 ns limit
   * - C: A and B
     - 3
     -
     -
     - 41.664 mW
   * - D: the price of power at 2 % of area and of period at 4
     - 2
     - +0.649 ns
     - +0.052 ns
     - 41.162 mW
   * - E: A and a power test with random inputs, so that each net's
       switching is priced
     - 2
     - +0.995 ns
     - +0.078 ns
     - 41.012 mW
   * - F: A and the tree's leaves aimed at 200 ps in place of 150 ps at
       the register clock pins (slow corner)
     - 2
     - +0.750 ns
     - +0.044 ns
     - 41.003 mW
   * - G: E and F
     - 2
     - +0.845 ns
     -
     - 40.997 mW
   * - G with the mouth blockages at 15%
     - 5
     -
     -
     - 40.997 mW
   * - G with a Metal2 reserve of 0.45
     - 1
     - +0.856 ns
     -
     - 40.987 mW
   * - H: G with D's prices
     - 2
     - +0.991 ns
     - +0.029 ns
     - 40.967 mW
   * - H with the prices at 4 and 8
     - 2
     - +0.817 ns
     - +0.070 ns
     - 41.220 mW
   * - H and G with a power test that follows 2,048 cycles of the bench's
       workload at the ports, in place of random inputs
     - (clock tree)
     -
     -
     - ``clk_core`` spread 0.376 and 0.474 ns
   * - **I: H with a Metal2 reserve of 0.45 (built)**
     - **0**
     - **+0.988 ns**
     - **+0.055 ns**
     - **40.984 mW**
   * - I with wire-length-driven global placement
     - (clock tree)
     -
     -
     - ``clk_core`` spread 0.328 ns
   * - I with slack beyond the target given up for area and power
     - 3
     - +0.581 ns
     - +0.060 ns
     - 40.996 mW
   * - I with double-spaced wiring on every level of the tree above the
       registers
     - 8
     - +0.977 ns
     - +0.066 ns
     - 40.955 mW
   * - and on the nets at the registers
     - 6
     - +0.982 ns
     - +0.073 ns
     - 40.943 mW
   * - I with the mouth blockages at 30%
     - 0
     - +0.519 ns
     - +0.092 ns
     - 40.937 mW
   * - I with the mouth blockages at 25%
     - (clock tree)
     -
     -
     - a tree net drives 9 pins, over the fanout limit of 8
   * - the blockages at 30% and double spacing on every clock net
     - 7
     - +0.826 ns
     - +0.096 ns
     - 40.901 mW

Pricing power in placement and repair gave the most, 0.35 mW, and its
power test with random inputs another 0.30 mW. The later changes moved the
figure by a few hundredths of a milliwatt either way, about as much as two
placements of the same settings differ. The workload's own port activity
would price the nets that the sign-off's workload moves, but every tree
built on it spread beyond the project's 0.30 ns limit. That trial's port
dump came from the bench's workload run in a wrapper that dumped the ports,
cut to 2,048 cycles from cycle 3,000 by a script outside the project; neither
was kept, since the attempt failed. The attempts below
40.98 mW either overflow at global route or leave setup 0.10 ns from the
kept margin of +0.417 ns, so the build keeps I.

The built layout
----------------

``make VARIANT=compact gds`` of commit 94e1c79 rebuilt the layout of
attempt I and measured 40.984 mW again. Its trees are mostly inverters
(902 inverters and 224 buffers; 1,049 cells in ``clk_core``'s tree with
149.6 mm of wire by the tree builder's estimate), and its routed clock nets are 165.1 mm long (87.2 mm at
the registers, 77.9 mm above). By the power split against the 120 MHz
grade:

.. list-table::
   :header-rows: 1

   * - class
     - 120 MHz grade
     - run 016
     - built
   * - flops
     - 14.835 mW
     - 14.970 mW
     - 14.913 mW
   * - clock buffers
     - 4.546 mW
     - 5.094 mW
     - 4.539 mW
   * - clock gates
     - 0.293 mW
     - 0.296 mW
     - 0.286 mW
   * - line and level SRAMs
     - 15.900 mW
     - 15.901 mW
     - 15.901 mW
   * - logic
     - 5.198 mW
     - 5.398 mW
     - 5.337 mW
   * - total
     - 40.779 mW
     - 41.666 mW
     - 40.984 mW

The tree now draws what the 120 MHz grade's does. The 0.21 mW left over
the grade is the flops' switching (+0.09 mW, on their output nets) and the
logic (+0.14 mW). The flops' internal power is 0.01 mW lower than the
grade's, so we take the difference to be the length of the signal nets:
the sign-off measures 2.25 m of signal wire against the grade's 2.08 m
(2.17 m in run 016). The paced run draws 30.345 mW
against the project's target of 30.23 mW (30.846 mW in run 016).

Both grades' final DEFs rebuilt byte for byte on the same commit
(``4c7ab5f3...`` and ``6a411e0e...``), since the power-aware steps and the
leaf aim are set for the compact derivative alone.

ECO 1
-----

The ECO was made again on the new base (``make VARIANT=compact eco-gds``)
with its 1,236 clock nets held: 22 spares, 52 nets whose pins the script
changed, 0 router violations. ``make eco-nets`` with clock nets judged:

::

  nets changed 53, of which in the ECO's report 52, wiring only 1; in the report
  and unchanged 0; clock nets changed 0 of 1236

The one neighbour, ``net3715`` (a repair buffer's net into the line window's
``front_pixels[50]`` register), runs on Metal5 at y = 885.78 um from x =
1,103.5 to 1,322.9 um, over the Y pair. The router moved 34 um of it, from x
= 1,145.3 to 1,179.4 um, one track north, where the ECO's new nets from the
window sums cross it. Without the clock nets held, the same ECO moved one
clock net, ``clknet_3_2__f__00490_`` (``make eco-hold-trial``). The
window-sum XOR2 and XNOR2 again come from a cluster 322 to 349 um from their
registers in the Z channel; the ECO's paths keep +2.496 ns of setup at slow
and +0.7 ns of hold at fast, or more (``make eco-paths``).

A first copy of the build folder carried a netlist of the frozen RTL in the
ECO's synthesis folder, from a make of the ECO folder without its guard in
an earlier session. The ECO's sign-off failed ``equiv`` on exactly the
three registers that ECO 1 changes, and the views' manifest named that
netlist. The ECO's synthesis was made again from the patched RTL (the same
netlist that the views of run 016 named, ``1c189827...``) and the sign-off
was run again.

Records
-------

Both configurations ran the whole sign-off with ``--record`` on these
layouts in ``build/`` of the working copy, the base on 4 threads and the ECO
on 6. The lock check had nothing to compare there, since the copy of the
specification's lock stands beside the main working copy only; ``signoff
lock`` there gave LOCK PASS on the merged commit.

::

  SIGNOFF OPEN parrotlet_hdr-compact (not signed off): 27 passed; open: goals
  figures: ... wire_length_um=2.2468e+06 power_mw=40.984 period_ns=8.333 setup_slack_ns=0.98833 hold_slack_ns=0.054948 ...
  SIGNOFF OPEN parrotlet_hdr-compact-eco (not signed off): 30 passed; open: goals
  figures: ... synth_cells=32099 ... wire_length_um=2.2613e+06 power_mw=41.017 period_ns=8.333 setup_slack_ns=0.98833 hold_slack_ns=0.054968 ...
          fail power_mw: 41.017 (at most 40.8) [open: ...]

Every other check passed on both, among them ``frozen`` (cells added,
removed, moved and resized 0) and ``rebuilt`` on the ECO. The sign-off's
clock slew at typical is 108 ps at the registers, within its 150 ps.

Project checks
--------------

On the base, with the sign-off's tables of the record run: scan shift, the
reset check, the clock report and the clock tree report, the clock window
(``clk_axil`` may arrive 231 ps later or 226 ps earlier), scan-enable
timing, the table's gating and read timing (+1.967 ns at slow, +0.137 ns
hold at fast), the register bank's gating, the spares' reach (worst 117 um),
the gating audit and the gate enables, the supply at the crossings (0.21%
along the straps, 0.27% at 400 um), current density (21.8% of the limit on
Metal1), the hand-off with the timing models within 9 ps optimistic and
18 ps pessimistic of flat timing, the shift-mode port budgets and the
integration trial passed, each with its bad input failing as it must. The
power split fails its targets, as it must while the power misses: 40.984
against 40.8 mW and 30.345 against 30.23 mW. With the paced split failing,
the estimate at sensor rate does not run; it serves the 140 MHz grade.

On ECO 1, with the tables of its record run: the reach left after the ECO
(worst 117 um, the same tie-high cells as on the base) with its bad input,
the supply at the crossings (0.21% along the straps, 0.27% at 400 um),
current density (22.0% of the limit), the hand-off with its timing models
again within 9 ps optimistic and 18 ps pessimistic, the integration trial
(314 of 314 nets, 0 router violations, 156 supply crossings), the gate
enables and the table's read timing (+1.972 ns, hold +0.137 ns) passed. The
power split fails its targets as on the base: 41.017 against 40.8 mW at the
workload and 30.373 against 30.23 mW in the paced run.

