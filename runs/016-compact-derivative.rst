Run 016: the compact derivative and ECO 1 on it
===============================================

This run builds the frozen RTL at the 120 MHz grade's clocks in an outline of
1,989.60 x 1,243.62 um, 19.6% below the frozen one, and makes ECO 1 on it in
metal with its clock nets held (*Parrotlet-HDR design plan*, Compact
derivative). Every layout was built with ``make VARIANT=compact gds`` on
4 threads. The 120 MHz and 140 MHz grades rebuilt their final DEFs byte for
byte after the changes (SHA-256 ``4c7ab5f3...`` and ``6a411e0e...``, the
same as a build of release 1.4's commit, whose base GDS matched the committed
manifests). The recorded layouts were signed off with ``--record`` for
``parrotlet_hdr-compact`` and ``parrotlet_hdr-compact-eco`` on commit
ecc1898, whose layouts later commits leave unchanged.

Floorplan
---------

The plan's arrangement keeps the 150 um line channels, stands the X pair on
the core's west edge and turns the level memory (``MXR90``) into the
north-east corner with its pins facing west across a channel of 140.34 um.
The floorplan stage reported a starting utilization of 64.6% (target 65%
+- 1), 180 south and 134 west pins. The floorplan check read the stage's
report and passed, and failed on both of the derivative's bad inputs:

::

  FAIL macro_orientation: u_level_memory.u_sram.u_macro stands at (1748.00, 812.70) um,
       the floorplan put it at (1788.00, 812.70); ... the level memory's channel is 100.3 um (want 140.3)
  Error: floorplan.tcl, 72 floorplan: starting utilization 67.62 % is outside 65 % +- 1 points

Closure
-------

The first build met timing at once (final setup +0.827 ns at slow, hold
+0.030 ns at fast) and routed with no marker in 32 s, but its global route
ended 93 tracks over the adjusted capacity on 73 gcell edges (84 on
Metal2), all in the X channel's mouth. The router's congestion report named
the noise table's entries and read selects among the nets there. Each
change below was judged at global route.

.. list-table::
   :header-rows: 1

   * - attempt
     - overflow
     - setup at global route
     - where, or what failed
   * - plan's arrangement
     - 93
     - +0.470 ns
     - X mouth, y 482 to 518 um
   * - mouth blockage 80 um up the channel at 30%
     - 7
     - +0.389 ns
     - X channel 540 to 590 um, just above the blockage
   * - and placement density 0.68
     -
     -
     - clock tree: ``clk_core`` spread 0.383 ns (limit 0.30)
   * - mouth blockage 120 um up at 30%
     - 40
     - +0.694 ns
     - X channel 605 to 633 um
   * - 80 um at 30%, Metal2 adjustment 0.55
     - 8
     - +0.296 ns
     - X channel
   * - 80 um at 30%, noise table in an inclusive region below the strips
     -
     -
     - placement: GPL-0301, the region closes to every other cell (114%)
   * - 80 um at 30%, placement density 0.65
     -
     -
     - clock tree: ``clk_core`` spread 0.355 ns
   * - pairs 70 um off the west edge (level channel 70.74 um)
     - 75
     - +0.635 ns
     - Z mouth, where the table moved
   * - the same with the blockage 80 um up at 30%
     - 103
     - +0.612 ns
     - Z channel
   * - 80 um at 30%, routability-driven placement
     - 15
     - +0.434 ns
     - X channel
   * - 80 um at 30%, Metal2 adjustment 0.5
     - 3
     - +0.393 ns
     - X channel at 533 to 562 um
   * - Metal2 adjustment 0.5 alone
     - 8
     - +0.567 ns
     - X mouth
   * - 80 um at 20%, Metal2 adjustment 0.5 (built)
     - 0
     - +0.654 ns
     -

The built layout (commit 54e85a5 on) ends global route with 0 overflow. Its
final stage reads setup +1.129 ns at slow and hold +0.094 ns at fast in the
functional mode, with no routing marker and no antenna net. ``make
picture-congestion`` draws the route's use of each gcell
(``doc/images/congestion_compact.png``): the X mouth and the area south-west
of it stay the busiest, with 20 of 24,587 gcells estimated at or just over
the tracks left free.

Power
-----

The sign-off measured 41.666 mW at the workload, over the locked 40.8 mW.
``power_split.py`` on the sign-off's table, against the 120 MHz grade's
40.779 mW of the same build:

.. list-table::
   :header-rows: 1

   * - class
     - 120 MHz grade
     - compact
   * - flops
     - 14.835 mW
     - 14.970 mW
   * - clock buffers
     - 4.546 mW (1,059 cells)
     - 5.094 mW (1,016 cells)
   * - clock gates
     - 0.293 mW
     - 0.296 mW
   * - line SRAMs, level SRAM
     - 13.748, 2.152 mW
     - 13.749, 2.152 mW
   * - logic
     - 5.198 mW
     - 5.398 mW

The tree builder chose buffers throughout (``buf_2`` 447, ``buf_4`` 224,
``buf_8`` 243), where the 120 MHz grade's tree is mostly inverters, and its
``clk_core`` tree has 152 mm of wire against 138 mm. Three attempts, each
built to the final stage and measured by the sign-off's power check alone:

.. list-table::
   :header-rows: 1

   * - attempt
     - workload power
     - note
   * - the tree from inverters alone (``inv_2`` to ``inv_16``)
     - 41.799 mW
     - 1,227 cells, 165 mm of wire, setup +0.792 ns
   * - sink clusters at most 30 um across
     - 42.279 mW
     - 164 mm of wire, setup +0.760 ns
   * - the first arrangement's mouth blockage and Metal2 adjustment
     - 41.196 mW
     - global route overflows by 93 tracks
   * - built
     - 41.666 mW (41.705 after ECO 1)
     -

None reached 40.8 mW. The miss stays open in ``signoff/pending`` and the
README gives the figure.

Record
------

Both configurations ran the whole sign-off with ``--record`` on the built
layouts (6 threads each, side by side, 52 and 55 minutes). Every check
passed but the power goal, and the ECO's ``rebuilt``, whose views were
committed after the run started:

::

  SIGNOFF FAIL parrotlet_hdr-compact (not signed off): 28 passed; failed: goals
  figures: ... power_mw=41.666 period_ns=8.333 setup_slack_ns=1.1288 hold_slack_ns=0.081659 ...
  SIGNOFF FAIL parrotlet_hdr-compact-eco (not signed off): 30 passed; failed: rebuilt, goals
          fail power_mw: 41.705 (at most 40.8)

ECO 1
-----

``make VARIANT=compact eco-gds`` held 1,124 clock nets (20,663 segments and
19,296 vias) as special wiring and ran ``eco/ghost_inclusive.tcl``
unchanged: 22 spares, 53 nets whose pins changed, 0 router violations and 0
antenna nets. ``make eco-nets`` with clock nets judged:

::

  nets changed 58, of which in the ECO's report 53, wiring only 5; in the report
  and unchanged 0; clock nets changed 0 of 1124

The five neighbours (``_01141_``, the capture clock gates' enable, and
``_15252_``, ``net3352``, ``net5498`` and ``net5570`` in the lanes) each run
on Metal5 across the Z and Y pairs at y = 852 to 858 um, the rows where the
ECO's new nets from the window sums in the Z channel reach the spares at the
channel's mouth. The router moved their Metal5 spans by one to ten tracks.
The window sums stand in the Z channel, so the five XOR2 and five XNOR2 of
each lane were taken from a cluster 320 to 334 um from their registers'
centre. The ECO's final stage reads setup +1.132 ns and hold +0.094 ns in
the functional mode.

Equivalence
-----------

The project's equivalence run proved the 120 MHz, 140 MHz and both ECO 1
netlists equal to their RTL with exit 0: 2,304 compare points each (126
outputs, 1,860 SRAM pins, 318 clock-gate inputs), all proved, none open,
with registers free. A netlist mutant (an inverter in lane 0's second
divider stage made a buffer) and an RTL mutant (a tie in the divider stage's
second bit taking the wrong branch) each made it fail. The sign-off's
``equiv`` on the 120 MHz and 140 MHz grades left ``points.txt`` empty, and
its ``rtl`` check left 568 (120 MHz) and 569 (140 MHz) of 16,735 registers
to random cycles, all of them product registers of the lanes, none in a
divider stage. The compact ECO's netlist was proved the same way in 16 s.

Not run or not checked
----------------------

* The trials were judged by the flow's own timing and the sign-off's power
  check alone. Only the built layout was signed off whole.
* The congestion picture is estimated from the router's guides and counts
  a guide's wire on every gcell edge it spans.
