Parrotlet-HDR integration notes
===============================

Parrotlet-HDR sits between the ISP stream hub and the frame-memory ports of
the SoC. It takes pixels and the stored state of the same pixels on two
AXI4-Stream inputs and returns the updated state on a third. These notes give
what the SoC must provide around the block. Ports and registers are in
*Parrotlet-HDR interface*.

Clocks
------

``clk_axil`` must be ``clk_core`` divided by two in the SoC's clock
generator, with its rising edge on every other rising edge of ``clk_core``.
Both clocks are timed together inside the block as synchronous clocks, and no
path between them has a synchronizer. The two pins must therefore arrive
within 100 ps of each other at the block's west edge. The block's constraints
add that window to the clock uncertainty between the two clocks, so it falls
on every crossing and on no path that starts and ends on one clock, the
register-bus ports included. The two clock trees inside the block are
balanced to each other.

The crossings tolerate more skew at the pins than the 100 ps required. With
the window taken out of the uncertainty, each crossing's worst slack gives
the skew that it tolerates, and hold bounds both directions at every corner
(``make clock-window``, run 008):

.. list-table::
   :header-rows: 1

   * - corner
     - ``clk_axil`` later than ``clk_core``
     - ``clk_axil`` earlier than ``clk_core``
   * - slow
     - 529 ps
     - 785 ps
   * - typical
     - 345 ps
     - 443 ps
   * - fast
     - 214 ps
     - 267 ps

A late ``clk_axil`` is bound by the frame counter into the register read
data (``u_frame_ctrl.frame_count[14]`` to ``u_regbank.read_data[14]``), and
an early one by the table write data into the noise table
(``u_regbank.table_write_data[13]`` to
``u_noise_table.g_entry[0].g_stored.entry[13]``). The check moves one clock
by the tolerated skew and confirms that the bounding path then has no slack
left, and it fails where a corner tolerates less than 100 ps.

In scan shift both clock pins carry the same 25 MHz tester clock, edge
aligned, with ``test_mode`` high and ``scan_en`` high while the chains
shift. The block's shift constraints hold ``scan_en`` high, so the sign-off
does not time its tree. ``make scan-enable-timing`` frees it with the
tester's budget (10 ns at most, 0 ns at least, after the clock at the
registers' mean arrival) and times it to all 4,999 scan enable pins (4,919
scan flops and 80 clock gates) at each corner (run 008):

.. list-table::
   :header-rows: 1

   * - corner
     - setup slack (ns)
     - hold slack (ns)
     - delay from the pin (ns)
     - worst transition (ns)
   * - slow
     - 20.596
     - 1.083
     - 0.887 to 7.638
     - 0.808
   * - typical
     - 23.952
     - 0.578
     - 0.497 to 4.506
     - 0.473
   * - fast
     - 25.772
     - 0.320
     - 0.299 to 2.817
     - 0.275

The tree is deep (7.6 ns at slow), because the timing repair rebuilt the
constant net with small buffers, but it leaves more than 20 ns of the shift
period. The SoC changes ``scan_en`` between shift and capture within the
same budget as the other test inputs.

Resets
------

Either reset pin may fall at any time, alone or together with the other,
with its clock running or stopped. The pin must then stay low until at
least three rising edges of its own clock have occurred while it is low, so
with the clocks stopped the SoC keeps the reset low until the clock has run
for three edges. A shorter pulse can clear the input slices without
resetting the logic behind them, and is not allowed.

Each reset is synchronized inside the block, so the SoC needs no reset
synchronizer of its own. Every output but ``pix_in_tready`` and
``state_in_tready`` changes only on a rising edge of its own clock, also
when a reset falls. The bus readies close on the second ``clk_axil`` edge
after either pin falls, ``bvalid`` and ``rvalid`` also on that edge after
``rst_axil_n`` falls, and ``state_out_tvalid`` falls on the third
``clk_core`` edge after ``rst_core_n`` falls. A transfer taken before then
completes on both sides. A response already waiting when ``rst_core_n``
falls is still delivered. After release, ``pix_in_tready`` and
``state_in_tready`` rise on the third ``clk_core`` edge after the pin
rises, so the first beat is taken on the fourth. Apart from a transfer
taken up to the second ``clk_axil`` edge after the fall, the register bus
takes two ``clk_axil`` edges before it accepts transfers, and it also waits
for the core to leave reset.
``test_mode`` bypasses every synchronizer. The port-level rules are in
*Parrotlet-HDR interface*, Resets.

The reset pins need no timing relation to either clock, because both edges
pass two-flop synchronizers. The timing models therefore have no arcs on
them, and the SoC constrains them as asynchronous inputs. The SoC must
guarantee at each pin:

* that it is driven from a flop or from the reset controller, with no
  glitch, because any low pulse clears the input slices at once;
* the low time given above, at least three rising edges of its own clock.

Inside the block the pin reaches its synchronizers within one core period
(8.333 ns, clock latency aside). Only ``pix_in_tready`` and
``state_in_tready`` change without a clock edge, and they fall when
``rst_core_n`` falls. The delays from the pin, from the hand-off check's
read-back of the 120 MHz grade's views after ECO 1 (``make
eco-release-views``, run 022), are:

.. list-table::
   :header-rows: 1

   * - from
     - to
     - slow (ns)
     - typical (ns)
     - fast (ns)
   * - ``rst_core_n``
     - its four synchronizer inputs
     - 0.625 to 1.027
     - 0.382 to 0.618
     - 0.245 to 0.383
   * - ``rst_core_n``
     - ``pix_in_tready``
     - 3.219 to 3.565
     - 1.938 to 2.146
     - 1.248 to 1.382
   * - ``rst_core_n``
     - ``state_in_tready``
     - 5.993 to 6.630
     - 3.619 to 4.004
     - 2.352 to 2.602
   * - ``rst_axil_n``
     - its synchronizer input
     - 0.799 to 0.886
     - 0.490 to 0.541
     - 0.323 to 0.360

A stream source that samples ``pix_in_tready`` or ``state_in_tready`` must
treat their fall at reset assertion as asynchronous. The beats that it then
offers are dropped with the slices' contents, as the reset rule already
loses them. An SoC that asserts ``rst_core_n`` from a flop of ``clk_core``
and times the fall adds these delays to its own path (the slow maximum for
setup, the fast minimum for hold). In scan shift ``test_mode`` bypasses the
synchronizers, and the reset pins are timed like every other input (Scan
shift port budgets, below).

Software sequence
-----------------

1. Write the noise table (``4*KNOTS`` entries, read KNOTS first) and the
   staging registers.
2. Set CTRL.ENABLE.
3. For each frame, write the next frame's staging registers any time after
   the current frame has started (STATUS.BUSY high) and before the next frame
   starts. An exposure pair with different gains needs its gain, black levels
   and thresholds written in every frame's window. This relies on the
   vertical blanking, in which software sees BUSY low before the next frame
   starts. Without blanking, BUSY is low for only one ``clk_core`` cycle
   between frames.
4. Poll FRAME_COUNT or STATUS to follow progress. STATUS marker flags are
   cleared by writing one.
5. To stop, clear CTRL.ENABLE and wait for STATUS.BUSY to fall. The frame
   that is running finishes, and so does a frame that starts on the edge that
   takes the write. The last state word can still wait on ``state_out`` when
   BUSY falls, so a core reset must wait until the sink has taken it.

Noise-table entries are not shadowed. A write during a frame reaches the
pixels around it in an order that is only partly fixed (*Parrotlet-HDR
interface*, Where requests meet), and it can also move their ghost test, so a
table that depends on the exposure must be written in the vertical blanking.

Blanking
--------

The block takes one pair a cycle and runs at 240 Mpixel/s against the
sensor's 149 Mpixel/s. At the end of each frame it holds both inputs off for
at most ``W + 16`` cycles of ``clk_core`` (1,936 cycles, 16.1 us at a width of
1,920) while it flushes the last two rows. The sensor's vertical blanking
covers this many times over. A source without blanking is held off and loses
nothing. No blanking is needed between lines.

The latency of 16 cycles from a pixel to the state of the pixel two rows above
it holds while a line's beats arrive with at most one idle cycle between
them, which is what a source at sensor rate gives.

Supply
------

The block's supply pins are its TopMetal1 straps (VDD and VSS, vertical,
alternating every 37.8 um). TopMetal2 is the SoC's. The SoC's horizontal
TopMetal2 straps must cross the block's straps and drop vias onto them at a
pitch of 400 um or less, each crossing at least 2.2 um square. The SoC's own
grid drop adds to the block's, so the SoC's budget for its grid must leave the
block its share of the 3%.

A crossing on a strap 2.2 um wide holds one TopVia2 cut with its enclosure.
At a pitch of 400 um each crossing passes about 0.5 mA, so the cut's 2.2 ohm
adds about 1 mV, which the analysis below does not include. A TopMetal2
strap 3.9 um wide or more fits two cuts along the block's strap and halves
it.

The sign-off analysis applies the supply along the whole length of each
TopMetal1 strap, so it does not see the crossings. We therefore analysed the
routed grid again with the supply applied only at crossings, at the sign-off's
power per instance (54.46 mW), for several pitches and four offsets of each,
and took the worst offset (``make ir-crossings``, runs 007 and 008):

.. list-table::
   :header-rows: 1

   * - crossing pitch (um)
     - VDD drop
     - VSS drop
   * - whole straps (sign-off)
     - 1.72 mV (0.14%)
     - 1.48 mV (0.12%)
   * - 100
     - 1.79 mV (0.15%)
     - 1.53 mV (0.13%)
   * - 200
     - 1.95 mV (0.16%)
     - 1.70 mV (0.14%)
   * - 400
     - 2.42 mV (0.20%)
     - 2.12 mV (0.18%)
   * - 800
     - 5.03 mV (0.42%)
     - 4.95 mV (0.41%)
   * - 1,387 (the block's height)
     - 11.67 mV (0.97%)
     - 7.76 mV (0.65%)

Every pitch analysed meets 3%, the largest (1,387 um, one crossing or none
on each strap) included. Pitches beyond the block's height were not analysed.
At the required 400 um the block stays within 0.06 points of the figure
measured at sign-off. The segment and via currents of the same analyses stay
within the kit's DC current-density limits (``make current-density``): the
worst is Metal1 at about 15% of its limit. Only the kit's average DC limits
are checked, with no temperature or RMS limit.

Signals use Metal1 to Metal5 only, so the SoC may route over the block on
TopMetal2 alone.

Metal fill
----------

The block's GDS carries no fill and no no-fill marks on any layer. The SoC
fills over the block on its merged GDS, after its own routing, with the kit's
fill scripts: Activ and GatPoly, Metal1 to Metal5, TopMetal1 and TopMetal2.
Those scripts keep their own distance from every drawn shape (at least
0.42 um on Metal1 to Metal5 and 3.05 um on the top metals), so the block
needs no further keep-out on its logic and routing.

The seven SRAMs are the exception. The kit's SRAM layouts carry no fill, and
nothing in the kit shows that their timing views hold with fill inside them,
so the SoC keeps Activ, GatPoly and Metal1 to Metal4 fill out of their
outlines, the layers that the SRAMs draw on. With the block's origin at its
south-west corner, the outlines are:

.. list-table::
   :header-rows: 1

   * - SRAMs
     - x (um)
     - y (um)
   * - six line-window SRAMs, each 191.34 um wide
     - from 82.08, 423.36, 634.56, 975.84, 1,187.04 and 1,528.32
     - 589.68 to 1,374.16
   * - level memory
     - 1,792.80 to 2,209.44
     - 1,183.14 to 1,374.48

Fill adds capacitance that the hand-off SPEF does not hold. The slow and
fast SPEF scale every capacitance by 1.12 and 0.88, which is the only
allowance for it, so the SoC extracts the block again with its fill and
times it at the top.

Pins
----

All three streams leave on the south edge, next to the ISP stream hub. The
register bus, clocks, resets and scan ports are on the west edge. The north
and east edges have no pins.

South-edge port order
~~~~~~~~~~~~~~~~~~~~~

The order follows the ISP stream hub and was recorded at RTL freeze. From
west to east, each bus from bit 0 up:

.. list-table::
   :header-rows: 1

   * - position
     - ports
   * - 1 to 28
     - ``pix_in_tdata[0:23]``, ``pix_in_tuser``, ``pix_in_tlast``,
       ``pix_in_tvalid``, ``pix_in_tready``
   * - 29 to 104
     - ``state_in_tdata[0:71]``, ``state_in_tuser``, ``state_in_tlast``,
       ``state_in_tvalid``, ``state_in_tready``
   * - 105 to 180
     - ``state_out_tdata[0:71]``, ``state_out_tuser``, ``state_out_tlast``,
       ``state_out_tvalid``, ``state_out_tready``

The pins are Metal2, spread evenly between 40 um from each corner. The pin
placement script holds the same list, and the floorplan check holds the
layout to it.

Releases
--------

Release 1.3 carries spare cells in its base layers and the first change after
release, ECO 1, made in metal on them. ECO 1 changes the ghost test and the
reset value of ``GHOST_THRESHOLD`` and nothing else at the ports or
registers.

.. list-table::
   :header-rows: 1

   * - release
     - ghost when the level sum is
     - ``GHOST_THRESHOLD`` after reset
     - ghost detection off at
   * - 1.0 to 1.2, and the base of 1.3
     - greater than ``GHOST_THRESHOLD``
     - 8
     - 27 or more
   * - 1.3 (base with ECO 1)
     - at least ``GHOST_THRESHOLD``
     - 9
     - 28 or more

A block whose threshold is never written ghosts exactly as before, since a
sum greater than 8 is a sum of at least 9. Software that writes the threshold
must write one more than before to keep its old behaviour.

ECO 1 changes only the connections of cells that the base already holds
(spare cells) and the wiring on Metal1 to Metal5 and Via1 to Via4. Its
sign-off compares its final layout with the base's and holds every cell, its
master and place, the ports, the pins and their order, the outline, and
TopMetal1, TopMetal2 and their vias unchanged (the ``frozen`` check of
``signoff/parrotlet_hdr_eco.toml``, on the final layouts).

Release 1.4 adds the 140 MHz grade with ECO 1 made on it in the same way
(``signoff/parrotlet_hdr_140_eco.toml``); its 120 MHz grade is release 1.3's
layout, rebuilt byte for byte. Both grades after ECO 1 follow the ghost rule
of release 1.3 (Variants).

Variants
--------

The block is built in three variants of the same frozen RTL, each with ECO 1
made on it in metal:

* the 120 MHz grade, which every release has carried
* the 140 MHz grade, from release 1.4
* the compact derivative of the 120 MHz grade, from release 1.5, in an
  outline 19.6% smaller

Every variant has the same ports, ``clk_axil`` at half the core clock, the
same port budgets in ns, clock-pin window, resets and scan shift, and the
same pins on the same edges in the same order. After ECO 1 all three behave the same
at their ports, cycle for cycle, and follow the ghost rule of release 1.3
(Releases).

The two grades take the same place in the SoC's floorplan. The outline,
every pin with its layer, shape and place, the pin order and the supply
straps on TopMetal1 are the same in both LEF abstracts (``make
grade-pins``). The compact derivative needs a place of its own. Its pins
keep their edges and order but sit at other positions along its shorter
south and west edges. Its TopMetal1 straps keep the same pitch and the same
offset from the core's west edge, so the SoC's TopMetal2 grid crosses them
as it crosses the grades' straps.

.. list-table::
   :header-rows: 1

   * -
     - 120 MHz grade
     - 140 MHz grade
     - compact derivative
   * - ``clk_core`` / ``clk_axil``
     - 8.333 / 16.666 ns
     - 7.142 / 14.284 ns
     - 8.333 / 16.666 ns
   * - throughput
     - 240 Mpixel/s
     - 280 Mpixel/s
     - 240 Mpixel/s
   * - update latency at sensor rate
     - 16 cycles at most
     - 16 cycles at most
     - 16 cycles at most
   * - outline
     - 2,219.52 x 1,387.26 um
     - the same
     - 1,989.60 x 1,243.62 um
   * - pins and pin order
     - as under Pins
     - the same places
     - the same edges and order, other places
   * - TopMetal1 supply straps
     - as under Supply
     - the same
     - the same pitch and offset from the core's west edge
   * - port budgets, clock-pin window, resets, scan shift
     - as in this document
     - the same, in ns
     - the same
   * - views
     - ``views/``
     - ``views/g140/``
     - ``views/compact/``
   * - sign-off configurations
     - ``parrotlet_hdr``, ``parrotlet_hdr-eco``
     - ``parrotlet_hdr-140``, ``parrotlet_hdr-140-eco``
     - ``parrotlet_hdr-compact``, ``parrotlet_hdr-compact-eco``
   * - power, workload after ECO 1 (typical)
     - 41.09 mW (run 022)
     - 48.15 mW (run 022)
     - 40.84 mW (run 022), over its locked 40.8 mW
   * - energy per pixel at the workload
     - 0.171 nJ
     - 0.172 nJ
     - 0.170 nJ

Each variant also has a paced sign-off configuration for its base and its
ECO, which measures the power of the paced run.

What differs between the variants is the implementation below the pins: the
placement, clock trees and routing, so the GDS, the netlist, the SPEF, the
timing models of each corner and the hand-off SDC are each variant's own.
The compact derivative also differs in its outline, its pin places and so
its LEF abstract. The 140 MHz grade's functional SDC adds two-cycle paths
from the gain and threshold shadow registers into the lanes' multiply
stages, which hold because the shadows load only with the pipeline empty.
They lie inside the block and change no port's timing. The SoC must use the
LEF, Liberty and SDC of the variant that it places, and time ``clk_core`` at
that variant's period.

At 140 MHz the paced bench run (613 idle cycles in every 1,000 pairs) sends
173.6 Mpixel/s, faster than the sensor's 149 Mpixel/s. It still leaves at
most one idle cycle between the pairs of a line, so its latency covers the
sensor's, and its power lies above the power at sensor rate, which we
estimate at 31.25 mW from the run's split (per-pixel part scaled to the
sensor's rate, per-cycle part kept; ``make power-sensor-rate``).

The crossings of the 140 MHz grade tolerate 196 ps with ``clk_axil``
late and 206 ps with it early at the fast corner, against the 100 ps
required (``make GRADE=140 clock-window``).

Hand-off views
--------------

``make handoff`` writes the views for the SoC from the final database into
``handoff/`` of the flow's build folder (``build/flow/handoff`` by default),
and then checks them.

Each release commits its text views in the folder of each variant
(Variants): the LEF abstract, the timing model of
each corner, both SDCs and the pin order. ``make
release-views`` copies them from a build whose hand-off check passed, with
``views/MANIFEST.tsv``, which gives the size and SHA-256 of every view. The
GDS, the netlist and the SPEF are listed in the manifest but not committed,
because the GDS holds the kit's SRAM layouts and the project commits no
netlists or parasitics. The GDS is written without time stamps and the SPEF
with a fixed date field, so their hashes name the layout. The sign-off's
``rebuilt`` check holds each committed view equal to the one that the release
build writes.

From release 1.3 the views are those of the design after ECO 1, which is what
the SoC takes. Their manifest also lists the base's GDS and netlist and the
netlist synthesized from the patched RTL, each by size and SHA-256.

.. list-table::
   :header-rows: 1

   * - file
     - content
     - corner or mode
   * - ``parrotlet_hdr.gds``
     - merged layout, a copy of the ``gds`` stage's file
     -
   * - ``parrotlet_hdr.lef``
     - abstract with the signal pins, the VDD and VSS straps as supply pins on
       TopMetal1, and obstructions on Metal1 to TopMetal1 that leave each
       signal pin a corridor to the die edge and each strap uncovered
     -
   * - ``parrotlet_hdr.v``
     - routed netlist without fill and antenna cells
     -
   * - ``parrotlet_hdr_slow.lib``
     - timing model of the block
     - ``func``, slow (1.08 V, 125 C)
   * - ``parrotlet_hdr_typ.lib``
     - timing model of the block
     - ``func``, typical (1.20 V, 25 C)
   * - ``parrotlet_hdr_fast.lib``
     - timing model of the block
     - ``func``, fast (1.32 V, -40 C, SRAMs at -55 C)
   * - ``parrotlet_hdr_slow.spef``, ``parrotlet_hdr_typ.spef``,
       ``parrotlet_hdr_fast.spef``
     - parasitics of the routed design
     - slow, typical, fast
   * - ``parrotlet_hdr_func.sdc``
     - constraints of the block
     - ``func``
   * - ``parrotlet_hdr_shift.sdc``
     - constraints of the block
     - ``shift``
   * - ``parrotlet_hdr_pins.csv``
     - pin order: edge, position, pin, direction, layer and centre of each
       signal pin
     -

The abstract blocks Metal1 to TopMetal1 over the die except where the SoC
must reach the block. Each signal pin keeps a corridor on its own layer,
as wide as the pin plus the layer's minimum spacing on each side, from the
die edge to the pin's inner end plus that spacing (0.62 by 1.21 um for the
Metal2 and Metal3 pins). Each TopMetal1 strap is left uncovered with the
layer's spacing on both sides, so the SoC can drop TopVia2 onto it
anywhere along its length. The obstructions are written as 502 rectangles.
The hand-off step stops if metal of another net lies in a corridor.

The integration trial (``make integration-trial``) checks the abstract as
the SoC will use it. A top 80.64 um larger than the block on every side
holds the LEF alone as a placed macro, with one top port per signal pin on
the same edge and layer. The SoC's grid is modelled as horizontal VDD and
VSS straps on TopMetal2, 2.2 um wide, alternating every 200 um, so each net
crosses the block's straps every 400 um. The router then connects all 314
signal nets on Metal2 to Metal5. The trial passes when every net joins its
top pin to its block pin, no wire or via comes within the layer's spacing
of an obstruction, the design rule check finds nothing, and a TopVia2 sits
at every crossing of a TopMetal2 strap with a block strap of the same net.

.. list-table::
   :header-rows: 1

   * - abstract
     - nets connected
     - pins under obstructions
     - router violations
     - crossings placed
   * - release 1.0 (run 007)
     - 314 of 314
     - 314 (180 on Metal2, 134 on Metal3)
     - 0
     - 0 of 205, all 205 under the TopMetal1 obstruction
   * - release 1.1 (run 008)
     - 314 of 314
     - 0
     - 0
     - 205 of 205 (118 VDD, 87 VSS)

The router and the grid generator we use both enter a pin through an
obstruction of its own macro without reporting a violation, so the trial
holds the top's wires and vias against the abstract's obstructions itself.
An SoC router that obeys obstructions could not have reached any pin of the
release 1.0 abstract. The trial's bad input covers one south pin with an
extra Metal2 obstruction and must fail on that pin
(``make integration-trial-bad``).

The trial does not check the SoC's real pin placement, its routing
congestion near the block or the spacing of the SoC's wires to the block's
own metal beyond the abstract. Only one offset of the TopMetal2 straps was
tried.

We write each timing model in a session that loads only its own corner's
libraries and parasitics. With all three corners loaded, the fast model took
the slow corner's minimum period. The models are written without input
drivers, so that no arc includes the driver of a clock pin. Every arc counts
from a clock pin of the block and includes the insertion delay of the clock
tree. Every clock-to-output arc comes twice, once with the early delays, so
the SoC's timer takes the early one for hold.

The reset pins are left out of the models. The block bounds each of them by
one core period without clock latency, and an arc from the clock pin would
add the tree's insertion to that bound. Such arcs made the models 0.71 ns
(fast) to 1.58 ns (slow) optimistic at the reset pins, so the models are
written with a false path from the pins instead, and the SoC gets their
delays in *Resets* above.

The extraction rules have one nominal model. The typical SPEF is that
extraction, and the slow and fast files scale every capacitance by 1.12 and
0.88 through their ``C_UNIT`` line, as the sign-off timing does for its wire
corners.

The SDC files are written out from the committed constraints and need no
helper script. Port delays count from the clock pin of one register
(``-reference_pin``) nearest the mean clock arrival over all three corners.
The sign-off picks that register at each corner on its own, and port slack
read with these files can therefore differ slightly from the sign-off's. The
``set_driving_cell`` lines name no library, and each corner's own buffer
drives the inputs.

The check reads the netlist back with each corner's SPEF and each mode's SDC
and reports the worst setup and hold slack. A loaded net without parasitics
fails it. It also holds the LEF, the timing models, the pin order and the
netlist to the RTL's ports, the die and the pin plan above. The clock-to-output
of every output and the minimum period of each clock must fall from the slow
model to the typical one and again to the fast one, and no model may have an
arc on a reset pin. Finally each corner's model is timed in a top of its own
at the block's port budgets, and its setup and hold slack through every port
may lie at most 10 ps above the flat read-back's at the same corner
(optimistic) or 25 ps below it (pessimistic). Over the 1,632 port checks the
models are at most 4.3 ps optimistic (setup, slow, ``state_in_tdata[12]``)
and 12.4 ps pessimistic (hold, slow, ``pix_in_tdata[18]``). Four bad inputs
fail the check (``make handoff-check-bad``): a pin order with two south pins
swapped, a slow model 6 ns optimistic in setup at one output, a fast model
optimistic in hold at ``pix_in_tdata[3]`` and a fast model with a setup arc
on ``rst_core_n``.

.. list-table::
   :header-rows: 1

   * - view
     - how it was checked
   * - GDS
     - the sign-off's DRC and LVS on the same file (the SRAMs as black boxes)
   * - LEF
     - size equal to the die, 314 signal pins in the pin plan, supply straps,
       obstructions clear of every pin; the integration trial
   * - netlist
     - ports equal to the RTL's; read back with every SPEF and SDC
   * - Liberty, three corners
     - pins equal to the RTL's, arcs falling from slow to fast, no arc on the
       reset pins, setup and hold through every port against flat timing
   * - SPEF, three corners
     - every loaded net annotated in the read-back
   * - SDC, two modes
     - read back without errors at every corner
   * - pin order
     - equal to the LEF and to the hub's order

The worst slack through each port group, from the sign-off and from the
timing model of the same corner at the same budgets (``make
model-port-slack``, run 008), differs by at most 5 ps in setup and in hold.
Each cell gives the sign-off's figure, then the model's, in ns:

.. list-table:: Setup
   :header-rows: 1

   * - group
     - direction
     - slow
     - typical
     - fast
   * - pixels in
     - input
     - 1.763, 1.766
     - 2.796, 2.800
     - 3.375, 3.377
   * - pixels in
     - output
     - 2.945, 2.941
     - 3.474, 3.470
     - 3.773, 3.771
   * - state in
     - input
     - 1.824, 1.828
     - 2.975, 2.979
     - 3.643, 3.645
   * - state in
     - output
     - 3.773, 3.768
     - 4.190, 4.186
     - 4.423, 4.420
   * - state out
     - input
     - 1.751, 1.754
     - 2.925, 2.928
     - 3.581, 3.584
   * - state out
     - output
     - 3.879, 3.874
     - 4.245, 4.240
     - 4.448, 4.444
   * - register bus
     - input
     - 3.772, 3.773
     - 5.419, 5.418
     - 6.347, 6.346
   * - register bus
     - output
     - 6.129, 6.128
     - 6.802, 6.803
     - 7.188, 7.188
   * - scan
     - input
     - 3.250, 3.251
     - 3.689, 3.690
     - 3.953, 3.954
   * - scan
     - output
     - 3.152, 3.151
     - 3.793, 3.791
     - 4.133, 4.132

.. list-table:: Hold
   :header-rows: 1

   * - group
     - direction
     - slow
     - typical
     - fast
   * - pixels in
     - input
     - 0.499, 0.495
     - 0.230, 0.227
     - 0.090, 0.087
   * - pixels in
     - output
     - 1.116, 1.119
     - 0.663, 0.667
     - 0.425, 0.427
   * - state in
     - input
     - 0.400, 0.396
     - 0.235, 0.232
     - 0.135, 0.132
   * - state in
     - output
     - 0.800, 0.803
     - 0.440, 0.444
     - 0.253, 0.256
   * - state out
     - input
     - 0.508, 0.503
     - 0.297, 0.293
     - 0.170, 0.168
   * - state out
     - output
     - 0.504, 0.508
     - 0.289, 0.293
     - 0.166, 0.168
   * - register bus
     - input
     - 0.370, 0.369
     - 0.204, 0.203
     - 0.102, 0.101
   * - register bus
     - output
     - 0.686, 0.688
     - 0.396, 0.397
     - 0.242, 0.242
   * - scan
     - input
     - 0.373, 0.369
     - 0.197, 0.193
     - 0.101, 0.098
   * - scan
     - output
     - 0.683, 0.687
     - 0.386, 0.390
     - 0.224, 0.226

The sign-off's table names an input port only where it starts the worst
path to some endpoint, so an input group's sign-off figure covers only those
ports (in setup 5 or 6 of the 53 register-bus inputs, in hold 30 or 31 of
them and 49 to 71 of the 75 state inputs); every output is covered.

Scan shift port budgets
~~~~~~~~~~~~~~~~~~~~~~~

The models cover the mode ``func``. For scan shift the SoC gets the budgets
that the block meets instead of a fourth set of models. Every shift budget
is the same 10 ns each way on the 40 ns tester period, so what the SoC needs
is how far each port group lets it move from those budgets, and the flat
read-back already times mode shift at every corner. A shift model would add
three Liberty files of the same cell that the SoC must swap by mode, and a
second model comparison to keep in step, for no figure that the table
lacks.

``make shift-port-budgets`` prints the table that ``make handoff`` writes.
The allowed delays are the budget plus the worst setup slack over the three
corners, and the budget less the worst hold slack, and an SoC input or
output delay between them is met at every corner. Each slack is the worse
of the read-back of the views and the sign-off's timing of the same corner
in mode ``shift``. The read-back counts the budgets from one reference
register for all three corners, while the sign-off picks its own at each
corner, and on the release database the read-back alone was up to 28 ps
optimistic (setup of the outputs at slow). Its worst hold, the removal check of
``rst_axil_n`` at fast, read 43 ps against the sign-off's 23 ps. A figure
that the sign-off set is marked (s). The sign-off names an input only where
it starts the worst path to some endpoint, so a group that it names
nowhere, or a corner whose sign-off timing is missing, keeps the
read-back's figure and is marked (n). In run 008 every group has a sign-off
figure at every corner.

.. list-table::
   :header-rows: 1

   * - group
     - direction
     - budget max, min (ns)
     - setup slack slow, typ, fast (ns)
     - hold slack slow, typ, fast (ns)
     - allowed max, min (ns)
   * - pixels in
     - input
     - 10.0, 0.0
     - 26.199, 27.240, 27.820
     - 0.501 (s), 0.231 (s), 0.091 (s)
     - 36.199, -0.091
   * - pixels in
     - output
     - 10.0, 0.0
     - 27.414 (s), 27.942 (s), 28.241 (s)
     - 1.088, 0.642, 0.405
     - 37.414, -0.405
   * - state in
     - input
     - 10.0, 0.0
     - 25.810, 26.969, 27.638
     - 0.402 (s), 0.236 (s), 0.136 (s)
     - 35.810, -0.136
   * - state in
     - output
     - 10.0, 0.0
     - 27.792 (s), 28.208 (s), 28.440 (s)
     - 0.772, 0.419, 0.233
     - 37.792, -0.233
   * - state out
     - input
     - 10.0, 0.0
     - 25.737, 26.918, 27.576
     - 0.510 (s), 0.298 (s), 0.171 (s)
     - 35.737, -0.171
   * - state out
     - output
     - 10.0, 0.0
     - 27.899 (s), 28.262 (s), 28.465 (s)
     - 0.476, 0.268, 0.146
     - 37.899, -0.146
   * - register bus
     - input
     - 10.0, 0.0
     - 24.746, 26.350, 27.272
     - 0.309 (s), 0.186 (s), 0.091 (s)
     - 34.746, -0.091
   * - register bus
     - output
     - 10.0, 0.0
     - 17.111, 17.775, 18.159 (s)
     - 0.722, 0.393, 0.233
     - 27.111, -0.233
   * - scan
     - input
     - 10.0, 0.0
     - 27.281, 27.903, 28.226
     - 0.376 (s), 0.198 (s), 0.101 (s)
     - 37.281, -0.101
   * - scan
     - output
     - 10.0, 0.0
     - 27.272 (s), 27.911 (s), 28.251 (s)
     - 0.655, 0.365, 0.204
     - 37.272, -0.204
   * - resets
     - input
     - 10.0, 0.0
     - 17.111, 17.775, 18.159 (s)
     - 0.176 (s), 0.087 (s), 0.023 (s)
     - 27.111, -0.023

The budgets count from the clock pin of
``u_frame_ctrl.first_stage[5]$_DFF_P_``, which ``clk_shift`` reaches 1.544
to 1.706 ns after the block's clock pins at slow, 1.008 to 1.114 ns at
typical and 0.708 to 0.783 ns at fast. Adding the late arrival to a maximum
and the early arrival to a minimum moves a figure to the clock pins. The
register-bus outputs and the resets share their setup slack, because in
test mode the reset pins reach the register-bus handshakes through logic.
``test_mode``, the protection bits, the unused write-data bits and the
constant outputs are untimed in shift. ``scan_en`` is held high in the
shift constraints, and its own timing is given under Clocks.

What the views leave out:

* The three SPEF files are one nominal extraction. Slow and fast scale every
  capacitance, coupling included, by 1.12 and 0.88, and no resistance is
  scaled. They hold no supply-net parasitics and nothing inside the SRAMs.
* The timing models cover the mode ``func`` only. Scan shift is given as the
  table above. 42 pins have no arcs: the clocks (period, pulse width and
  insertion delay only), ``scan_en``, ``test_mode``, the protection bits,
  the unused write-data bits, the constant outputs and the two reset pins.
* The reset pins' paths to the synchronizers and the asynchronous fall of
  the outputs at reset are given as delays in *Resets*, not as arcs.
* Paths inside the block appear only as each clock's minimum period. The
  models carry no power.

Limitations
-----------

The RTL was frozen at the first sign-off and changed after freeze only for
the review findings R6 and R7 and, for power alone, P2 and P3
(*Parrotlet-HDR design review*). Releases 1.3 and 1.4 leave it frozen and
make ECO 1 as patches and a metal-only change, and release 1.4 builds it at
two speed grades. Run 006 closed the block again in the frozen outline, and
runs 007, 008, 010, 012 and 014 released it as 1.0, 1.1, 1.2, 1.3 and 1.4.
Every configuration of release 1.4 gave SIGNOFF PASS (run 014). The points
below stay thin or unchecked.

Compact derivative
~~~~~~~~~~~~~~~~~~

* Its workload power is 40.81 mW on the base and 40.84 mW after ECO 1 on
  the layout of the mended RTL (run 022), over the locked 40.8 mW, and its
  paced run draws 30.235 mW against the project's 30.23 mW target. The
  locked figure is the 120 MHz grade's of release 1.3. On the mended RTL
  that grade draws 41.08 mW. The goal is open in ``signoff/pending``, and
  the derivative is not released. Of the densities tried in run 020, 0.76
  spread the tree 0.333 ns, over the 0.30 ns limit, where 0.72 and 0.80
  held it, so a change that moves its placement must be judged at the tree
  again.
* Its placement prices power beside area and timing and packs the band
  below the strips at 0.80. Its power recovery keeps the +0.417 ns kept
  margin, and setup is +0.922 ns at sign-off (run 022).
* Its global route clears the X channel's mouth with 20% mouth blockages
  reaching 80 um up the channels and 0.45 of Metal2 in reserve, where the
  grades keep 0.65. At density 0.80 the noise table stands in the band at
  the west end, below the X pair, and is the busiest place on the
  congestion map, with gcells there estimated above their tracks from the
  route guides; the router reports no overflow.
* ECO 1 took its window-sum XOR2 and XNOR2 from a cluster 322 to 349 um
  from their registers, which stand in the Z channel where no spare may go.
  The paths keep +2.496 ns of setup or more at the ECO's final stage.
* The ECO's hold trial fails on the layout of run 020: made without the
  clock nets held, ECO 1 moved no clock net either, so the trial cannot
  show the hold at work and fails as written (run 021). It is a listed miss
  and keeps release 1.5 from being made.
* Held clock nets keep their wiring, but the ECO's new wires beside them
  move clock arrivals by coupling (up to 26 ps on the 120 MHz trial).

Timing
~~~~~~

* The 140 MHz grade keeps +0.588 ns of setup at slow, 0.171 ns above the
  margin kept for later changes. The SRAM reads set it (6.8 ns from clock to
  data at slow). Its flow moved setup by 0.1 to 0.2 ns between runs that
  differed by a few cells (run 013), so a later rebuild may land lower.
* Hold has 54 ps of slack in the 120 MHz grade (``state_in_tdata[12]``) and
  70 ps in the 140 MHz grade (``state_in_tdata[63]``). Both are input paths
  into the state slice's skid entry, at the fast corner in the functional
  mode.
* In the 120 MHz grade functional setup at slow is +0.840 ns, 0.25 ns below
  release 1.2. The loss came with the spare clusters and was not isolated on
  that grade (run 011). On the 140 MHz grade the clusters cost 0.05 ns by
  taking the room that repair needs beside the tightest paths, which is of
  the order of the spread between runs, and that grade's spare stage now
  keeps them off those paths. The 120 MHz grade stays as released.
* The 140 MHz grade's shadow exceptions are proved by simulation of nine
  frames with every event that could load a shadow with a pair in flight,
  not by a formal proof. They hold in the functional mode. An at-speed
  capture test would have to treat those paths as two-cycle too. Synthesis
  maps those paths for one cycle, since the exceptions moved its mapping of
  an unrelated squarer.
* The sign-off's shift mode holds ``scan_en`` high, so only the project's
  own check times the scan-enable tree. The timing repair rebuilt that
  constant net with small buffers 19 levels deep (7.6 ns at slow). Freeing
  ``scan_en`` in the sign-off's shift mode kept the stitched tree but changed
  the layout and cost 0.36 ns of functional setup, so it was not taken
  (run 008).
* The placer splits each lane into a western front half and an eastern back
  half, against the first plan. Fences that hold each lane under its SRAM
  pair cost 2.6 ns at placement, so the flow sets no guides
  (*Parrotlet-HDR design plan*, Placement as built).

Spare cells and ECO 1
~~~~~~~~~~~~~~~~~~~~~

* In the 120 MHz grade, after ECO 1 the nearest free XNOR2 is up to 269 um
  and the nearest free XOR2 up to 210 um from logic near the level memory,
  beyond the plan's 135 um reach. ``make spare-cells-left`` only reports the
  reach there. It judges the reach on the 140 MHz grade alone, whose spares
  cost 1.76% of the core against 1.2%.
* ``make eco-nets`` compares every net of the base's and the ECO's final DEF.
  On the 140 MHz grade it finds the sign-off's 59 rerouted nets, the
  script's 58 and one neighbour whose Metal3 the router moved by one track.
  On release 1.3's ECO it finds 61, the script's 54 and seven neighbours
  whose wiring the router changed, a clock net among them. The sign-off
  gives 54 there, and run 011 had read its 54 as the script's nets alone
  (run 013).
* Release 1.3's ECO moved the wiring of a clock net that its script did not
  touch, ``clknet_2_0_0__00434_`` (a level-7 branch of ``clk_core`` under
  frame control's clock gate, 137 registers). The router moved 21 um of its
  Metal5 trunk three tracks down with a Metal4 stub. The 30 registers below
  that branch arrive 4.0 to 4.6 ps later at slow and 3.2 to 3.4 ps later at
  fast, the net's own spread grew from 64.4 to 68.4 ps (slow) and 32.3 to
  35.6 ps (fast), and the skew of ``clk_core`` from 229.7 to 231.9 ps (slow)
  and 90.2 to 90.3 ps (fast) (run 015). The released grades keep their
  layouts, so this stays. ``make eco-nets`` reports it there and judges
  clock nets on the compact derivative only, whose ECO holds them.
* Spare flops sit outside the scan chains with their clock tied low. A
  change that uses one must clock, reset and stitch it in metal, or the
  design is no longer full scan. ECO 1 uses none.
* The SRAM capture and output registers in the pin channels (about 2,600
  cells) reach a spare only through the channel's mouth, which no spare may
  enter.
* The sign-off's ``[frozen]`` table holds the layers that it lists, so the
  ECO's configuration lists the top metals and their vias, which the change
  must not touch, rather than Metal1 to Metal5, which it may. The command
  counts a spare with no connection at all, such as the cluster's tie-high,
  as added once a change first connects it, so ECO 1 builds its constant
  from gates.
* The patched bench's expected results for thresholds 28 and 31 rest on the
  model alone. The bench's own check covers the ghost decisions only.

Power and supply
~~~~~~~~~~~~~~~~

* Power comes from the sign-off's typical corner without glitches. The
  paced run lasts 32.6 us, reset included, so its figure carries the start
  of the run. The power recovery stage gains nothing measurable on release
  1.2's layout, within the 0.1 mW spread between layouts.
* The power at sensor rate of the 140 MHz grade is an estimate: the paced
  run's per-pixel part scaled by 149/173.6 and its per-cycle part kept.
* The gating audit runs the bench in the project's simulator, not in the
  sign-off's. The bench's frames are 8 rows high, so rows 0 and 1 and the
  blanking weigh more than in a 1080-row frame. Three residues are accepted
  with their reasons. The control gates of frame control, line window and
  level memory open on every advancing edge, and each noise-table write
  loads its entry twice. The stream slices' skid gates open only in the
  stall runs.
* The supply analysis at the SoC's crossings assumes crossings 2.2 um
  square, models none of the SoC's TopMetal2 and TopVia2, and checks the
  kit's average DC current limits only, with no temperature or RMS limit.
* The layout tool warns that metal on three line-macro supply pins joins no
  source. It is not an open, because the SRAM joins those ``VDD!`` bars
  through its own Metal3 (*Parrotlet-HDR design plan*, Line-macro supply
  pins). The drop along that metal is estimated at 2 mV at most, and no
  analysis includes it.

Verification
~~~~~~~~~~~~

* The sign-off's DRC treats the SRAMs as black boxes and does not check
  density. A manual run of the kit's full deck showed ``metal1_pin_Offgrid``
  markers inside the kit's own SRAM layouts.
* Equivalence is proved as a chain. The project's run proves each
  variant's synthesized netlist, and ECO 1's patched netlist, equal to its
  RTL, and only a zero exit counts. It decides all of its 2,304 compare
  points (126 outputs, 1,860 SRAM pins and 318 clock-gate inputs, with
  registers free, so the divider's 1,222 kept flops lie inside the cones of
  those points) and leaves none open, on the 120 MHz and 140 MHz grades and
  on both grades' ECO netlists (run 016). Two mutants of the divider, one in
  the netlist and one in the RTL, each made it fail. The compact derivative
  synthesizes the 120 MHz grade's netlist. The sign-off's ``equiv`` then
  proves the final netlist equal to the synthesized one. Every variant's
  sign-off runs both proofs for its base and its ECO.
* The sign-off's direct comparison of the RTL with the final netlist leaves
  568 of 16,735 registers to 20,000 random cycles. These are the registers
  that capture a multiplier's product, among them the divider's entry
  registers ``r3_divisor``, ``r3_remainder`` and ``r3_quotient`` of each
  lane, and none of them lies inside a divider stage. That check is a second,
  direct one beside the proved chain (568 at 120 MHz and 569 at 140 MHz in
  run 016). The proved chain does not look for glitches on clocks and
  resets, and it compares the functional mode alone, so scan rests on the
  scan shift simulation.
* No mutant of the mended RTL's draw survives (30 of 30 and 20 of 20 caught,
  run 022). The draw of the RTL before the reset mend left
  ``u_out_slice.in_ready`` stuck at 1, which is no longer drawn. Its proof
  stays: ``make mutant-proof`` shows that the state-out slice never sees a
  push while that register is low and that a copy with the register stuck
  at 1 keeps the same outputs, for every reset pulse that keeps the rule of
  *Parrotlet-HDR interface*, Resets, with ``scan_en`` low and ``test_mode``
  high or low. The proof reads the reset synchronizer, frame control and
  slice RTL unchanged and models the kit's clock gate by its latch function
  and the bypass multiplexer by its logic. Since the slice and frame control
  now leave reset on the same edge, ``make mutant-proof-bad`` puts the slices
  on the asynchronous reset, as they stood before the mend, and allows a
  pulse that spans no clock edge. Both properties then fail.
* The bench infers the edge that starts a frame from the third beat's
  acceptance, and it checks a mid-frame table write with the sink always
  ready and ghost detection off (*Parrotlet-HDR testbench*, Limits).

Views and integration
~~~~~~~~~~~~~~~~~~~~~

* The timing models are up to 12.4 ps pessimistic (hold at
  ``pix_in_tdata[18]``, slow) and 4.3 ps optimistic against flat timing
  through the ports in release 1.1 (run 008). The hand-off check bounds
  optimism at 10 ps and pessimism at 25 ps. Its first, symmetric 10 ps bound
  failed on two register-bus inputs in run 006.
* The hand-off SPEF corners scale the nominal extraction's capacitance and
  no resistance. The timing models cover the functional mode only, and scan
  shift is a table of port budgets, whose input groups the sign-off covers
  only where an input starts some endpoint's worst path. The models leave
  the reset pins out, and their delays (Resets, Hand-off views) rest on the
  open timer's clear arcs, a path the sign-off does not time.
* The integration trial routes the abstract alone, with one offset of the
  SoC's straps and the top's pins placed by the router's pin placer. The
  router enters a macro's pin through the macro's own obstruction without a
  violation, so the trial holds the wires against the obstructions itself.
  A crossing 2.2 um square holds one TopVia2 cut, which adds about 1 mV that
  no analysis includes.
* The views folders hold the text views but not the netlists, since the
  project commits no netlists. The manifest gives their sizes and SHA-256.
