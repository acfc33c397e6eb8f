Run 015: ECO 1 with its clock nets held
=======================================

ECO 1 on the 120 MHz grade changes 61 nets against the base, the script's 54
and seven neighbours that the detailed router rerouted. One neighbour is the
clock net ``clknet_2_0_0__00434_``, the level-7 net of the ``clk_core`` tree
below the frame control's clock gate (``u_frame_ctrl.u_control_gate``). It
drives five buffers and 137 registers below them. The router runs over the
whole design with no net held, so a derivative that must keep its clock
nets needs them held before the script runs.

We built the 120 MHz grade to GDS (``make gds``, then ``make eco-gds``),
4 threads a run, and then ran:

* ``make eco-nets``, which now marks clock nets in its list;
* ``make eco-hold-trial``, which builds ECO 1 with ``ECO_HOLD_CLOCKS=1`` in
  ``build/eco_hold_trial/`` and compares it and the released ECO with the
  base;
* ``make eco-nets-bad`` and ``make eco-nets ECO_CLOCKS_JUDGED=1``;
* ``make clock-tree-report`` with the flow's parasitics on the base, the
  released ECO and the held trial (``CLOCK_TREE_POWER=estimate``, since no
  sign-off had run), and the late arrival at each pin of the changed net;
* ``make ECO_DIR=build/eco_recheck eco-gds`` with the new make include, and
  ``make GRADE=140 eco-gds``, to hold the released layouts to their GDS.

What the ECO did to the clock net
---------------------------------

The released ECO moved about 21 um of the net's Metal5 trunk at y = 636.72 um
(x = 1,358.4 to 1,379.5 um) down three tracks in steps, and joined it back
with a short Metal4 stub. The net's capacitance rose by 1.5 fF, to about
224 fF at the slow corner. The branch that feeds ``clkbuf_3_0__f__00434_``
runs through the jog, and the other four branches of the net kept their
arrival.

.. list-table::
   :header-rows: 1

   * - late arrival, ECO 1 less base
     - slow
     - fast
   * - ``clkbuf_2_0_0__00434_/X`` (driver)
     - -0.13 ps
     - -0.05 ps
   * - ``clkbuf_3_0__f__00434_/A``
     - +2.50 ps
     - +1.94 ps
   * - the other four loads
     - -0.04 to +0.13 ps
     - -0.02 to +0.11 ps
   * - 30 registers below ``clkbuf_3_0__f__00434_``
     - +4.0 to +4.6 ps
     - +3.2 to +3.4 ps
   * - 107 other registers below the net
     - +0.2 to +3.5 ps
     - 0.0 to +1.3 ps

The branch through the jog holds the latest registers of the net, so the
spread of the net's 137 registers grew from 64.4 to 68.4 ps at the slow
corner and from 32.3 to 35.6 ps at the fast one. The skew of ``clk_core``
over all 4,740 registers went from 229.7 to 231.9 ps (slow) and from 90.2 to
90.3 ps (fast). Its latest register is elsewhere, and moved by coupling to
the ECO's other new wires, not by this net. Every change is below 7 ps, well
inside the tree's 300 ps limit and the hold margin of +0.054 ns.

The hold
--------

The first hold stopped when the layout tool wrote the held database, which
it refuses while a special box is of odd size in both directions (the log
line is in ``tools/README.rst``). 31 of the router's patches on clock nets
are 5 by 175 nm, the first on ``clknet_2_0__f__00432_``. Each is now held as
two boxes, 4 nm wide and overlapping by 3 nm, whose union is the patch. The
second run held all 1,167 clock nets (20,586 segments and 19,436 vias), and
the script routed with 0 violations and 0 antenna nets. It took the same 22
spares at the same distances as the released ECO.

.. code-block:: text

   held 1167 clock nets, 20586 segments and 19436 vias
   without holding: nets changed 61, of which in the ECO's report 54, wiring only 7; in the report and unchanged 0; clock nets changed 1 of 1167
   clknet_2_0_0__00434_                             wiring only            no                   yes
   held:            nets changed 61, of which in the ECO's report 54, wiring only 7; in the report and unchanged 0; clock nets changed 0 of 1167

.. list-table::
   :header-rows: 1

   * - ECO 1, 120 MHz grade
     - released
     - clock nets held
   * - clock nets changed
     - 1 of 1,167
     - 0 of 1,167
   * - neighbours rerouted
     - 7, one a clock net
     - 7, none a clock net
   * - final DRC markers, antenna nets
     - 0, 0
     - 0, 0
   * - setup WNS slow / hold WNS fast, func
     - +0.842 / +0.054 ns
     - +0.856 / +0.054 ns
   * - largest later clock arrival than the base, slow / fast
     - +6.5 / +3.4 ps
     - +26.4 / +7.8 ps
   * - registers (of 4,924) more than 5 ps later at slow
     - 20
     - 960

The held trial keeps every clock wire, yet moves the clock arrivals more
than the released ECO. The router had to route the bus reset ``_00871_``
around the held trunks, and it ran beside ``clknet_2_0__f__00486_``, whose
capacitance rose from 16.7 to 27.6 fF (typical). Held wiring alone does not
hold clock timing, and the ECO's sign-off still has to judge it.

The check and its bad input
---------------------------

``make eco-nets`` on the released ECO lists ``clknet_2_0_0__00434_`` as a
clock net and passes. With ``ECO_CLOCKS_JUDGED=1`` it fails on that net:

.. code-block:: text

   eco-nets: FAIL clock net clknet_2_0_0__00434_ changed (wiring only)

``make eco-nets-bad`` moves ``NEW Metal5 ( 960 315420 ) ( 11040 * )`` of
``clk_core`` to y = 315840 in a copy of the ECO's final DEF, and the judged
check fails with ``eco-nets: FAIL clock net clk_core changed (wiring only)``.

The released layouts
--------------------

Without ``ECO_HOLD_CLOCKS`` the ECO's recipe and stage key are those of
release 1.4. ECO 1 rebuilt with the new make include in
``build/eco_recheck`` gave a final DEF and GDS byte-identical to
``build/eco``, and that GDS has the SHA-256 of ``views/MANIFEST.tsv``
(``0c61e653``). ECO 1 of the 140 MHz grade, built from the base with the new
include, has the GDS of ``views/g140/MANIFEST.tsv`` (``2637a37b``), and
``make GRADE=140 eco-nets`` finds 0 of its 1,173 clock nets changed.

Not checked
-----------

* No sign-off ran on the held trial, and the compact derivative, which is to
  set both variables, was not built here.
* The held trial was run on the 120 MHz grade only.
* The clock-tree power figures came from the layout tool's estimate and
  were not used.
