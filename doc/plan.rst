Parrotlet-HDR design plan
=========================

Parrotlet-HDR is the recursive temporal HDR fusion engine of the camera SoC.
The sensor alternates long and short exposures at 60 exposures per second, and
for every pixel we keep a running radiance estimate and its variance in frame
memory. Each new exposure arrives together with the stored state of the same
pixels. We test each pixel against its prior, look at the test results of its
same-colour neighbours two rows above and below, and then either restart the
pixel from the new sample (a ghost) or blend the sample in with a Kalman gain.
The updated state goes back to frame memory on a third stream.

The block is one flat level, ``parrotlet_hdr``, closed on IHP SG13G2 at
120 MHz. It has two lanes, a noise table of ``4*KNOTS`` entries in flops, six
line-window SRAMs and one level-memory SRAM. The block is flat, so no
hierarchical timing is needed.

Ports and registers are specified in the interface description
(*Parrotlet-HDR interface*), and the SoC-side rules in *Parrotlet-HDR
integration notes*. This plan covers the function, the arithmetic, the
microarchitecture, clocking, the floorplan and the budgets behind them.

Throughput
----------

Two lanes take one Bayer pair per cycle, which is 240 Mpixel/s at 120 MHz.
The sensor gives 2 Mpixel at 60 exposures per second with blanking, which is
149 Mpixel/s, so a source at sensor rate offers a pair on about 62% of the
cycles. Lane 0 takes the even column of each pair and lane 1 the odd column.

Number formats
--------------

.. list-table::
   :header-rows: 1

   * - quantity
     - format
     - code range
   * - sample ``s``
     - U12
     - 0 to 4095
   * - black level ``b``
     - U12
     - 0 to 4095
   * - exposure gain ``G``
     - U5.8 (13 bits)
     - 0 to 8191 (0 to 31.996)
   * - radiance ``x``, normalized sample ``z``
     - U16.2 (18 bits)
     - 0 to 262143
   * - variance ``P``, noise variance ``R``
     - U18, in radiance units squared
     - 0 to 262143
   * - innovation thresholds ``T0..T2``
     - U8.4 (12 bits), in units of the innovation variance
     - 0 to 4095
   * - ghost threshold ``GT``
     - U5
     - 0 to 31
   * - gain ``K``
     - U0.12
     - 0 to 4095

All arithmetic below is on the integer codes.

Pixel arithmetic
----------------

The same steps run on every pixel. ``ch`` is the Bayer channel,
``2*(row mod 2) + (column mod 2)``.

Normalizer
  ``c = max(s - b[ch], 0)`` and ``z = min(262143, (c*G + 32) >> 6)``. The
  product is ``c*G/256`` in radiance units, times 4 for the U16.2 code,
  rounded to nearest with ties up and saturated.

Noise variance
  The knot is ``k = (c*KNOTS) >> 12``, so the 4096 codes of the corrected
  sample are split into ``KNOTS`` equal segments for any knot count from 8 to
  16. The table entry is ``E = table[ch*KNOTS + k]``, with the base
  ``B = E[9:0]`` in units of 128 and the slope ``M = E[19:10]`` in U5.5.
  ``R = (4096*B + M*c + 16) >> 5``. The largest value is 261856, so ``R``
  never leaves U18 and needs no saturation.

Innovation test
  ``d = z - x`` (signed, 19 bits) and ``S = P + R`` (19 bits). The level is the
  number of thresholds ``k`` in 0, 1, 2 for which ``d*d > T[k]*S``. Because
  ``d`` is in quarter units and ``T`` has four fraction bits, this is
  ``(d/4)^2 > (T/16)*S`` in radiance units. Thresholds need not be ordered.

Ghost flag
  The sum of the nine levels at rows ``r-2, r, r+2`` and columns
  ``c-2, c, c+2`` (the same colour), where a level outside the frame counts as
  zero. The pixel is a ghost when the sum is greater than ``GT``. ``GT`` of 27
  or more turns ghost detection off.

Gain
  ``K = 0`` when ``S = 0``, otherwise
  ``K = min(4095, round_half_even(4096*P/S))``. ``P >= 8191*R`` rounds to 4096,
  which saturates to 4095.

Update
  A ghost restarts the pixel: ``x' = z`` and ``P' = R``. Otherwise
  ``x' = clamp(x + ((K*d + 2048) >> 12), 0, 262143)`` and
  ``P' = clamp(P - ((K*P + 2048) >> 12), 0, 262143)``, where ``>>`` is an
  arithmetic shift, so both products round to nearest with ties up. With
  ``K <= 4095`` neither clamp can act on a legal prior, but both are built.

The front half of a lane runs the normalizer, noise variance and innovation
test on the row that arrives (row ``r+2``) against its prior from the state
input. The back half runs the normalizer and noise variance again on row ``r``,
read back from the line window, then the gain and the update.

Frames and lines
----------------

Width ``W`` is a multiple of 4 from 64 to 2,048 pixels and height ``H`` is 4
to 4,095 rows. A frame starts when both inputs present their start-of-frame
marker, the ENABLE bit is set and the previous frame has left the pipeline.
The shadow registers load at that moment. A line is ``W/2`` beats, and the last
beat of a line carries the end-of-line marker on both inputs.

The state of row ``r`` leaves when row ``r+2`` passes, so the output stream
runs two rows behind the input. After the last row, the block flushes rows
``H-2`` and ``H-1`` from the line window at one pair a cycle, which takes
``W + 1`` cycles with the sink ready. Both inputs are held off during the flush
and until the last pair has passed every stage that uses a shadow register, so
a frame never sees the next frame's settings. The next start of frame can be
accepted ``W + 16`` cycles after the last pair of a frame at the earliest. The
sensor's vertical blanking is tens of lines, far more than that; a source that
sends frames back to back is held off for those cycles and loses nothing.

A marker out of place aborts the frame (see *Parrotlet-HDR interface*,
Markers). Pairs whose back half has started finish with the old settings, the
rows stored in the line window are discarded, and the next frame's first state
word carries the start-of-frame marker again.

Microarchitecture
-----------------

Each stream port has a two-entry register slice at the pins. The two input
slices are joined: a pair is taken from them only when both hold a beat. A
taken pair opens a pipeline slot. A slot carries the front half of the pair
``(r+2, p)`` and the back half of the pair ``(r, p-1)``, because the back half
of a pair needs the level of its right same-colour neighbour. The back half of
the last pair of a line rides in the slot after the end of line, whether that
slot holds the next line's first pair or a bubble. The first pair of a line
carries no back half. The flush makes slots of virtual pairs for rows ``H``
and ``H+1``, whose levels are zero and which write nothing.

Every stage carries a valid bit. The pipeline advances every cycle unless the
state-out slice is full. That stall is a flop (the slice's full flag). The
valid bits shift on every advancing edge, but a stage's registers load only
when the pixel that reaches them is valid, so bubbles, line gaps, blank lines
and a stalled sink stop the clocks of every stage they pass. Each stage clock
gate takes the advance flag and the valid bit of the stage before it, which
frame control holds, and the datapath registers need no enable multiplexers.
Memory accesses are issued only in advancing cycles.

Clock gating follows the data as below. The enable of every gate is a
function of flops, so it settles early in the low phase of its clock.

.. list-table::
   :header-rows: 1

   * - registers
     - gate opens when
   * - front half, R1 to R5 of each lane
     - a real front pixel (not a flushed row) moves into the stage
   * - back half, R1 to R11 of each lane, divider included
     - a back pixel moves into the stage
   * - noise-table read registers
     - front ports with a real front pixel, back ports with a back pixel
   * - level pipe (R6, R7) and level window
     - a real front pixel of a row that has a back half (row 2 and later)
   * - ghost pipe (R8 to R11)
     - a back pixel moves into the stage
   * - level hold register
     - the first pair of a word of a real row reaches R5
   * - stream slices
     - output register when a beat moves into it, skid entry when a beat
       fills it
   * - line-window and level SRAM capture
     - the advancing edge after a read
   * - staging registers, one gate per register or per group written
       together (``clk_axil``)
     - a write to that register is accepted, or the bus is in reset
   * - read data and read response (``clk_axil``)
     - a read address is taken, or the bus is in reset
   * - shadows
     - a frame starts, or the core is in reset

Frame control, the read-pending flags and the register bus handshakes stay on
clocks that pulse on every advancing or bus edge. Their few flops would cost
about as much in a gate of their own as they save. The SRAMs are enabled only
for an access that a later output uses: rows 0 and 1 of a frame have no back
half, so their first pairs read neither the line window nor the level memory,
and they only write. In shift every gate is held open by ``scan_en``. ``make
gating-audit`` counts, on every bench run, the pulses of each gate that load
nothing a later output uses and each SRAM enable that no output needs, and
``make register-gating`` checks in the routed netlist that every staging and
shadow flop sits behind a gate.

Stages, counted from the edge that takes the trigger pair from the input
slices (cycle numbers of the latency budget in brackets):

.. list-table::
   :header-rows: 1

   * - stage
     - front half (row r+2)
     - back half (row r)
     - memories and control
   * - take (2)
     - pair from the slices
     -
     - line-window read (first pair of a word) or write (second pair)
   * - R0 (3)
     - black level, knot, table address
     - same, on the word captured from the line window
     -
   * - R1 (4)
     - table read, ``c*G``
     - table read, ``c*G``
     -
   * - R2 (5)
     - ``z``, ``R``, ``S``, ``d``
     - ``z``, ``R``, ``S``, ``d``, first quotient bit ``P >= R``
     -
   * - R3 (6)
     - ``d*d``, ``T[k]*S``
     - quotient bits 2 and 3
     -
   * - R4 (7)
     - three compares
     - quotient bits 4 and 5
     -
   * - R5 (8)
     - level
     - quotient bits 6 and 7
     - level-memory read (first pair of a word) or masked write (second pair)
   * - R6 (9)
     -
     - quotient bits 8 and 9
     - level-memory data captured
   * - R7 (10)
     -
     - quotient bits 10 and 11
     - 3x3 window and sums
   * - R8 (11)
     -
     - quotient bits 12 and 13
     - ghost compare
   * - R9 (12)
     -
     - round and saturate ``K``, partial products of ``K*d`` and ``K*P``
     -
   * - R10 (13)
     -
     - products with rounding
     -
   * - R11 (14)
     -
     - update, clamps, ghost select
     - into the state-out slice
   * - (15)
     -
     -
     - state word on the port

The divider is a restoring divider of two quotient bits a stage. It produces
the 12 bits of ``K``, a round bit and a remainder, and rounds with ties to
even. The ``K = 4096`` case and ``S = 0`` are handled in R9.

Line window
~~~~~~~~~~~

A word holds four pixels of 48 bits (sample, prior radiance and prior
variance), 192 bits over three 512x64 macros: X holds 64 bits of lane 0, Y
64 bits of lane 1, and Z the remaining 32 bits of each lane. Rows of even
parity live in bank 0 and rows of odd parity in bank 1; when row ``r+2``
arrives, its bank holds row ``r``. Word ``w`` is read when its first pair is
taken and written with row ``r+2`` at the same address when its second pair is
taken, so a bank alternates a read and a write at one address. In rows 0 and
1 of a frame the word is written but not read, since those rows have no back
half. DOUT holds until
the next read, and the capture register loads only in the advancing cycle
after a read, so a stall between read and use loses nothing. Lines of 2,048
pixels are 512 words.

Level memory
~~~~~~~~~~~~

The level memory holds rows ``r-2`` to ``r+1``, one byte per row in byte
``row mod 4``, four pixels of 2 bits per byte, one word for four columns. Word
``w`` is read in R5 of its first pair and written in R5 of its second pair,
with the bit mask enabling only byte ``(r+2) mod 4``. Because the read and the
write happen at the same stage of two different slots, they never meet in one
cycle, whatever the gaps in the source. The write needs no read-modify-write,
so the read-to-write lag that limits narrow lines does not exist here. Row
``r+2``'s levels come straight from the front half. Levels of rows before the
frame (row ``r-2`` while ``r < 2``) and of the flushed rows ``H`` and ``H+1``
are forced to zero.

Noise table
~~~~~~~~~~~

``4*KNOTS`` entries of 20 bits in flops, with four read ports (the front and
back half of each lane) and one write port from the register bus. Each read
port is a registered address to a registered entry in one cycle. Every entry
has its own clock gate, enabled by its write. The entry registers of the two
front read ports sit behind one gate and those of the two back ports behind
another, each opened by a valid pixel of its half. A write takes effect at once; a
read in the same cycle as a write to the same entry returns the old entry.

Latency budget
~~~~~~~~~~~~~~

A pixel's state must leave at most 16 cycles after the pixel two rows below it
is accepted. Cycle 0 is the acceptance of pair ``(r+2, p)`` at the ports. Its
right neighbour, accepted in cycle 1 when the line has no gaps, is the trigger
of the back half of ``(r, p)``, and the state word is on the port in cycle 15.
A gap of ``g`` cycles before the right neighbour adds ``g``, so the bound holds
while a line's pairs follow each other with at most one idle cycle between
them, which covers a source at sensor rate. The last pair of a line rides in
the slot after the end of line and also leaves in cycle 15. The bench reports
the worst case as ``update_latency_cycles`` in the workload run and in the run
paced at sensor rate.

SRAM read budget
~~~~~~~~~~~~~~~~

The slow-corner read takes about 6.5 ns of the 8.33 ns period. Each macro sits
behind a wrapper that ties the BIST inputs off, ties A_DLY high and registers
DOUT straight at the macro, so nothing sits between DOUT and its capture flop.
Setup uncertainty takes 0.25 ns and the capture flop's setup about 0.15 ns,
which leaves about 1.4 ns for the clock skew between macro and flop and for
DOUT wiring. The macros may be clocked ahead of their capture flops.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - period
     - used by
   * - core
     - ``clk_core``
     - 8.333 ns
     - lanes, line window, noise table, shadows, streams, frame control
   * - register bus
     - ``clk_axil``
     - 16.666 ns
     - AXI4-Lite slave and staging registers

``clk_axil`` is made outside the block by dividing ``clk_core`` by two. Its
rising edge coincides with every other rising edge of ``clk_core`` at the pins,
within 100 ps. The two clocks are timed together as synchronous clocks, and
the register bus needs no synchronizers. Every staging-to-shadow, table-write
and status path crosses between them, so the two trees are balanced to each
other. A path from ``clk_axil`` to ``clk_core`` has one core period, and a path
back has one core period too, because the core edge between two bus edges
launches it.

Each reset is active low and enters a two-flop synchronizer in each domain
that it resets. ``*_srst_n`` asserts and releases on clock edges, two edges
after the pin, and resets every flop but the input slices', so that every
output but the input streams' ``tready`` changes on its own clock's edges
and every flop of a crossing leaves and enters reset on one known edge.
``core_arst_n`` asserts at once and releases on the second clock edge after
the pin, for the input slices alone, whose ``tready`` falls with the pin.
``rst_core_n`` also enters a synchronizer on ``clk_axil``, whose output holds
the register bus readies low from the second bus edge after the pin falls
without waiting for ``clk_core``. In test mode a kit multiplexer drives
every synchronizer output straight from the pin.

* While ``rst_core_n`` is asserted, the register bus takes nothing after
  its second edge and a transfer taken before then completes. State out
  keeps its word up to the third core edge. The noise table and the staging
  registers keep their contents. After release each input drops beats up to
  its own next start of frame.
* While ``rst_axil_n`` alone is asserted, the register bus takes nothing
  after its second edge, the staging registers and the table-write request
  return to their reset values on the third bus edge, and the ENABLE bit is
  clear. The current frame finishes with its shadows, and no new frame
  starts until software sets ENABLE again.

.. list-table::
   :header-rows: 1

   * - mode
     - ``scan_en``
     - ``test_mode``
     - clocks
   * - ``func``
     - 0
     - 0
     - 120 MHz and 60 MHz
   * - ``shift``
     - 1
     - 1
     - both clock ports carry the 25 MHz shift clock, edge aligned

Setup uncertainty is 3% of each period (0.25, 0.5 and 1.2 ns) and hold
uncertainty 50 ps. Derates are 5% early and late on cells and nets. Full scan
uses eight chains stitched by location. A chain changes clock domain only
through a lockup latch, the longest is at most 10% above the mean, and the
SRAMs stay out of the chains. Clock gates are ``sg13g2_slgcp_1`` with their
test enable on ``scan_en``.

Floorplan
---------

The outline is a 1.6:1 rectangle, long side east-west, sized so that the
synthesized standard cells and the macros fill 52% of the core. The macros
take 6 x 784.48 x 191.34 + 416.64 x 191.34 = 0.980 mm2. With 0.62 mm2 of
cells after scan the core is 3.08 mm2, about 2,220 by 1,390 um. The outline
was frozen at RTL freeze at 2,219.52 by 1,387.26 um (core 2,199.36 by
1,364.58 um), and the flow now sets it as fixed numbers. The floorplan stage
still computes the starting utilization and stops when it leaves 52% by more
than one point.

* The six line macros stand as vertical strips along the north edge, rotated
  to 191 um wide and 784 um tall, in three pin-facing pairs (X, Z, Y from west
  to east). Each pair faces a channel of about 150 um that holds the capture
  flops and opens south into the lanes. Three pairs take 3 x (2 x 191 + 150) =
  1,596 um of the width.
* Each lane is split into its front half, placed in the west next to the
  pixel and state inputs, and its back half, placed in the east next to the
  state output, lane 0 west of lane 1 in both. The two halves share few nets,
  and the hub's pin order puts the inputs on the western 1,270 um of the south
  edge and the output on the rest. The noise table sits under the Z pair,
  between the front and the back halves. About 600 um of core height remains
  below the strips. The first plan put each lane under its own pair, and
  *Placement as built* below gives why the flow does not.
* The level memory sits unrotated at the north-east corner with its pins
  facing south. Its Metal4 supply bars run north-south like the TopMetal1
  straps, so it gets its own Metal5 stripes across them.
* The register bank, reset synchronizers and scan ports sit at the west edge.
* Macros get a placement halo, and channel mouths partial placement blockages.

All three streams leave on the south edge in the order of the ISP stream hub,
recorded at RTL freeze in the integration notes. The register bus, clocks,
resets and scan use the west edge. The north and east edges have no pins.

Placement as built
~~~~~~~~~~~~~~~~~~

The flow places the macros, their 10 um halos, the channel-mouth blockages
(40 um above and below each mouth, at most half filled) and the pins. The
placer puts every standard cell. The netlist is flat and most logic cells
carry generated names, so ``make picture-units`` gives each cell the unit of
the named registers and macros that its output reaches, and reports where
each unit lies. Clock, repair and hold buffers and tie cells keep no unit.

.. figure:: images/units.png
   :width: 100%

   Placed units of the routed database of run 007 (release 1.0). Lane 0 is
   blue and lane 1 orange, each with its front half light and its back half
   dark. The noise table is green, the line window's capture flops and
   control purple, the level memory's logic cyan, the register bank and
   shadows pink, frame control and the reset synchronizers brown, the stream
   slices yellow, and buffers and ties grey. Filler and decap cells are not
   drawn. Macros are outlined and named by word part and bank, and the
   hatched boxes are the channel-mouth blockages.

The lanes did not stay under their SRAM pairs. Each lane is split into its
two halves, which share few nets (82 in lane 0 and 54 in lane 1), and the
stream pins pull them apart. The front halves lie in the west with the pixel
and state inputs (pins from 40 to 1,271 um), and the back halves in the east
with the state output (pins from 1,283 to 2,180 um). Within each group the
lanes keep the bit order of the pins, lane 0 to the west.

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - centroid x, y (um)
     - west of the centre line
   * - lane 0, front half
     - 5,467
     - 384, 326
     - 100%
   * - lane 0, back half
     - 6,726
     - 1,376, 269
     - 16%
   * - lane 1, front half
     - 5,338
     - 599, 219
     - 100%
   * - lane 1, back half
     - 6,771
     - 1,723, 430
     - 11%
   * - noise table
     - 2,800
     - 1,082, 418
     - 63%
   * - line window capture, X, Z and Y pairs
     - 134, 135, 132
     - x 349, 903 and 1,454, y 982
     - 100%, 97%, 0%
   * - level memory
     - 287
     - 1,729, 1,045
     - 1%
   * - register bank and shadows
     - 1,019
     - 405, 449
     - 100%
   * - frame control and resets
     - 624
     - 1,224, 808
     - 43%
   * - stream slices
     - 1,646
     - 1,175, 273
     - 45%

The centre line lies at x = 1,110 um. The X pair spans 82 to 615 um, the Z
pair 635 to 1,167 um and the Y pair 1,187 to 1,720 um. Within the width of
its own pair lie 43% of the cells of lane 0, 14% of those of lane 1 and 77%
of those of the noise table.

* The back half of lane 0 lies 1,250 um from the X pair's capture flops,
  which feed it on 137 nets. The back half of lane 1 lies 616 um from the Y
  pair's.
* The noise table sits under the Z pair as planned. It is compact (a spread
  of 111 by 94 um) and lies between the front and the back halves, 330 to
  703 um from the centroid of each half.
* The register bank and shadows sit at the west edge, the stream slices along
  the south edge next to their pins, and the level memory's logic along the
  memory's pin edge and in the Y channel.

The figure and the table are release 1.0's. In release 1.2 (run 010, ``make
picture-units``) the halves keep their sides, each front half wholly in the
west and 3 to 10% of each back half there, but the noise table moved west
under the X pair (centroid 354, 436 um) and the front halves moved east to
638 and 936 um. Setup closed at +1.091 ns with that placement.

Timing closed with this placement (setup slack +1.147 ns at the slow corner,
run 007), and the flow sets no placement guides. We tried guides on copies
of the release database, with the layout tool's regions, which act as
fences and keep every other cell out. Each lane's registers were fenced
under its pair and the table's under the Z pair. At placement, with ideal
clocks at the slow corner, the lanes' worst setup slack fell from -0.100 to
-2.681 ns, the table read's from +2.918 to +0.858 ns, and the wire length
rose from 1.80 to 3.90 m. Fencing every cell of the lanes and the table was
worse still (-15.4 ns). The register bank, the slices and the line window's
control, pushed out of the fences, filled the SRAM channels. The plan's
arrangement does not suit the hub's pin order, which puts a lane's inputs
and its output at opposite ends of the south edge.

Power grid
----------

Signals use Metal1 to Metal5, and TopMetal2 belongs to the chip. The grid
joins the Metal1 rails (0.44 um) by via stacks to vertical TopMetal1 straps
2.2 um wide, VDD and VSS alternating every 37.8 um, so each net has a strap
every 75.6 um, 29 across the core, each 1,365 um long. The straps are the
block's supply pins, and the SoC's TopMetal2 straps cross them at most every
400 um. The rotated line macros have east-west Metal4 supply bars, which the
straps cross and join by via stacks. Only the level memory gets Metal5
stripes (2.0 um wide, every 15.12 um per net), because no strap crosses its
north-south bars. The core has no Metal5.

The specification allows 3% of static drop per rail, 36 mV at 1.2 V. The
SoC's own grid drop adds to ours, so the block should use a small share of
it. At the sign-off's power of 54.46 mW (run 007), each net carries 45.4 mA,
of which 30.7 mA come from the standard cells through the rails and 14.7 mA
from the SRAMs straight into the straps. A strap then carries 1.57 mA on average
(1.15 uA per um of its length). The busiest strap collects 2.25 mA from
cells, and the densest 75.6 um square of cells draws 64 mA/mm2, four times
the mean of the rows. We take the sheet and via resistances from the
technology LEF and estimate each part of the path:

.. list-table::
   :header-rows: 1

   * - part
     - resistance
     - current
     - drop
   * - TopMetal1 strap, between crossings 400 um apart
     - 0.021 ohm/sq over 2.2 um, 9.5 mohm/um
     - 1.15 uA/um
     - 0.22 mV (r j L^2 / 8)
   * - TopMetal1 strap, end beyond the last crossing, up to 400 um
     - 9.5 mohm/um
     - 1.15 uA/um
     - up to 0.88 mV (r j L^2 / 2)
   * - TopMetal1 strap fed at one end only (one crossing per strap)
     - 9.5 mohm/um
     - 1.15 uA/um
     - 10.2 mV
   * - Metal1 rail between two straps of its net, 75.6 um
     - 0.135 ohm/sq over 0.44 um, 0.31 ohm/um
     - 0.12 uA/um mean, 0.48 uA/um densest
     - 0.03 mV, 0.1 mV
   * - via stack from rail to strap, Via1 to Via4 with 5 cuts each and
       TopVia1 with 2
     - 4 x 20 / 5 + 4 / 2 = 18 ohm
     - 9 uA mean, 36 uA densest
     - 0.17 mV, 0.65 mV

The drop is set by the via stacks and the local current, not by the straps.
The estimate agrees with the analyses (run 007). The sign-off feeds the
whole length of every strap and reads 1.72 mV (0.14%). Fed at crossings
every 400 um the drop is 2.42 mV (0.20%), and the difference of 0.7 mV is the
strap's part. With one crossing per strap it is 11.67 mV (0.97%). The
measured peaks of rail and via current lie two to four times above the
estimate, around clock buffers among dense flops. The worst rail segment
carries 65 uA where it meets a strap in the Y channel, on a stretch of rail
that also feeds a 16-drive clock buffer, and the worst stack carries 79 uA
near the X channel's mouth.

Current density stays far below the kit's DC limits. A strap carries at most
about 1 mA towards a crossing, 0.45 mA/um against 15 mA/um. The densest rail
carries 18 uA on each side of a stack, 0.04 mA/um against 1 mA/um, and 7 uA
passes each Via1 cut against 0.4 mA. The worst measured figures are 15% of
the limit on Metal1, 4% on Via1 to Via4 and 2.5% on TopMetal1.

Neither drop nor current sets the strap's size. Current would allow a strap
of 0.1 um, and the drop budget a strap of the minimum width, 1.64 um. The width of 2.2 um makes
each crossing with the SoC 2.2 um square, which holds one TopVia2 cut with
its enclosure (0.9 + 2 x 0.5 = 1.9 um). That cut has 2.2 ohm and passes
about 0.5 mA at a 400 um pitch, so it adds about 1 mV, which the analyses
do not model. The pitch is set by the line macros. Their Metal4 bars reach
the supply only where a strap crosses them, and at 75.6 um each 191 um
strip gets two or three straps of each net. The short ``VDD!`` bars at the
pin edge are the exception, described below. Twice the pitch would still
meet the limit, with about four times the rail drop and twice the stack
current.

The core needs no Metal5. At the SoC's crossings the block uses 0.20% of the
3%. A Metal5 mesh would mainly spread current between straps, which saves
at most the strap's part of 0.7 mV, and the via stacks from the rails would
remain. It would cost routing on a layer that carries 21% of the routed
signal wire (0.42 of 2.03 m). Stripes of 2.0 um for each net every 75.6 um
would take about 13 of every 180 Metal5 tracks (7%), with more via stacks
through Metal2 to Metal4 wherever a stripe meets a rail.

Line-macro supply pins
~~~~~~~~~~~~~~~~~~~~~~

The line macro's ``VSS!`` bars and its ``VDDARRAY!`` bars span the strip,
but most of its ``VDD!`` metal does not. ``VDD!`` has 68 Metal4 bars, 2.81 um
wide at a pitch of 11.24 um. Four of them, in the middle of the macro, run
across the whole strip. The other 64 feed the periphery and reach only
38.8 um in from the pin edge, so they are joined by a via stack only where
a VDD strap falls inside that band. At a pitch of 75.6 um per net this
happens for three of the six macros. In X1, Z0 and Y1 the nearest VDD
strap lies 0.39, 14.68 and 5.14 um outside the band, and 64 of the 68 bars
(76.5% of the pin's metal) carry no via stack. The router's supply analysis
warns about exactly these three pins. ``make picture-macro-supply`` reports
these figures and those below for every line macro and draws the picture
that follows.

This is not an open. In the kit's layout of the macro, Metal3 buses run the
full length of the periphery, and a trace from Metal1 to Metal4 finds all
68 ``VDD!`` bars on one net. The LEF also gives them as ports of one pin.
The periphery current of these three macros therefore reaches the four
central bars through the macro's own metal, over at most 381 um. Along the
macro, the ``VDD!`` metal below Metal4 (Metal1 to Metal3) has 9.9 mohm per
um on average and 17.2 at most, from the technology LEF's sheet
resistances. If the macro's whole current of 2.1 mA (2.55 mW at the
typical corner in the sign-off's power analysis of run 008) were drawn
evenly from ``VDD!``, half of it would flow each way and drop about 2 mV
(r I L / 2) at the far end. This is an upper bound, because the array draws
from ``VDDARRAY!``. No analysis includes it, since they take the unjoined
bars as joined to the pin's nearest fed metal. It adds at most 0.17% to the
0.20% at the SoC's crossings, against the 3%.

We leave the grid as it is. A VDD strap over every band would tie the
strap positions, or the macro positions, to the banks' orientation and
change the frozen layout, and the drop does not ask for it. The grid stage
also warns that it placed no via where the VDD strap at x = 614.88 um
overlaps the east edge of X1 by 0.92 um. Every bar there gets its stacks
from the other straps over the macro.

.. figure:: images/line_macro_supply.png
   :width: 100%

   Supply bars of X1, Z0 and Y1 on the routed database of run 008 (release
   1.1, the layout of run 007), drawn by ``make picture-macro-supply``. Each
   macro stands rotated with its pin edge labelled. ``VDD!`` bars that carry
   a via stack are green and those that carry none are red. The purple
   outlines are the ``VDD!`` Metal3 inside the macro that joins them, blue
   hatching marks the VDD straps and black the via stacks on VDD. The
   ``VSS!`` and ``VDDARRAY!`` bars are grey.

Clock tree
----------

Each clock has one tree from its west-edge pin, built after the scan chains
are stitched. Leaves drive clusters of at most eight sinks, every clock gate
sits at the root of its own subtree, the SRAMs take their clock from a net
that rises at least 1.0 ns (slow corner) before their own leaf, and the mean
register arrivals of the two trees are held within 80 ps of each other.
``make clock-tree-report`` walks each tree from its pin on the routed
database and gives the figures below per corner, with the power of every
tree cell from the sign-off's power table.

Loads
~~~~~

The sinks' clock pins at the typical corner, from the kit's Liberty:

.. list-table::
   :header-rows: 1

   * - sink
     - pin
     - capacitance
     - count
     - load
   * - scan flops (``sg13g2_sdfrbp*``)
     - CLK
     - 2.94 fF
     - 4,919 (183 on ``clk_axil``)
     - 14.5 pF
   * - lockup latches (``sg13g2_dllrq_1``)
     - GATE_N
     - 2.17 fF
     - 3
     - 0.01 pF
   * - clock gates (``sg13g2_slgcp_1``)
     - CLK
     - 4.98 fF
     - 106 (80 in release 1.1)
     - 0.53 pF
   * - SRAMs
     - A_CLK
     - 3.80 fF
     - 7
     - 0.03 pF

Gates cover 4,876 of the 4,924 registers (4,357 of 4,922 in release 1.1). The routed clock wire has 0.11 fF
per um at the typical corner (15.9 pF on 145 mm in release 1.1). A full leaf
drives eight flops and about 92 um of wire, 23.5 + 10 = 34 fF.

Power by level
~~~~~~~~~~~~~~

A clock net switches every cycle, so it costs C V^2 f, 173 uW per pF at
1.2 V and 120 MHz (86 uW per pF on ``clk_axil``). The table puts each cell's
switching power with the net it drives and splits it into the sinks' pins and
the wire. Every row is measured from the sign-off's power table, for
release 1.1 and for the tree that this section arrives at (R2 below).

.. list-table::
   :header-rows: 1

   * - part
     - internal
     - pins driven
     - wire driven
     - total
   * - release 1.1 (run 008), 733 leaves
     - 1.04 mW
     - 1.90 mW
     - 0.89 mW
     - 3.82 mW
   * - release 1.1, 397 cells above the leaves
     - 1.32 mW
     - 1.85 mW
     - 1.16 mW
     - 4.34 mW
   * - release 1.1, tree
     - 2.36 mW
     - 3.75 mW
     - 2.05 mW
     - 8.16 mW
   * - R2, 702 leaves
     - 0.71 mW
     - 1.90 mW
     - 0.90 mW
     - 3.50 mW
   * - R2, 269 cells above the leaves
     - 1.13 mW
     - 1.15 mW
     - 1.06 mW
     - 3.34 mW
   * - R2, tree
     - 1.83 mW
     - 3.05 mW
     - 1.96 mW
     - 6.84 mW

The flops' own pins (1.9 mW with the gates as the workload enables them) and
most of the wire are fixed by the placement. What the tree itself decides is
the size of its cells. In release 1.1 the tree builder aimed its leaves at
84 ps of clock slew at the slow corner, so 558 of the 733 leaves were
``sg13g2_inv_4``. Their inputs load the level above with 8.7 pF, 1.5 mW at
the full clock rate, more than the leaves' own wire. The leaf cell follows
from the leaf load:

.. list-table::
   :header-rows: 1

   * - cell
     - input
     - slew at 34 fF, slow / typical
     - energy per cycle, internal and input, typical
   * - ``sg13g2_inv_2``
     - 5.7 fF
     - 119 / 81 ps
     - 0.014 pJ
   * - ``sg13g2_inv_4``
     - 11.2 fF
     - 69 / 48 ps
     - 0.027 pJ
   * - ``sg13g2_buf_2``
     - 2.6 fF
     - 123 / 80 ps
     - 0.024 pJ
   * - ``sg13g2_buf_4``
     - 3.7 fF
     - 79 / 52 ps
     - 0.042 pJ

An inverter costs less than a buffer of the same drive, because a buffer's
first stage switches inside the cell. ``sg13g2_inv_2`` drives a full leaf
within 120 ps at the slow corner, so we aim the leaves at 150 ps there. That
gave 86 ps at the typical corner (R2 below), against the sign-off's limit of
150 ps. ``sg13g2_inv_1`` would give 222 ps at the slow corner and 147 ps at
the typical one, at the limit. On 700 leaves the change from ``inv_4`` to
``inv_2`` saves about 0.4 mW inside the leaves and 0.7 mW on their inputs.

Cells, fanout and wire per level
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The kit's Liberty limits every pin to a fanout of eight, clock nets too, so
eight sinks bind a leaf and eight loads any net above it. The minimum is one
leaf per eight registers of each gate and of the ungated rest, 651 leaves,
where the tree has 702. A wider cluster would fill leaves that gates leave
partly empty, and buys nothing back because a leaf costs about as much as
90 um of its own wire. The trunk needs no repeaters of its own, since its
longest nets (up to 1.3 mm on level 5) are driven by ``sg13g2_buf_16``. The
``clk_core`` tree as built with the leaf aim of 150 ps (run R2 below):

.. list-table::
   :header-rows: 1

   * - level
     - cells
     - mean fanout
     - wire
     - main cells
   * - 1 to 5
     - 24, of them 2 gates
     - 1.0 to 5.1
     - 15.7 mm
     - ``inv_8``, ``inv_16``, ``buf_8``, ``buf_16``
   * - 6 to 7
     - 142, of them 72 gates
     - 1.5 to 1.8
     - 21.4 mm
     - ``buf_8`` after each gate, ``buf_1`` for delay
   * - 8
     - 156, of them 3 gates
     - 4.4
     - 33.8 mm
     - ``inv_4``, ``inv_8``, ``inv_2``
   * - 9 to 10, mostly leaves
     - 683, of them 3 gates
     - 6.9 to 7.0
     - 65.9 mm
     - ``inv_2``, ``inv_4``

``clk_axil`` has 26 leaves under four ``inv_16`` and one ``buf_16``, behind a
chain of 15 ``sg13g2_buf_8`` that delays it to the core tree's mean (0.08 mW).

Clock gates
~~~~~~~~~~~

The placer puts each gate near its registers, a median of 9 um from their
centroid (largest 250 um). ``sg13g2_slgcp_1`` gives 228 ps of slew into 34 fF
at the slow corner, so each gate drives one cell beside it, which is the root
of the gate's own subtree (``sg13g2_buf_8`` for a pipeline stage, ``inv_2``
or ``inv_4`` for a table entry). Three gates of two registers or fewer drive
them directly. The gated registers of one pipeline stage spread over 300 to
1,000 um of the lane, and the frame control's over 2,074 um, so most of the
wire under a gate is set by the placement. Moving a gate to its centroid
after the tree would save at most a few mm of wire.
Copies of a gate near each group would carry the ungated clock that far
instead, which gains nothing for the stage gates, enabled in most cycles, and
costs for the table's gates, which are off between writes.

Release 1.2 added 26 gates (the stage gates split by valid bit, the stream
slices' gates and 14 register-bank gates on ``clk_axil``) and kept this
plan. Each added one subtree root and at most one partly filled leaf. The
gate level in ``clk_axil`` delays that tree, so its chain of balance buffers
fell from 15 to 6 ``sg13g2_buf_8``.

Skew for hold
~~~~~~~~~~~~~

The shortest path between registers is a scan hop from Q to the next flop's
SCD. At the fast corner its clock to Q is 0.15 ns and the hold time of SCD
is about -0.09 ns, so with 50 ps of uncertainty it tolerates 0.19 ns of
capture clock after launch clock. The 5% derates take up to 0.08 ns of that
where two neighbours share only the root of the tree (0.8 ns of insertion
each), which leaves 0.11 ns. We therefore hold the skew at the flops to
0.10 ns at the fast corner, so that no scan hop needs a hold buffer for skew
alone. The port paths count from the mean register arrival, and the
sign-off holds their registers within 2% of the period or 300 ps of that
mean. The tree builder's own skew bound stays at 0.1 ns, and the clock tree
stage stops above 0.30 ns within a clock at the slow or fast corner.

Trials
~~~~~~

Each trial changed one setting, from C3 on beside the leaf aim, and was
judged at the clock tree stage by the layout tool's power estimate, which
reads 8 to 10% above the sign-off's.

.. list-table::
   :header-rows: 1

   * - trial
     - change from release 1.1
     - tree power, estimate
     - skew at flops, slow / fast
     - result
   * - C0
     - none
     - 8.83 mW
     - 0.270 / 0.189 ns
     - reference
   * - C1
     - leaf aim 130 ps
     - 8.18 mW
     - 0.265 / 0.146 ns
     - 220 of 735 leaves ``inv_2``
   * - C2
     - leaf aim 150 ps
     - 7.50 mW
     - 0.144 / 0.112 ns
     - taken, routed as R1 and R2
   * - C3
     - 130 ps, leaves of ``inv_2`` only
     - 8.13 mW
     - 0.129 / 0.107 ns
     - clusters split to 4.1 sinks, 1,752 cells
   * - C4
     - 150 ps, root of ``sg13g2_buf_16``
     - none
     - 0.313 ns slow
     - stage limit of 0.30 ns broken
   * - C5
     - 150 ps, cluster diameter 150 um
     - 7.65 mW
     - 0.185 / 0.132 ns
     - 757 leaves, more power
   * - C6
     - 150 ps, skew bound 0.15 ns
     - 7.58 mW
     - 0.134 / 0.077 ns
     - no gain in power
   * - C7
     - 150 ps set as the constraints' clock transition limit
     - 8.93 mW
     - 0.189 / 0.121 ns
     - aim held at 115.5 ps
   * - C8
     - 150 ps, inverters only
     - none
     - 0.436 ns slow
     - stage limit of 0.30 ns broken

R1 routed C2 to the final database. There the SRAM clock buffers had gathered
on one trunk net, which then drove nine pins and failed the sign-off's
fanout limit. The SRAM move now passes over a full net for the one above it,
and the clock tree stage stops on any clock net over the limit
(``make cts-fanout-bad`` shows it). R2 is C2 with that fix, the committed
settings, routed and checked by the sign-off's power, slack, clocks and
electrical checks, which all passed.

Results
~~~~~~~

Release 1.1 (run 008) against R2, insertion delays and skew from
``make clock-tree-report`` on each routed database, power from each one's
sign-off power table:

.. list-table::
   :header-rows: 1

   * - figure
     - corner
     - release 1.1
     - R2
   * - ``clk_core`` insertion at flops, min / mean / max
     - slow
     - 1.525 / 1.596 / 1.727 ns
     - 1.715 / 1.802 / 1.897 ns
   * -
     - typical
     - 0.981 / 1.039 / 1.153 ns
     - 1.098 / 1.155 / 1.224 ns
   * -
     - fast
     - 0.677 / 0.725 / 0.827 ns
     - 0.746 / 0.788 / 0.845 ns
   * - ``clk_axil`` insertion, mean
     - slow, typical, fast
     - 1.662, 1.057, 0.736 ns
     - 1.845, 1.171, 0.813 ns
   * - skew at flops (``clk_core``)
     - slow, typical, fast
     - 0.203, 0.172, 0.150 ns
     - 0.181, 0.126, 0.099 ns
   * - skew at the SRAMs
     - slow, typical, fast
     - 0.340, 0.255, 0.203 ns
     - 0.478, 0.305, 0.206 ns
   * - SRAMs ahead of the mean flop
     - slow
     - 0.79 to 1.13 ns
     - 0.75 to 1.23 ns
   * - tree power
     - typical
     - 8.16 mW
     - 6.84 mW
   * - clock gates
     - typical
     - 0.29 mW
     - 0.30 mW
   * - sign-off clock power, total power
     - typical
     - 8.45 mW, 54.46 mW
     - 7.13 mW, 52.91 mW
   * - tree cells, leaves, depth of ``clk_core``
     -
     - 1,130, 733, 13
     - 971, 702, 10
   * - clock wire
     -
     - 145.3 mm
     - 140.9 mm
   * - largest clock slew at a register
     - typical
     - 54 ps
     - 86 ps
   * - hold slack, functional / shift
     - fast
     - +0.090 / +0.023 ns
     - +0.083 / +0.069 ns
   * - setup slack, functional
     - slow
     - +1.147 ns
     - +1.263 ns
   * - hold buffers, standard cells
     -
     - 348, 39,052
     - 230, 38,780

The tree lost 1.32 mW (16%) and the block 1.55 mW (2.8%). The leaves'
internal power fell by 0.33 mW and the pins that the level above drives by
0.70 mW, as derived. The smaller cells add about 0.2 ns of insertion at the
slow corner, which the port budgets do not see because they count from the
mean arrival. The smaller skew at the fast corner took 118 hold buffers out.
The back end from the clock tree to the final database, with extraction and
the six timing sessions, takes about 2.5 minutes on four threads, and the
sign-off's power check about 2.5 minutes more.

R2 ran with the release 1.1 RTL and was not a release. Release 1.2 (run 010)
has the same settings with the new gates and the power recovery stage. The
whole sign-off and every project check passed on it:

.. list-table::
   :header-rows: 1

   * - figure
     - corner
     - release 1.2
   * - ``clk_core`` insertion at flops, min / mean / max
     - slow
     - 1.545 / 1.673 / 1.793 ns
   * -
     - typical
     - 0.969 / 1.054 / 1.124 ns
   * -
     - fast
     - 0.656 / 0.711 / 0.759 ns
   * - ``clk_axil`` insertion, mean
     - slow, typical, fast
     - 1.625, 1.025, 0.691 ns
   * - skew at flops (``clk_core``)
     - slow, typical, fast
     - 0.248, 0.155, 0.103 ns
   * - SRAMs ahead of the mean flop
     - slow
     - 0.91 to 0.99 ns
   * - tree power, clock gates
     - typical, workload run
     - 4.54 mW, 0.29 mW
   * - tree cells
     -
     - 1,075 (1,066 on ``clk_core``, 115 on ``clk_axil`` with 106 gates
       counted apart)
   * - clock wire
     -
     - 153.3 mm
   * - hold slack, functional / shift
     - fast
     - +0.055 / +0.054 ns

The tree's power fell further than in R2, from 6.84 to 4.54 mW, because the
gates now close in every bubble, and the buffers under a closed gate stop with
it. The skew at the flops came out 3 ps over the 0.10 ns aim at the fast
corner. The worst hold in the sign-off is an input path into a stream slice
(+0.054 ns), not a scan hop. ``make clock-window`` gives 0.235 ns later or
0.177 ns earlier at the fast corner, against 0.100 ns required.

Spare cells
-----------

A change after release must be possible in the metal layers alone, so the
base layers carry clusters of unused cells from release 1.3 on. The flow
inserts them after global placement (``flow/spare_cells.tcl``), and detailed
placement legalizes them with the rest.

Reach
~~~~~

Every path of the base keeps at least 0.417 ns (5% of the core period) of
setup slack at the slow corner, and that margin is what a metal-only change
may spend on a path. A change typically puts one spare gate into a path and
routes a detour to it and back. At the slow corner the spare itself takes
about 0.15 ns (``sg13g2_xnor2_1`` at 1 fF and a 97 ps input slew, the
slowest small gate of the mix but the multiplexer). The detour's two legs are
driven by X1 cells, the path's own driver out and the spare back, at about
5.1 ps per fF. The routed signal wire has 0.173 fF per um, 0.194 fF per um
with the slow corner's 1.12 scale, so each um of detour costs about
1.0 ps on each leg:

.. math::

   D = \frac{0.417 - 0.15}{2 \times 1.0\,\text{ps/um}} \approx 135\ \text{um}

Every logic cell must therefore have a free spare of each type within 135 um
(Manhattan) of its centre. A spare buffer does not lengthen that reach: an
``sg13g2_buf_8`` drives 0.12 ps per um but adds its own 0.13 ns, which leaves
123 um. It serves a path whose driver is too weak for the new load instead.

Mix
~~~

The cluster follows the synthesized netlist's own mix of logic cells at
8 knots (27,868 cells without buffers, ties, flops, gates and delay cells):

.. list-table::
   :header-rows: 1

   * - group
     - netlist
     - share
     - per cluster
   * - inverters
     - 4,431
     - 15.9%
     - 2 ``sg13g2_inv_1``
   * - NAND, NOR, AND, OR
     - 10,027
     - 36.0%
     - 2 ``sg13g2_nand2_1``, ``sg13g2_nor2_1``, ``sg13g2_nand3_1``
   * - XOR, XNOR
     - 3,301
     - 11.8%
     - ``sg13g2_xor2_1``, ``sg13g2_xnor2_1``
   * - AOI, OAI
     - 10,098
     - 36.2%
     - ``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``, 2 ``sg13g2_a22oi_1``
   * - MUX2
     - 11
     - 0.04%
     - ``sg13g2_mux2_1``

Thirteen logic spares a cluster keep each group within one cell of its
share. XOR and XNOR both appear in the netlist in numbers (2,239 and 1,062),
so each gets a cell, and the multiplexer stands in the cluster although
synthesis rarely keeps one, since it is the cheapest way to add a select.
Each cluster also holds an ``sg13g2_buf_2`` and an ``sg13g2_buf_8`` for
weak drivers and long detours, one scan flop with reset
(``sg13g2_sdfrbpq_1``, the netlist's only flop) and one ``sg13g2_tiehi`` for
a new constant. Five ``sg13g2_tielo`` tie the cluster's 40 inputs, at most
eight each, the kit's Liberty fanout limit. A cluster is 22 cells and
268 um2.

Clustering and spacing
~~~~~~~~~~~~~~~~~~~~~~

The stage counts the logic in bins of 120 um. A bin with 40 or more logic
cells gets one cluster for every 400 of them, at least one, each at the
centroid of its share of the bin's cells from west to east. Logic that no
cluster then reaches within 105 um gets a cluster at its centroid, the bin
with most such cells first, until none is left. The 30 um kept back from the
reach covers a legalized cluster's own extent (about 24 by 19 um) and the
cells that come in after the stage. Each signal pin counts as a logic cell
here, since timing repair later puts a buffer beside every port. With 20 um
kept back, one leaf buffer of the clock tree ended 164 um from the nearest
spare.

Spares stay out of the channels between the line pairs' pin edges, down to
the foot of the mouth blockage, and out of a band of the same depth under the
level memory's pin edge. These carry most of the lane wiring and the SRAMs'
pin access. A cluster whose place falls there moves south to the first row
below. A logic cell in a channel (the SRAM capture and output registers, about
2,400 cells) is judged at the channel's mouth, so its detour is the length of
its own connection down the channel, which every change to it needs anyway,
plus the reach.

``make spare-cells`` reads the routed DEF and gives, for each spare type,
the count, how many are in use and the worst and 99th-percentile distance
from a logic cell to the nearest free spare of that type, and fails beyond
135 um. ``make spare-cells-bad`` removes the cluster nearest the middle of the
level memory's pin edge and must fail. CI runs both on the placed design.

The 140 MHz grade
~~~~~~~~~~~~~~~~~

The 140 MHz grade keeps the reach, the mix and the spacing above, and the
settings of its spare stage turn on three changes that leave the 120 MHz
grade as released (its placed DEF rebuilds byte for byte).

With the clusters in, the 120 MHz grade lost 0.25 ns of setup at the slow
corner. On the 140 MHz grade we placed the same global placement with and
without clusters. The clusters stand at the centroids of the logic in each
bin, which puts them among the cells of the tightest lane paths (the nearest
cluster 2 to 5 um from cells of each worst path). Legalization barely moves
those cells, and the placed paths lose a few ps. The loss shows after the tree
and timing repair, where the clusters hold room that repair needs beside these
paths:

.. list-table::
   :header-rows: 1

   * - 140 MHz grade, slow corner
     - no clusters
     - clusters at the centroids
     - clusters clear of tight paths
   * - placed, worst 20 endpoints against no clusters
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

The stage therefore times the design at global placement and marks every
cell of a path below 0.5 ns of setup slack. A cluster whose rows, widened by
6 um, would cover such a cell moves to the nearest clear place within 20 um
(20 of 141 clusters). Coverage for the reach is worked out from the moved
places. With two more XOR2 and XNOR2 in four clusters as well, the routed
run gave +0.841 ns on paths from registers and +0.645 ns in all (SRAM reads
included). Runs that differ by a few cells thus differ by more than 0.1 ns
after repair, and the loss that the clusters cause is of that order.

Coverage from the logic of global placement leaves gaps where no logic
stands yet, such as the area east of the y line pair under the level memory
and the strip west of the x pair. Timing repair and the tree later put cells
there, and in one run a repair inverter ended 139 um or more from the nearest
spare of every type. The stage therefore also covers samples on a 10 um grid
over the rows outside the macros and their halos, with the same 105 um. The
grid takes in the edges of every halo and channel, so a cell lies at most
5 um each way from a sample. A sample in a line channel counts at the mouth,
as the logic there does, and a sample in the band under the level memory
counts where it is, although no cluster may stand in the band. A gap holds
no logic to take a centroid of, so each of these clusters goes to the place
in the bin with the most open samples that reaches the most of them. This
adds 56 clusters (1,232 cells, 15,038 um2, 0.50% of the core) to the 137
that the logic needs.

ECO 1 takes 22 spares, each the nearest free one of its type to the centre
of the registers that it joins:

.. list-table::
   :header-rows: 1

   * - gates
     - taken nearest
   * - three XNOR2 and two XOR2 a lane
     - the window-sum bit, its ghost-threshold bit and the lane's ghost flag
   * - NAND3, NOR2, two inverters and OAI21 a lane
     - the lane's ghost flag
   * - an inverter and a NAND2 (or a NOR2 and an inverter)
     - bit 0 of the bank's ghost threshold

The window-sum registers stand in the y channel, so the compare gates come
from clusters 130 to 190 um away and empty them. Two more XOR2 and XNOR2 in
the four clusters nearest the registers' centroid did not hold in full runs,
since the ECO drew from other clusters. XNOR2 ended 143 um from logic in one
run and the inverter 161 um in another. The stage
therefore makes the ECO's picks itself on the cluster places. Every cluster
within 60 um of the nearest one to a gate's centre holds one more spare of
the gate's type. The 60 um is twice the spread, the most by which
legalization and the ECO's choice by cell can move a pick to another
cluster. A gate can then only take from a cluster that holds one for it, and
every cluster keeps its own mix after the ECO. The bank bit's gates depend on
the sense of the bus reset gate, so all three types are held for it. This
puts 89 cells in 12 clusters.

The reach on the final run of the 140 MHz grade, worst logic cell to the
nearest free spare of each type, before these changes and with them:

.. list-table::
   :header-rows: 1

   * - type
     - base, before
     - after ECO 1, before
     - base, with them
     - after ECO 1, with them
   * - ``sg13g2_inv_1``
     - 112.9 um
     - 160.6 um (26 cells over)
     - 103.3 um
     - 103.3 um
   * - ``sg13g2_nand2_1``
     - 113.0 um
     - 113.0 um
     - 107.3 um
     - 107.3 um
   * - ``sg13g2_nor2_1``
     - 112.4 um
     - 128.1 um
     - 107.4 um
     - 107.4 um
   * - ``sg13g2_nand3_1``
     - 114.5 um
     - 114.5 um
     - 110.9 um
     - 110.9 um
   * - ``sg13g2_xor2_1``
     - 114.0 um
     - 114.0 um
     - 105.0 um
     - 105.0 um
   * - ``sg13g2_xnor2_1``
     - 117.8 um
     - 117.8 um
     - 109.9 um
     - 109.9 um
   * - ``sg13g2_o21ai_1``
     - 118.6 um
     - 122.5 um
     - 110.3 um
     - 110.3 um
   * - worst of the other types
     - 119.7 um
     - 119.7 um
     - 114.1 um
     - 114.1 um

The 193 clusters hold 4,363 spares (52,888 um2, 1.76% of the core). The
flow's final setup at the slow corner was +0.588 ns (an SRAM read path) and
hold +0.070 ns at fast, against +0.667 ns and a core-to-bus hold miss in the
run before, which is within the spread between runs given above (run 013).

``make spare-cells-eco-placed`` makes ECO 1's picks on the placed design by
the ECO's own rule and judges the reach that is left. ``make spare-cells-left``
judges the same reach on the 140 MHz grade's ECO database and fails beyond
135 um. On the 140 MHz grade a neighbour reaches the logic of any single
cluster, so ``make spare-cells-bad`` and ``make spare-cells-left-bad`` take out
or use every cluster with a cell within 135 um of the middle of the level
memory's pin edge (three clusters) and must fail. On the 120 MHz grade
``spare-cells-left`` only reports, since that grade stays as released.

Spare pins
~~~~~~~~~~

* Every spare input is tied low through the cluster's own tie cells, and
  every output is left open. The ties and their nets are marked do-not-touch,
  so timing repair, the power recovery and the tree builder leave the
  clusters as placed.
* The spare flop's clock, reset, data, scan data and scan enable are all tied
  low. It sits in reset with its clock stopped, so its output never moves.
* Spare flops are not in the scan chains, and the stitch skips them. A change
  that puts one to use connects its clock to a leaf of its domain's tree (or
  to a clock gate's output), its reset to that domain's synchronized reset,
  and stitches it into the nearest chain in metal, between two neighbouring
  flops, with its scan enable on the scan-enable tree. The chain report and
  the shift simulation then count it. Until it is stitched, the flop is the
  one register outside the chains, and the design is no longer full scan.

Cost
~~~~

Figures of the base of release 1.3 (run 011):

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - clusters
     - 133 (94 by logic, 39 for reach)
   * - spare cells
     - 2,926, 8.2% of the 35,508 logic cells at global placement
   * - worst distance to a spare, routed
     - 120 um (``sg13g2_tiehi``), against the 135 um reach
   * - area
     - 35,715 um2, 1.2% of the core, about one point of utilization
       (54.6% routed, 53.7% in release 1.2)
   * - leakage, typical corner
     - 3.5 nW a cluster, 0.47 uW in all

ECO 1
~~~~~

The first change after release makes the ghost test inclusive (a pixel is a
ghost when its level sum is at least ``GHOST_THRESHOLD``) and resets the
threshold to 9, which keeps the old behaviour for a block whose threshold is
never written. The patches in ``eco/`` change the RTL, the model, the bench
and the documents of a copy, and ``eco/ghost_inclusive.tcl`` makes the
change in metal on the base's final database. The script finds every net by
the name of the register that drives or loads it and takes the nearest free
spare of each type.

.. list-table::
   :header-rows: 1

   * - function
     - spares
     - nets
   * - sum equal to the threshold, each lane
     - 3 ``xnor2`` on bits 0 to 2 into a ``nand3``, 2 ``xor2`` on bits 3
       and 4 into a ``nor2``, an ``inv`` on the ``nor2``
     - ``window_sum_r8`` and ``frame_ghost_threshold`` outputs
   * - at least, each lane
     - an ``inv`` on the old compare, an ``o21ai`` that gives equal or
       greater
     - the old compare, ``ghost_r9`` data input
   * - reset value 9
     - a ``nor2`` and an ``inv`` that OR the bus reset into bit 0's data
     - ``ghost_threshold[0]`` data input, the bus reset behind the second
       synchronizer stage

The bus reset's sense is read from the library's timing arcs of the gate
that follows the synchronizer, so the script builds the OR from a NOR2 and an
inverter where that gate inverts, and from an inverter and a NAND2 where it
buffers. The cluster's tie-high stays unused: the sign-off's frozen check
counts a cell that had no connection at all as added once a change connects
it (``cells_added`` read 1 in a trial that used one), so a constant is built
from gates instead.

Held clock nets
~~~~~~~~~~~~~~~

The router does not keep to the nets whose pins the script changed. On the
120 MHz grade it also rerouted seven neighbours, among them the clock net
``clknet_2_0_0__00434_``, whose Metal5 trunk took a jog of three tracks near
(1,360, 636) um. Neither the FIXED wire type nor ``dont_touch`` keeps a net
in place. A build that sets ``ECO_HOLD_CLOCKS=1`` holds every clock net
while the script runs:

* ``make clock-nets`` walks each clock tree on the base's final database,
  from the clock port through every buffer, inverter and clock gate to the
  clock pins of the registers and macros. It stops on a net that reaches any
  other pin and on a net marked as clock that no walk reached. The 120 MHz
  grade has 1,167 clock nets.
* The hold step reads the base's final DEF in a fresh session, turns the
  routed shapes of each clock net into special wiring of the same net and
  writes the database that the unchanged script reads as ``ECO_BASE``. The
  step starts from the DEF, the way that the tool notes give for holding
  nets (``tools/README.rst``). A special box must be of even size in one
  direction, so a router patch that is odd in both (5 by 175 nm) is held as
  two overlapping boxes.
* After the script, the clock nets of the ECO's DEF are replaced by the
  base's own entries, pin for pin, and the fill database is read again from
  that DEF for the final stage.

The released grades build without the hold, so their ECO layouts stay as
released. ``make eco-nets`` marks each clock net in its list, and with
``ECO_CLOCKS_JUDGED=1`` it fails on a clock net whose pins or wiring
changed. ``make eco-nets-bad`` moves one Metal5 segment of ``clk_core`` up
by one track in a copy of the ECO's final DEF, which the check must fail.
``make eco-hold-trial`` builds the held ECO in a folder of its own beside the
released one and compares both with the base.

.. list-table::
   :header-rows: 1

   * - ECO 1 on the 120 MHz grade
     - released
     - clock nets held
   * - nets changed (script, neighbours)
     - 61 (54, 7)
     - 61 (54, 7)
   * - clock nets changed
     - 1 of 1,167
     - 0 of 1,167
   * - router violations, antenna nets, final DRC markers
     - 0, 0, 0
     - 0, 0, 0
   * - setup WNS slow, hold WNS fast (func)
     - 0.842, 0.054 ns
     - 0.856, 0.054 ns
   * - largest later clock arrival than the base, slow and fast
     - +6.5 and +3.4 ps
     - +26.4 and +7.8 ps

Holding the wiring does not hold the clock's timing. A new wire may still run
beside a held clock net and couple to it. In the trial the rerouted bus
reset (``_00871_``) ran beside ``clknet_2_0__f__00486_`` and raised its
capacitance from 16.7 to 27.6 fF (typical), and 960 registers arrived more
than 5 ps later at the slow corner (run 015). The ECO's sign-off times its
own parasitics, so a held clock is still judged by its timing.

Speed grade 140 MHz
-------------------

The 140 MHz grade is the same block with the core clock at 7.142 ns and the
bus clock at 14.284 ns. Two lanes then take 280 Mpixel/s. At sensor rate
(74.5 Mpairs/s within a line) a pair arrives every 1.88 cycles, so at most
one idle cycle falls between the pairs of a line and the latency budget above
still ends at cycle 15, or 16 after a one-cycle gap.

What stays:

* the frozen RTL, the outline, every pin and the pin order
* the macros and their places, the power grid and the floorplan check at
  52% +- 1 point of starting utilization
* eight scan chains stitched by place, shift at 25 MHz
* the spare plan (reach, mix, spacing) and ECO 1 with its script

What changes is the implementation from synthesis on: the constraints,
synthesized at the grade's clocks, placement, the clock tree, repair and
routing, and the settings that the grade turns on (the SRAM clock lead, the
spare stage's keep-clear and extra XOR2/XNOR2, and the shadow exceptions
below). Both grades are written from one constraint source, whose clocks and
uncertainties come from each grade's limits, so the 120 MHz constraints
rebuild byte for byte.

Timing budget
~~~~~~~~~~~~~

We timed the routed layout of release 1.3 against the 140 MHz constraints at
the slow corner (``make grade-budget`` on that layout). The script gives the
sign-off's +0.840 ns within 0.03 ps when it reads the 120 MHz constraints
(``make grade-budget-reference``). At 7.142 ns the layout misses by 0.316 ns
(78 endpoints), and 409 endpoints lie below the kept margin of +0.417 ns.
Every one of them is a core-clock path. Ports, core-to-bus crossings,
clock-gate enables and SRAM outputs keep at least +0.86 ns.

.. list-table:: Endpoints below +0.417 ns at 7.142 ns on the 1.3 layout, slow corner
   :header-rows: 1

   * - class
     - endpoints
     - worst slack
     - clock / cell / wire (ns)
     - cause
     - planned fix
   * - shadow starts
     - 46
     - -0.316
     - -0.070 / 6.800 / 0.035
     - the gain operand through the whole c*G product (37 cells)
     - a two-cycle exception with its proof
   * - noise table read
     - 52
     - -0.192
     - -0.148 / 6.600 / 0.027
     - table entry through slope*c, the sum and the P >= R test
     - synthesis at the grade's clocks
   * - divider stages
     - 233
     - -0.141
     - -0.085 / 6.634 / 0.028
     - two quotient bits per stage
     - synthesis at the grade's clocks
   * - innovation test
     - 18
     - -0.097
     - -0.140 / 6.504 / 0.038
     - S fans out to three threshold products (9 buffers)
     - synthesis and repair at the grade's clocks
   * - K*d and K*P products
     - 27
     - -0.082
     - -0.064 / 6.595 / 0.019
     - last divider stage into the partial products
     - synthesis at the grade's clocks
   * - reset release
     - 16
     - -0.060
     - -0.117 / 6.512 / 0.116
     - a 2.1 mm buffered reset net to the output slice
     - placement and repair at the grade's clocks
   * - c*G multiply
     - 5
     - +0.008
     - -0.041 / 6.505 / 0.027
     - one 12 x 13 product
     - synthesis at the grade's clocks
   * - S and first quotient bit
     - 2
     - +0.081
     - -0.056 / 6.428 / 0.020
     - logic depth
     - synthesis at the grade's clocks
   * - frame control
     - 6
     - +0.117
     - 0.000 / 6.372 / 0.087
     - ``pair[6]`` drives a wide fanout
     - repair
   * - SRAM captures
     - 4
     - +0.118
     - -1.077 / 5.074 / 0.101
     - the SRAM clock's lead on the enable side
     - the lead set per grade

The clock column is capture minus launch latency with the reconvergence
credit, so a negative figure costs slack. Cell delay includes clock-to-Q.
Each path also carries 0.32 to 0.35 ns of setup time and the 0.215 ns
uncertainty. Wire delay is under 0.04 ns on every class but the reset, and
the ends of each worst path lie within 460 um, so the deficit is logic depth
mapped for 8.333 ns. We synthesize at the grade's own clocks first.

With the shadow starts left out, 389 endpoints remain and the worst is the
table read at -0.192 ns. The c*G multiply and the innovation test then keep
13 and 36 endpoints below the margin, with the same worst paths, which start
at ``r1_corrected`` and ``r3_innovation_variance``.

Kept margin
~~~~~~~~~~~

Every path keeps +0.417 ns at the slow corner in the functional mode, the
same in ns as at 120 MHz, for later metal changes. A spare gate's delay and
a detour's wire do not scale with the period, so the reach of 135 um and the
cluster spacing carry over (Spare cells, Reach). A margin of 5% of the new
period (0.357 ns) would cut the reach to (0.357 - 0.15) / 2.0 ps/um, about
103 um, and roughly double the clusters placed for reach.

Area
~~~~

The netlist synthesized at 7.142 ns, scan flops at their twins' area, may
have at most 5% more cell area than the 120 MHz grade's, which keeps the
starting utilization within the floorplan stage's 52% +- 1 point. ``make
GRADE=140 grade-area`` compares the two grades' floorplan reports.

.. list-table:: Synthesized cell area with scan, by attempt (trials of run 013)
   :header-rows: 1

   * - netlist
     - cell area
     - against 120 MHz
     - starting utilization
   * - 120 MHz grade (release 1.3)
     - 572,817 um2
     -
     - 51.75%
   * - 140 MHz, grade's clocks for one cycle (built)
     - 577,420 um2
     - +0.80%
     - 51.90%
   * - 140 MHz, with the shadow exceptions in synthesis
     - 577,565 um2
     - +0.83%
     - 51.90%

The built netlist has 32,392 cells (sign-off ``synth_cells``) against the
120 MHz grade's 32,019, and 55.5% utilization once routed, spares included.

Quasi-static paths
~~~~~~~~~~~~~~~~~~

The shadows load only on the edge that takes the first pair of a frame, and
frame control takes that pair only from IDLE, after DRAIN has seen every
valid bit clear (Frames and lines). On that edge only the first front stage
turns valid. A stage's clock opens only for a valid pixel on an advancing
edge, so front stage k first loads k + 1 edges after the shadows, and back
stage k loads W + 2 + k edges after them, since the back half starts with
the second pair of row 2.

.. list-table:: Edges from a shadow load to the first consumer load
   :header-rows: 1

   * - shadow
     - consumers
     - N
     - exception
   * - ``last_pair``, ``last_row``
     - frame control's counters and state, every advancing edge
     - 1
     - none possible
   * - ``frame_gain``
     - front and back R2 ``r2_scaled``
     - 2 (front), W + 3 (back)
     - two cycles
   * - ``frame_thresholds``
     - front R4 ``r4_bound``
     - 4
     - two cycles
   * - ``frame_black_levels``
     - front and back R1
     - 1 (front), W + 2 (back)
     - none; back R1 keeps +1.3 ns
   * - ``frame_ghost_threshold``
     - ``ghost_r9``
     - W + 10
     - none; keeps +4.2 ns

The 140 MHz grade gives the gain paths into front and back R2 and the
threshold paths into front R4 two core cycles (setup 2, hold 1). Two cycles
are all the grade needs, and they hold whatever the frame width. The
120 MHz grade takes none, so its constraints stay as released. ``make
shadow-hold`` runs a bench of nine frames (back-to-back starts, gaps, stalls,
an aborted frame and a reset mid-frame) and asserts at every pulse of the
shadows' gate that no register behind an exception loads on the next edge.
``make shadow-hold-bad`` loads the shadows with a pair in flight, and lets
lane 0's back R2 load on the edge after a frame start. Both must fail and
name the broken exception. CI runs both.

Constraints at 7.142 ns
~~~~~~~~~~~~~~~~~~~~~~~

We read every exception, crossing and window of the 120 MHz constraints
against the new periods:

* The bus clock stays the core clock divided by two, so every crossing keeps
  the relation of one core period, now 7.142 ns, and the port budgets keep
  their values in ns.
* Each reset pin's wire is bounded to one core period, which follows the
  grade's period. The reset pins keep no hold check, because each enters a
  two-flop synchronizer whatever the period, and the sign-off's reset
  crossings hold as before.
* The 100 ps window between the clock pins is added to the inter-clock
  uncertainty as before. ``make GRADE=140 clock-window`` measures the skew
  that the crossings tolerate on the grade's layout.
* The table read, the clock-gate enables and the scan enable are timed on
  the grade's layout by ``make table-read-timing``, ``make
  gate-enable-slack`` and ``make scan-enable-timing``. Shift is the same
  25 MHz mode in both grades.
* The shadow exceptions are the grade's own, with their proof (Quasi-static
  paths above).

Clock tree at 7.142 ns
~~~~~~~~~~~~~~~~~~~~~~

A tree's insertion delay and skew do not depend on the period, so the budget
above times the 1.3 layout with the trees that were built for 8.333 ns. On
release 1.3's routed base (run 011) the core tree reaches the flops at
1.949 ns mean with 0.230 ns of skew at slow, and at 0.783 ns with 0.090 ns
at fast. The bus tree reaches them at 2.113 and 0.916 ns, with 0.076 and
0.032 ns of skew. At slow the 5% derate costs about 0.10 ns on a core path
after the reconvergence credit, and about 0.21 ns on a crossing, where the
two trees share no path. Both stay within the uncertainty and margin above.

The 140 MHz grade keeps the tree of the 120 MHz grade (leaf plan, skew
limit, balance between the two clocks) but gives the SRAM clocks more lead.
At 7.142 ns the SRAM read paths bind: 6.8 ns from clock to DOUT at slow left
+0.435 ns with the SRAMs clocked 0.76 ns ahead of their capture flops, while
the SRAMs' inputs kept +0.90 ns. The grade therefore asks for a lead of
1.3 ns, and each SRAM takes its clock from the earliest tree net that gives
it. Where the walk up the tree reaches the clock pin's own net, the pin then
drives one buffer beside it instead of the SRAM buffers across the die,
since a star of long wires on the pin put 0.1 ns between the timing models
and flat timing at the ports (a trial of run 013). As built, the SRAMs hang
on the first level below the root.

.. list-table:: Clock tree of the 140 MHz grade (``make GRADE=140 clock-tree-report``, run 013)
   :header-rows: 1

   * - corner
     - ``clk_core`` flops, mean / skew
     - SRAMs ahead of the flops
     - ``clk_axil`` flops, mean / skew
     - ``clk_axil`` less ``clk_core``
   * - slow
     - 1.847 / 0.170 ns
     - 1.06 to 1.17 ns
     - 1.868 / 0.076 ns
     - +0.021 ns
   * - fast
     - 0.746 / 0.076 ns
     - 0.36 to 0.44 ns
     - 0.807 / 0.034 ns
     - +0.062 ns

With this insertion the 5% derate costs about 0.1 ns on a core path after
the reconvergence credit, as on the 1.3 layout above.

Attempts
~~~~~~~~

Each attempt below was built to the final stage with the flow's own timing,
which agrees with the sign-off within 1 ps (trials of run 013). Placed timing
is at slow with ideal clocks, so the SRAM reads, which get their lead only
from the tree, read about -0.3 ns there.

.. list-table:: 140 MHz grade, functional mode
   :header-rows: 1

   * - attempt
     - placed (slow)
     - setup (slow)
     - hold (fast)
     - worst path, or what failed
   * - synthesis at the grade's clocks, 120 MHz flow settings
     - -0.316 ns
     - +0.435 ns
     - +0.069 ns
     - SRAM read into ``dout_q``
   * - and a lead of 1.3 ns for the SRAM clocks
     - -0.316 ns
     - +0.583 ns
     - +0.061 ns
     - SRAM clocks on the pin's net; the hand-off models 0.1 ns off flat
       timing
   * - and the shadow exceptions, synthesis included
     - -0.821 ns
     - +0.621 ns
     -
     - synthesis drew the squarer (``r4_square``) slower: placed timing
       beyond 5% of the period
   * - synthesis for one cycle, exceptions in layout and sign-off, spare
       keep-clear
     - -0.316 ns
     - +0.667 ns
     - -0.012 ns
     - a core-to-bus hold miss behind 17 tree-balance buffers
   * - and spares on every row and a reserve for ECO 1 (built)
     - -0.300 ns
     - +0.588 ns
     - +0.070 ns
     - SRAM read into ``dout_q``; hold at the state input's skid entry

The built layout keeps +0.171 ns above the kept margin. The deficit of the
first table is closed by synthesis at the grade's clocks and the SRAM clock
lead, and the shadow exceptions add margin on the gain and threshold paths.
No RTL change is needed.

Compact derivative
------------------

The compact derivative is the 120 MHz grade built in a smaller outline, for
an SoC floorplan with less room. The RTL, the bench and its cases, the
clocks, the port budgets, the modes and the pin order stay those of the
120 MHz grade. Its limits add three goals to that grade's: setup at slow of
+0.417 ns or more (the kept margin), workload power of at most 40.8 mW, and
its own die area.

* The outline is 1,989.60 by 1,243.62 um (1.6:1, 2,474,306 um2, 19.6% below
  the frozen outline). The core keeps the margins of 10.08 and 11.34 um, so
  it is 1,969.44 by 1,220.94 um, 4,103 sites by 323 rows.
* The starting utilization counts the synthesized cells at their scan
  twins' area and the macros, over the core. The 120 MHz netlist gives
  501,417 + 71,400 + 980,334 um2 over 2,404,568 um2, or 64.6%. The floorplan
  stage holds this derivative to 65% +- 1 point.
* Pins stay on the same edges in the same order: the streams on the south
  edge in the hub's order, the register bus, clocks, resets and scan on the
  west edge below the strips. No pin goes north or east.

The figures below were measured on the routed 120 MHz grade of release 1.4
(the same netlist) and scaled to the new outline. The channel and mouth
counts take every cell between the two pin edges of a pair and every net
with one pin on a pair or in its channel and another south of the strips.

North edge
~~~~~~~~~~

Release 1.4's north row holds three pairs of 2 x 191.34 + 150 = 532.68 um,
two gaps of 20 um and the unrotated level memory of 416.64 um, with halos
about 2,075 um. That is 105 um more than the new core. With the level memory
left in the row, each channel could be at most about 115 um wide.

The channels were sized from their own contents. Each holds about 130 SRAM
capture flops, 6 to 44 output registers, about 400 tie cells for the macros'
test pins, and buffers and lane logic that the placer puts there. The
macros face each channel with 696 pins, of which 282 are driven (128 data
in, 128 data out, 18 address, 8 control). The mouth is where the channel's
wiring turns south into the lanes. Metal2 and Metal4 carry it, and with the
router's capacity adjustments (0.65 and 0.15) they give 2.50 usable vertical
tracks per um of width.

.. list-table:: Line channels, measured on the 120 MHz grade of release 1.4
   :header-rows: 1

   * - channel
     - cells (flops)
     - cell area
     - fill at 150 um
     - nets through the mouth (clock)
     - mouth demand at 150 um
     - width for 70% of the tracks
     - mouth demand at 115 um
   * - X
     - 1,105 (204)
     - 20,350 um2
     - 20.0%
     - 191 (20)
     - 51%
     - 109 um
     - 66%
   * - Z
     - 1,299 (240)
     - 24,168 um2
     - 23.7%
     - 208 (24)
     - 55%
     - 119 um
     - 72%
   * - Y
     - 1,420 (276)
     - 26,991 um2
     - 26.5%
     - 156 (10)
     - 42%
     - 89 um
     - 54%

The channels' cells would fit 115 um (27 to 36% fill), but the Z mouth would
then need 72% of its vertical tracks for the nets that leave it, before any
cell of the lanes that the placer spills into the channel adds its own. We
keep the 150 um channels, which every release so far has routed, and move
the level memory instead.

Level memory
~~~~~~~~~~~~

The level memory has 67 driven nets on 109 pins along 410 um of its pin
edge. Its write data comes from its own level registers, which the lanes'
front halves feed on a few bits from about 1,000 um away. Its read data goes
to 32 capture registers and on to the window sums, which stood in the Y
channel of release 1.4 and feed the back halves' ghost flags. Its logic is
302 cells (7,189 um2). So it belongs at the east end of the row, next to the
Y pair and above the back halves.

* Rotated (``MXR90``), it stands 191.34 um wide and 416.64 um tall, flush
  with the core's north-east corner, with its pins facing west.
* Between its pin edge and the back of the Y pair's east macro lies a
  channel of its own, 140.34 um wide, which holds the capture registers and
  window sums and opens south into the back halves at y = 802.7 um.
* The X pair stands on the core's west edge. The row is then
  3 x 532.68 + 2 x 20 + 140.34 + 191.34 um and fills the core to the
  site grid. A column west of the X pair would be narrower than the 14 um
  row that gets tap cells, and the register bank and the west pins sit
  below the strips anyway.
* Placing the memory unrotated below the strips instead would take
  437 x 211 um of the lanes' band (11% of it) between the back halves and
  their output pins.

Lanes
~~~~~

The strips' halo ends at y = 436.04 um, so the lanes get a band 424.7 um
high across the core (836,400 um2), against about 580 um in the frozen
outline. South of the level memory another 74,000 um2 opens down to the band.

.. list-table:: Cells below the strips, 120 MHz grade of release 1.4
   :header-rows: 1

   * - cells
     - area
     - share of the band
     - share of the band and the area south of the level memory
   * - all, without filler and decap
     - 572,757 um2
     - 68.5%
     - 62.9%
   * - without release 1.3's spares
     - 538,922 um2
     - 64.4%
     - 59.2%

The lanes take 384,150 um2 of this (front halves 67,739 and 67,419, back
halves 124,568 and 124,424), the noise table 68,399, the stream slices 30,466
and the register bank and shadows 22,829. At the placement density of 0.62
the band holds about 519,000 um2, so the placer moves some 50,000 to
90,000 um2 of cells into the channels and under the level memory. Those cells
must not crowd the mouths, which the mouth blockages keep half empty. That
spill made the derivative's wiring longer than the grade's, and the built
derivative places at 0.80, at which the band holds its cells (Closure
below).

Pins, straps and crossings
~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - item
     - frozen outline
     - compact derivative
   * - south pins, 40 um free at each end
     - 180 at 11.953 um
     - 180 at 10.668 um
   * - west pins, from 40 um to 40 um below the strips' halo
     - 134 at 3.757 um
     - 134 at 2.677 um
   * - TopMetal1 straps, 2.2 um, 75.6 um a net, first VSS 37.8 um from the
       core's west edge
     - 29 a net
     - 26 a net
   * - SoC crossings on TopMetal2 at 400 um, a strap
     - 3 or 4
     - 3

Both pin pitches stay far above the track pitches (0.48 and 0.42 um). The
straps keep their width, pitch and offset from the core's west edge, so the
SoC's TopMetal2 crossings, which the integration notes place by that offset,
land on them as on the grades. The rotated level memory's Metal4 bars run
east-west under the straps, so the straps join them by via stacks as they
join the line macros, and the Metal5 stripes that the unrotated memory needs
are not drawn.

Spare cells
~~~~~~~~~~~

The derivative takes the 140 MHz grade's spare plan: clusters kept clear of
the tightest paths, every row that repair may fill covered, and a reserve
where ECO 1 draws, so that the reach after ECO 1 is judged. Scaled from that
grade (4,363 cells in 193 clusters on 1.76% of its core) the plan gives
3,500 to 4,000 cells in 155 to 176 clusters, 1.8 to 2.0% of the core, with
the lower figure for clusters in proportion to the core and the higher for
the logic clusters kept and the reach clusters scaled to the open rows.
Spares are placed after global placement, so they are not in the
floorplan's 64.6% and add 1.8 to 2.0 points after it.

Closure
~~~~~~~

The first arrangement met timing at once. Its global route overflowed at
the X channel's mouth, where the lanes that the band cannot hold spilled
into the channel. The noise table's read logic (its AND-OR selects and
entry registers) stood 40 to 120 um up the X channel, and its wiring to both
lanes' table addresses crossed the mouth beside the pair's own nets. We
judged each change at global route (run 016). Placed timing is at slow with
ideal clocks, global-route timing with the stage's estimates after its
repair.

.. list-table:: Compact derivative, attempts at global route
   :header-rows: 1

   * - attempt
     - overflow (tracks)
     - setup at global route (slow)
     - where, or what failed
   * - the plan's arrangement, 150 um channels, mouth blockage 40 um up
       the channel at 50%
     - 93 (84 on Metal2)
     - +0.470 ns
     - X channel, 40 to 70 um above the mouth, noise table; routed clean
       in 32 s, final setup +0.827 ns and hold +0.030 ns
   * - mouth blockage 80 um up at 30%
     - 7
     - +0.389 ns
     - X channel just above the blockage, noise table again
   * - and placement density 0.68
     - (clock tree)
     -
     - ``clk_core`` spread 0.383 ns, over the 0.30 ns limit
   * - mouth blockage 120 um up at 30%
     - 40
     - +0.694 ns
     - X channel just above the blockage
   * - 80 um at 30%, Metal2 adjustment 0.55
     - 8
     - +0.296 ns
     - X channel
   * - 80 um at 30%, the noise table held to the band by a region
     - (placement)
     -
     - the placer closes a region to every other cell, and the rest did
       not fit (114%)
   * - 80 um at 30%, placement density 0.65
     - (clock tree)
     -
     - ``clk_core`` spread 0.355 ns
   * - the pairs 70 um off the west edge, level channel 70.74 um
     - 75
     - +0.635 ns
     - the Z channel's mouth, where the table moved
   * - the same with the mouth blockage 80 um up at 30%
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
     - X channel, just above the blockage
   * - Metal2 adjustment 0.5 alone
     - 8
     - +0.567 ns
     - X channel mouth
   * - 80 um at 20%, Metal2 adjustment 0.5 (built)
     - 0
     - +0.654 ns
     - none

The built derivative keeps the plan's arrangement. Its mouth blockages
reach 80 um up each channel at 20%, and Metal2 keeps 0.45 of its tracks in
reserve where the grades keep 0.65, which the first attempt's clean detailed
route in 32 s allows. The noise table still stands partly in the X channel,
and ``doc/images/congestion_compact.png`` of run 018 showed its mouth as the busiest
place.

That first closed build drew 41.67 mW at the workload against the locked
40.8 mW: its tree builder had kept the tree to buffers, where the 120 MHz
grade's tree is mostly inverters, and its clock nets were 8% longer. Three
attempts on the tree and the blockages did not close it (run 016). The
derivative's placement and repair now price power beside area and timing
(2% of area for 1% of power, and 4% for 1% of period), with a power test on
random inputs that prices each net's switching, and the tree's leaves aim at
200 ps at the register clock pins where the grades aim at 150 ps. The
priced placement draws the lanes' busiest nets closer, which left 1 to 3
tracks over at the X channel's mouth with a Metal2 reserve of 0.5, so the
derivative keeps 0.45. That took the power to 40.98 mW and the paced run
from 30.85 to 30.35 mW, where twenty attempts left it (run 018): the tree
drew what the grade's does, and the last 0.18 mW lay in the flops' output
nets and the logic, spread over all eight lane units (run 019).

The cause was the placement density. At 0.62 the band below the strips
holds about 519,000 um2 of the 573,000 um2 of cells, so the placer spread
the rest into the channels and under the level memory, away from the units
they serve: at global placement the derivative's wire came to 1.95 m
against the 120 MHz grade's 1.78 m. Denser placements had failed on the
tree's spread in run 016 (0.355 ns at 0.65 and 0.383 ns at 0.68, against
the 0.30 ns limit), before the power-aware steps and the 200 ps aim. Built
with both, the tree spread within its limit at 0.68, 0.72 and 0.80, though
not at 0.76. Each density was built to GDS and its power measured by the
sign-off's power check (run 020):

.. list-table:: Compact derivative, placement density
   :header-rows: 1

   * - density
     - wire at global placement
     - ``clk_core`` spread at slow
     - overflow (tracks)
     - setup at slow
     - workload power
   * - 0.62 (run 018)
     - 1.946 m
     -
     - 0
     - +0.988 ns
     - 40.984 mW
   * - 0.68
     - 1.838 m
     - 0.263 ns
     - 1
     - +0.831 ns
     - 40.934 mW
   * - 0.72
     - 1.829 m
     - 0.166 ns
     - 1
     - +0.913 ns
     - 40.760 mW (paced 30.165 mW)
   * - 0.76
     - 1.699 m
     - 0.333 ns, over the 0.30 ns limit
     -
     -
     -
   * - **0.80 (built)**
     - **1.664 m**
     - **0.262 ns**
     - **0**
     - **+0.782 ns**
     - **40.536 mW (paced 30.018 mW)**

At 0.80 the band holds the lanes, and the wire at global placement is 7%
below the 120 MHz grade's. The derivative now draws 0.24 mW less than that
grade, by the power split: its clock buffers 0.26 mW less on 142.5 mm of
clock wire, its flops and logic about the same. Each lane draws less than
the grade's. ECO 1 on it draws 40.565 mW, and 30.044 mW in the paced run.
The failure at 0.76 shows that the tree bounds the density: a later change
to the placement must be judged at the tree again.

As built
~~~~~~~~

.. list-table:: Compact derivative against the 120 MHz grade, base layouts
   :header-rows: 1

   * - figure
     - 120 MHz grade
     - compact derivative
   * - core
     - 3.001 mm2
     - 2.405 mm2
   * - utilization at the start, routed
     - 52%, 54.6%
     - 64.6%, 68.3%
   * - placement density
     - 0.62
     - 0.80
   * - global-route overflow
     - 0
     - 0
   * - setup at slow, sign-off
     - +0.840 ns
     - +0.782 ns
   * - spares
     - 2,926 in 133 clusters
     - 3,083 in 137 clusters (1.56% of the core)
   * - wire
     - 2.08 m
     - 1.98 m
   * - workload power, sign-off
     - 40.78 mW
     - 40.54 mW

The spare plan placed fewer spares than the 1.8 to 2.0% estimated, because
the derivative has fewer reach clusters in its smaller core, and the reach
still holds within 135 um, at placement, on the routed base (115 um) and
after ECO 1 (115 um). Setup keeps 0.37 ns above the kept margin.

Size
----

The noise table's knot count is the main size parameter. It has no effect on
throughput. ``KNOTS`` is a parameter of the top, set after the first synthesis
to bring the cell count nearest 32,000; the count and the choice are recorded
in the run records.

Status
------

The RTL is frozen after the first full pass to GDS, in which the whole
sign-off ran in both modes. The south-edge port order was recorded then (see
*Parrotlet-HDR integration notes*, South-edge port order). A later RTL change
needs a reason from a report, a review or a failing test, and goes through
the same review as the plan. The findings R6 and R7 of the design review
changed the RTL after freeze (the register bus held off during a core reset,
and malformed start beats dropped per input). The findings M1 and M2 changed it again (every
output but the input streams' ``tready`` on its own clock's edges, and the
STATUS clear on one core edge), and every variant was laid out anew in run
022. The table in *Compact derivative*, As built, gives the layouts before
that change.
