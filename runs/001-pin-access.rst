Run 001: pin access on the rotated line macros
==============================================

The first floorplan stands the six line-window macros as rotated strips in
three pairs, each pair facing a channel of about 150 um. The plan keeps this
floorplan only if detailed routing reaches the macro pins, and otherwise falls
back to unrotated macros in tiers (*Parrotlet-HDR design plan*, Floorplan).
We routed the placed design to settle this before the clock tree.

What was routed
---------------

We routed the whole placed design of the first floorplan, not only the X
channel, because detailed routing took seconds. The design holds 37,294
standard cells after the scan swap and placement repair, the seven macros and
the power grid. It has no clock tree yet, so ``clk_core`` and ``clk_axil``
were routed as plain nets. The die is 2,220.00 by 1,387.26 um, and the X
channel is 149.94 um wide between the pin edges of its two macros.

The run is reproduced with ``make route-trial FLOW_DIR=build/flow-route``,
on 4 threads. It writes the routed DEF, the router's violation report and a
summary into ``route_trial/`` of the flow folder. The routed database feeds no
later stage.

.. list-table::
   :header-rows: 1

   * - setting
     - value
   * - signal layers
     - Metal2 to Metal5
   * - tracks on Metal1 to Metal5
     - 0.48 um (x) by 0.42 um (y), on the cells' pin grid, from the floorplan
   * - global-route capacity reduction
     - Metal2 0.65, Metal3 0.5, Metal4 0.15, Metal5 0.15

Results
-------

.. list-table::
   :header-rows: 1

   * - result
     - value
   * - global-route overflow at the end
     - 0
   * - global-route usage of the reduced capacity
     - Metal2 24.5%, Metal3 19.5%, Metal4 18.0%, Metal5 8.8%
   * - violations after detailed routing
     - 0, also 0 in a separate rule check of the routed design
   * - macro signal pins without an access point
     - 0 of 2,276
   * - macro signal pins not touched by their net's wire
     - 0 of 2,276
   * - wire length, vias
     - 1,886,659 um, 288,651
   * - run time (global route, pin access, detailed route)
     - 0.3 s, 0.1 s, 4.6 s, and 5.6 s for the whole script

The first global routes overflowed by 3,926 tracks on 1,382 gcell edges, and
the router's congestion rounds removed all of it in four extra rounds. The
most crowded spot left is near the south edge at (922, 130) um, away from the
channels.

Detailed routing started from 916 violations and ended with none:

.. list-table::
   :header-rows: 1

   * - violation
     - layer
     - first pass
     - end
   * - metal spacing
     - Metal2
     - 680
     - 0
   * - short
     - Metal2
     - 139
     - 0
   * - insufficient metal overlap
     - Metal2
     - 32
     - 0
   * - metal spacing
     - Metal3
     - 21
     - 0
   * - short
     - Metal3
     - 11
     - 0
   * - short
     - Metal4
     - 3
     - 0
   * - metal spacing
     - Metal5
     - 8
     - 0
   * - short
     - Metal5
     - 20
     - 0
   * - cut spacing
     - Via2
     - 2
     - 0
   * - total
     -
     - 916
     - 0

Pin access on the macros
------------------------

Every signal pin of every macro was reached. The summary of the run reads:

.. code-block:: text

   macro signal pins                 2276 on 2046 nets
   macro pins without access point      0
   macro pins not reached by wire       0
   design rule markers                  0
     on nets or cells of macros         0

Each line macro has 348 signal pins and the level memory 188. The pins are
0.26 um squares on Metal2 along one long edge. Metal3 covers the whole macro
in its abstract and no via can land on a pin. Every pin of a rotated macro is
therefore entered by a short Metal2 stub from the pin edge, across the
preferred direction of Metal2, and beside the macro the wire turns onto a
Metal2 track or goes up to Metal3. Neighbouring pins leave 0.25 um between
them, against a Metal2 spacing of 0.21 um, and the stubs fit side by side.
The DOUT capture flops sit close to their pins. The 384 DOUT nets of the line
macros have a median routed length of 19 um and a longest of 61 um.

Besides the router's own check, we streamed the routed DEF with the kit's
cell and SRAM layouts and ran the kit's Metal1 to Metal5 and via rules on the
whole die, with the extra rules off. It reported no violation in 97 s. This
check was run by hand and is not part of the make target.

Decision
--------

The rotated strips give legal pin access, so the floorplan stays as it is and
the fallback to unrotated tiers is not needed.

Not checked
-----------

* The design had no clock tree, no timing repair and no fill, so the final
  route will differ. Timing was not looked at on the routed design.
* The router cured antenna violations with metal bridges on 110 nets and seven
  diodes on register-bus inputs (``axil_wdata``), none of them on a macro net.
  No antenna rule of the kit was run.
* The router warned that 25 nets, ``clk_core`` among them, keep metal patches
  that sign-off may refuse. ``clk_core`` is one unbuffered net of 462 pins
  until the tree is built, and we will look at this again after clock tree
  synthesis.
* The router led the wires of three nets into their ports or macro pins in a
  last step and did not name them. The pin check above found every macro pin
  touched by its wire.
* The kit's front-end, density and antenna rules were not run.
