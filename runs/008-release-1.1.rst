Run 008: release 1.1
====================

A reading of the release 1.0 hand-off found six faults in the views, the
constraints' coverage and the records (*Parrotlet-HDR design review*, I1 to
I6). None needed a change to the RTL or the layout. The release run is
``make signoff SIGNOFF_FLAGS=--release`` in a fresh clone of commit
9fed959, with an empty build folder and 4 threads. It built the design from
the RTL to GDS, ran the whole sign-off under the release bars and then every
project check with its bad input, the new ones included. It took
33.3 minutes.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 6 s
   PASS  structure    7 of 7 items passed, 21 s
   PASS  antenna      1 of 1 items passed, 111 s
   PASS  placement    3 of 3 items passed, 152 s
   PASS  crossings    5 of 5 items passed, 166 s
   PASS  equiv        6 of 6 items passed, 215 s
   PASS  grid         7 of 7 items passed, 224 s
   PASS  routing      6 of 6 items passed, 466 s
   PASS  power        4 of 4 items passed, 548 s
   PASS  rtl          7 of 7 items passed, 730 s
   PASS  lvs          11 of 11 items passed, 760 s
   PASS  drc          3 of 3 items passed, 770 s
   PASS  bench        16 of 16 items passed, 778 s
   PASS  macros       11 of 11 items passed, 780 s
   PASS  coverage     6 of 6 items passed, 782 s
   PASS  gatesim      24 of 24 items passed, 804 s
   PASS  parasitics   3 of 3 items passed, 821 s
   PASS  electrical   19 of 19 items passed, 821 s
   PASS  slack        42 of 42 items passed, 821 s
   PASS  corners      12 of 12 items passed, 821 s
   PASS  ir           2 of 2 items passed, 840 s
   PASS  exceptions   3 of 3 items passed, 890 s
   PASS  constrained  19 of 19 items passed, 890 s
   PASS  clocks       13 of 13 items passed, 890 s
   PASS  sdc          21 of 21 items passed, 890 s
   PASS  mutants      2 of 2 items passed, 922 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
    figures: bench_mpixel_per_s=240.01 bench_update_latency_cycles=15 synth_cells=32837
    die_area_um2=3.0791e+06 core_area_um2=3.0012e+06 cell_area_um2=6.38e+05
    wire_length_um=2.0316e+06 power_mw=54.46 period_ns=8.333 setup_slack_ns=1.1467
    hold_slack_ns=0.022935 timed_endpoints=21483 exceptions=6 excepted_endpoints=26
    max_delays_ns=8.333
   SIGNOFF PASS parrotlet_hdr: 30 passed; not applicable: frozen, rebuilt, levels, faults

The layout is that of run 007: the flow rebuilt the same final DEF, and every
sign-off figure but the simulator's run time is unchanged, so the record
stands as run 006 wrote it.

Each project check ran on the release database after the sign-off, and each
bad input failed as it should:

.. code-block:: text

   floorplan check       PASSED: 0 of 8 checks failed
   scan shift            SCAN SHIFT PASS (bypassed chain: FAIL 1 of 8)
   reset check           XCHECK PASS, seeds 1 and 2 (unreset flop: XCHECK FAIL)
   clock window          PASS, clk_axil 0.214 ns later or 0.267 ns earlier at fast (400 ps required: FAIL)
   scan enable           4,999 pins, setup +20.596 ns slow, hold +0.320 ns fast (39 ns budget: setup -8.404)
   table gating          TABLE GATING PASS (bypassed entry: FAIL)
   table read timing     address to entry +2.886 ns setup at slow, +0.159 ns hold at fast
   supply at crossings   required pitch 400 um: within 3 % (limit of 0.1 %: fails)
   current density       CURRENT DENSITY PASS (tightened limits: FAIL)
   hand-off views        HANDOFF CHECK PASS (swapped pins, setup- and hold-optimistic models, reset arc: FAIL)
   shift budgets         every group read from the sign-off at every corner (other budgets: stops)
   integration trial     INTEGRATION TRIAL PASS: 314 of 314 nets connected, 0 router violations,
                         205 of 205 supply crossings placed (pin under an obstruction: FAIL)

LEF abstract and the integration trial
--------------------------------------

The abstract's writer blocked every layer from Metal1 to TopMetal1 with one
rectangle the size of the die, over every signal pin and supply strap. Our
own view check compared only the list of blocked layers and passed it. The
hand-off step now rewrites the obstructions. Each signal pin keeps a corridor
on its own layer from the die edge to its inner end, and each TopMetal1 strap
stays uncovered, both with the layer's spacing from the technology LEF.

The integration trial places the abstract alone in a top 80.64 um larger on
every side, lays VDD and VSS straps on TopMetal2 that cross each block strap
every 400 um, and routes all 314 signal pins to pins of the top. The router
and the grid generator enter a macro's own pin or strap through its
obstruction without a violation, so the trial checks every wire and via
against the obstructions itself.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 abstract
     - release 1.1 abstract
   * - obstruction rectangles, Metal1 to TopMetal1
     - 6
     - 502
   * - pins reached without crossing an obstruction
     - 0 of 314
     - 314 of 314
   * - TopVia2 crossings clear of obstructions
     - 0 of 205
     - 205 of 205
   * - router violations, open nets
     - 0, 0
     - 0, 0
   * - trial
     - FAIL
     - PASS

Its bad input, an abstract with one more Metal2 obstruction over
``state_in_tdata[0]``, fails on that pin. The release 1.0 figures come from
the same trial run on run 007's abstract.

Timing models
-------------

All three models are now timed at the block's budgets in setup and hold and
held per port to the flat read-back of the same corner. The reset pins are
left out, because their bound ignores clock latency, which no arc from a
clock pin can carry. Before that change the models' reset arcs were
optimistic:

.. list-table::
   :header-rows: 1

   * - setup slack at the reset pins (ns)
     - flat
     - model, release 1.0
     - model, release 1.1
   * - ``rst_core_n``, slow
     - 7.284
     - 8.822
     - no arc
   * - ``rst_axil_n``, slow
     - 7.699
     - 9.280
     - no arc
   * - ``rst_core_n``, fast
     - 7.920
     - 8.645
     - no arc
   * - ``rst_axil_n``, fast
     - 8.087
     - 8.798
     - no arc

Over 1,632 port checks the models are at most 4.3 ps optimistic and 12.4 ps
pessimistic, and each group's worst slack lies within 5 ps of the sign-off's
in setup and hold at every corner. The fast model's hold at
``pix_in_tdata[3]`` reads 0.087 ns against the sign-off's 0.090 ns.

The scan-shift table first took the read-back alone, which counts the
budgets from one reference register at all three corners. Against the
sign-off it was up to 28 ps optimistic, and it read 43 ps of hold at the
reset pins where the sign-off reads 23 ps. Each figure is now the worse of
the two.

Clock pins
----------

With the 100 ps window taken out of the inter-clock uncertainty, the
crossings tolerate this skew between the pins:

.. code-block:: text

   corner  axil later  bound by                     axil earlier  bound by
   slow         0.529  hold core -> axil                   0.785  hold axil -> core
   typ          0.345  hold core -> axil                   0.443  hold axil -> core
   fast         0.214  hold core -> axil                   0.267  hold axil -> core

Hold bounds every figure: the frame counter into the register read data
when ``clk_axil`` is late, and the table write data into the noise table when
it is early. Setup on the crossings has 2.58 ns or more.

Scan enable
-----------

``make scan-enable-timing`` frees ``scan_en`` in shift with the tester's
budget and times it in the open timer:

.. code-block:: text

   corner    setup     hold max_delay min_delay  end_slew tree_slew     limit endpoints  flops  gates
   slow     20.596    1.083     7.638     0.887     0.386     0.808     2.507      4999   4919     80
   typ      23.952    0.578     4.506     0.497     0.258     0.473     2.507      4999   4919     80
   fast     25.772    0.320     2.817     0.299     0.173     0.275     2.507      4999   4919     80

The tree is not the one that scan stitching built (716 buffers in four
levels). With the net constant in both modes, the timing repair removed 678
of those buffers and rebuffered the net with ``sg13g2_buf_1`` and
``sg13g2_inv_1`` cells 19 levels deep. We also tried leaving ``scan_en`` free
in the sign-off's own shift mode. The sign-off's timing, crossings and
early checks passed, and the repair kept an 8-level tree of 2.57 ns, but the
back end then took another course through setup repair:

.. list-table::
   :header-rows: 1

   * - figure
     - release database
     - ``scan_en`` free in shift, back end rerun
   * - setup, func, slow (ns)
     - +1.147
     - +0.789
   * - hold, func, fast (ns)
     - +0.090
     - +0.086
   * - hold, shift, fast (ns)
     - +0.023
     - +0.047
   * - scan enable, deepest pin at slow (ns)
     - 7.638
     - 2.565
   * - placed standard cells
     - 39,052
     - 39,305

That trial changed the layout and lost 0.36 ns of functional setup for a
check that the project's own target already makes, so the release keeps the
shift constraints of 1.0.

Placement guides
----------------

The placed units (``make picture-units``) show each lane split into a front
half in the west and a back half in the east, against the first plan. We
tried the layout tool's regions on copies of run 007's grid database and
judged them at placement, slow corner, ideal clocks. A region keeps every
other cell out, whatever its type.

.. list-table::
   :header-rows: 1

   * - trial
     - wire length (m)
     - lanes, worst setup (ns)
     - table read, worst setup (ns)
   * - no guides (run 007's placement)
     - 1.799
     - -0.100
     - +2.918
   * - each lane's registers fenced under its pair, the table's under the Z
       pair
     - 3.898
     - -2.681
     - +0.858
   * - every cell of the lanes and the table fenced
     - 3.378
     - -15.423 (worst endpoint of the design)
     - not measured

The guides were not taken. The trials stopped at placement, before the
clock tree, repair and routing.

Not checked or thin
-------------------

* The integration trial routes the abstract alone, with one offset of the
  SoC's straps, and checks no router that obeys obstructions over pins.
* The reset pins' delays in the integration notes rest on the open timer's
  clear arcs, which the sign-off does not time.
* Only the project's own check times the scan-enable tree.
* Hold in shift mode is 23 ps at the fast corner, as in run 007.
* The sign-off's DRC treats the SRAMs as black boxes and checks no density,
  and the equivalence proof leaves 570 of 16,735 compare points to random
  cycles, as in run 007.
