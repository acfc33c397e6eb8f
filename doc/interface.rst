Parrotlet-HDR interface
=======================

The block has three AXI4-Stream ports on ``clk_core`` (pixels in, state in,
state out) and an AXI4-Lite slave on ``clk_axil``. Everything needed to verify
the block from its pins is given here. The arithmetic is defined in the design
plan (*Parrotlet-HDR design plan*, Pixel arithmetic).

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``clk_core``
     - in
     - 1
     -
     - core clock, 120 MHz
   * - ``clk_axil``
     - in
     - 1
     -
     - register bus clock, ``clk_core`` divided by two, rising edges aligned
   * - ``rst_core_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``rst_axil_n``
     - in
     - 1
     - async
     - register bus reset, active low
   * - ``pix_in_tdata``
     - in
     - 24
     - core
     - two U12 samples, even column in bits 11:0, odd column in 23:12
   * - ``pix_in_tuser``
     - in
     - 1
     - core
     - start of frame
   * - ``pix_in_tlast``
     - in
     - 1
     - core
     - end of line
   * - ``pix_in_tvalid``, ``pix_in_tready``
     - in, out
     - 1
     - core
     - handshake
   * - ``state_in_tdata``
     - in
     - 72
     - core
     - prior state of the same two pixels (state word)
   * - ``state_in_tuser``, ``state_in_tlast``
     - in
     - 1
     - core
     - start of frame, end of line
   * - ``state_in_tvalid``, ``state_in_tready``
     - in, out
     - 1
     - core
     - handshake
   * - ``state_out_tdata``
     - out
     - 72
     - core
     - updated state (state word)
   * - ``state_out_tuser``, ``state_out_tlast``
     - out
     - 1
     - core
     - start of frame, end of line
   * - ``state_out_tvalid``, ``state_out_tready``
     - out, in
     - 1
     - core
     - handshake
   * - ``axil_awaddr``, ``axil_araddr``
     - in
     - 12
     - axil
     - byte address
   * - ``axil_awprot``, ``axil_arprot``
     - in
     - 3
     - axil
     - ignored
   * - ``axil_awvalid``, ``axil_awready``, ``axil_wvalid``, ``axil_wready``
     - in, out
     - 1
     - axil
     - write address and data handshakes
   * - ``axil_wdata``, ``axil_wstrb``
     - in
     - 32, 4
     - axil
     - write data and byte strobes
   * - ``axil_bresp``, ``axil_bvalid``, ``axil_bready``
     - out, out, in
     - 2, 1, 1
     - axil
     - write response
   * - ``axil_arvalid``, ``axil_arready``
     - in, out
     - 1
     - axil
     - read address handshake
   * - ``axil_rdata``, ``axil_rresp``, ``axil_rvalid``, ``axil_rready``
     - out, out, out, in
     - 32, 2, 1, 1
     - axil
     - read data and response
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - static in ``func``
     - scan shift enable, test mode (reset synchronizers bypassed)
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8
     - shift
     - scan chains

A state word holds two pixels, even column first. Each pixel is a radiance in
U16.2 (18 bits) and then a variance in U18:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 17:0
     - even-column radiance
   * - 35:18
     - even-column variance
   * - 53:36
     - odd-column radiance
   * - 71:54
     - odd-column variance

Streams
-------

Every stream port has a register slice at the pins, so ``tready`` and every
output come from flops and no path runs from one port to another. A slice
holds two beats, so an input can take two beats while the block is not taking
pairs. The usual AXI4-Stream rules apply: a transfer happens on a rising edge
of ``clk_core`` with ``tvalid`` and ``tready`` both high, and the block holds
``state_out_*`` stable while ``state_out_tvalid`` is high and
``state_out_tready`` low. ``tready`` may fall without a transfer.

The two inputs are joined. The block takes a pair only when both inputs hold a
beat, so the n-th beat of ``pix_in`` in a frame is always processed with the
n-th beat of ``state_in``. A frame is ``H`` lines of ``W/2`` beats. The first
beat of a frame has ``tuser`` high, the last beat of each line has ``tlast``
high, and no other beat has either. State out follows the same rules, two rows
behind: its beat n of a frame carries the updated state of input beat n, and
it carries ``tuser`` and ``tlast`` at the same beats as the input.

A frame starts when both inputs present a start beat (``tuser`` high,
``tlast`` low), ENABLE is set and the previous frame has left the pipeline.
With ENABLE set, no frame running and both input slices empty, the frame
starts on the ``clk_core`` edge after the later start beat is transferred.
While ENABLE is clear and no frame is running, both inputs are held off (their
slices fill and ``tready`` falls). While ENABLE is set and no frame is
running, each input drops beats whose ``tuser`` is low, and holds its start
beat until the other input presents one. These dropped beats set no flag.
Clearing ENABLE during a frame lets that frame finish.

After the last line of a frame, both inputs are held off during the flush of
the last two rows and until the pipeline is empty, ``W + 16`` cycles at most
with the sink ready. The next start of frame is accepted after that.

Latency
  The state word of pixel ``(r, c)`` leaves at most 16 cycles after the pair of
  pixel ``(r+2, c)`` is accepted (the later of its two input transfers), when
  the sink is ready and a line's beats follow each other with at most one idle
  cycle between them. Each further idle cycle before the next beat of the line
  adds one cycle. Rows ``H-2`` and ``H-1`` leave during the flush.

Markers
  On every joined beat inside a frame, each input's ``tuser`` and ``tlast``
  must be high exactly where the frame's position says. A mismatch on an input
  sets that input's sticky flag (STATUS.PIX_MARKER_ERROR or
  STATUS.STATE_MARKER_ERROR) and aborts the frame. The flag is set on the
  ``clk_core`` edge that joins the faulty pair: with the sink ready and no
  earlier beat waiting in either input slice, the edge after the pair is
  accepted. Back halves that have
  started finish and leave on state out, and rows stored in the line window
  are discarded, so state out ends the frame short. With pairs and beats
  counted from 0 in the frame, state out carries beat n of an aborted frame
  exactly when pair n + W + 1 comes before the faulty pair, or pair n + W
  for the last beat of a line. FRAME_COUNT does not count the frame. Each
  input then drops beats up to its own next start of frame once ENABLE is
  set, and the two are joined there again. While ENABLE is clear, the inputs
  are held off. A beat with ``tuser`` high and ``tlast`` low
  is never dropped. Where it is not expected, it aborts the frame and then
  starts the next one.

  A beat with ``tuser`` and ``tlast`` both high is malformed, because the first
  beat of a frame cannot end a line. While ENABLE is set and no frame is
  running, such a beat is dropped on its own input alone and sets that input's
  flag. A start beat waiting on the other input is kept. When both inputs
  present one, both are dropped and both flags are set. While ENABLE is clear,
  a malformed beat is held off like any other. Inside a frame it aborts the
  frame like any misplaced marker and is dropped once the block is idle.

Registers
---------

Registers are 32 bits wide at byte addresses on ``clk_axil``. Bits not listed
read as zero and are ignored on write.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - bits
     - reset
     - meaning
   * - 0x000
     - CTRL
     - RW
     - [0] ENABLE
     - 0
     - frames may start
   * - 0x004
     - STATUS
     - RO, W1C
     - [0] BUSY (RO), [8] PIX_MARKER_ERROR (W1C), [9] STATE_MARKER_ERROR (W1C)
     - 0
     - BUSY rises on the ``clk_core`` edge that starts a frame. It falls,
       and FRAME_COUNT counts a completed frame, when at most the frame's
       last state word is left to transfer. With the sink ready, that is the
       edge that transfers it
   * - 0x008
     - FRAME_COUNT
     - RO
     - [15:0]
     - 0
     - frames completed, wraps
   * - 0x00C
     - KNOTS
     - RO
     - [4:0]
     - ``KNOTS``
     - knots per channel of the noise table
   * - 0x010
     - WIDTH
     - RW
     - [11:0]
     - 1920
     - pixels per line, a multiple of 4 from 64 to 2048
   * - 0x014
     - HEIGHT
     - RW
     - [11:0]
     - 1080
     - lines per frame, 4 to 4095
   * - 0x018
     - GAIN
     - RW
     - [12:0]
     - 0x100
     - exposure gain ``G``, U5.8
   * - 0x01C
     - GHOST_THRESHOLD
     - RW
     - [4:0]
     - 8
     - ghost when the 3x3 level sum is greater
   * - 0x020 + 4*ch
     - BLACK_LEVEL0..3
     - RW
     - [11:0]
     - 0
     - black level of channel ``ch``
   * - 0x030 + 4*k
     - THRESHOLD0..2
     - RW
     - [11:0]
     - 0x040, 0x090, 0x190
     - innovation thresholds ``T[k]``, U8.4
   * - 0x100 + 4*i
     - NOISE_TABLE[i]
     - WO
     - [19:0]
     - none
     - entry ``i`` for ``i < 4*KNOTS``: slope ``M`` in [19:10], base ``B`` in
       [9:0]

Responses
  Every access gets OKAY except these, which get SLVERR and change nothing:
  a write of WIDTH outside its legal set or HEIGHT outside 4 to 4095, a write
  whose WSTRB is not 0xF, a write to FRAME_COUNT or KNOTS, a read of
  NOISE_TABLE, and any access to an address not in the table,
  including NOISE_TABLE entries at or beyond ``4*KNOTS`` and addresses that
  are not a multiple of 4. A read that gets SLVERR returns data 0. The
  legality of WIDTH and HEIGHT is judged on the register's own bits; higher
  data bits are ignored.

Handshakes
  The slave takes a write only when AW and W are both valid, and raises
  ``awready`` and ``wready`` together for one cycle. The response follows on
  the next cycle and is held until ``bready``. A read is taken when ARVALID is
  high and no read response is waiting; the data follows on the next cycle and
  is held until ``rready``. Reads and writes are independent, and one of each
  may be outstanding.

Shadowing
  CTRL, STATUS and the noise table are not shadowed. Their timing against a
  frame start and a running frame is given in *Where requests meet*. WIDTH,
  HEIGHT, GAIN, GHOST_THRESHOLD, BLACK_LEVEL and THRESHOLD are staging
  registers; the core copies them into shadows on the ``clk_core`` edge that
  starts a frame, and a frame uses its shadows throughout, flush included.

Where requests meet
-------------------

In the noise-table rows, E is the ``clk_axil`` edge on which the NOISE_TABLE
write is taken (``awvalid``, ``awready``, ``wvalid`` and ``wready`` all high),
and F is the first ``clk_core`` edge after E. The trigger pair of ``state_out``
beat n is input pair n + W, two rows below, or the frame's last pair for the
beats of the last two rows. A pair is accepted on the later of its two input
transfers. These rows cover the entry that the update of the beat's own pixels
reads. The level of each pair feeds the ghost test of its neighbours, so a
write during a frame can also change the ghost test of pixels near it. A pair
accepted on or after F computes its level with the new entry, and a pair
accepted before F with either entry.

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - read and write of one register taken in the same ``clk_axil`` cycle
     - the read returns the value before the write
   * - staging write taken in the ``clk_axil`` cycle whose closing edge starts
       a frame
     - the new frame loads the old value; the new one applies from the next
       frame
   * - CTRL write taken in the ``clk_axil`` cycle whose closing edge starts a
       frame
     - the write acts after that edge, like a staging write. If it clears
       ENABLE, that frame starts and finishes, and no further frame starts. If
       it sets ENABLE while both start beats wait, the frame starts on a later
       edge
   * - NOISE_TABLE write during a frame, ``state_out`` beat transferred on or
       before F
     - both pixels of the beat use the old entry
   * - NOISE_TABLE write during a frame, ``state_out`` beat whose trigger pair
       is accepted on or after F
     - both pixels of the beat use the new entry
   * - NOISE_TABLE write during a frame, any other ``state_out`` beat
     - each of the two pixels uses either entry, independently of the other
   * - STATUS W1C write
     - E takes the write and F is the next ``clk_core`` edge. The flags
       written with one are cleared on F, and a flag that a marker error sets
       on F or later stays set
   * - markers that disagree between the two inputs
     - a marker error on the input whose marker is out of place; both flags
       when both are
   * - malformed start beat on one input and a start beat on the other, no
       frame running, ENABLE set
     - the malformed beat is dropped and its input's flag set; the start beat
       is kept and waits for a start beat on the first input
   * - ENABLE cleared during a frame
     - the frame finishes; no new frame starts
   * - access in the first ``clk_axil`` cycle after ``rst_axil_n`` rises
     - held off until the synchronizer releases (two ``clk_axil`` edges), then
       completes normally
   * - access while ``rst_core_n`` falls
     - ``awready``, ``wready`` and ``arready`` fall on the second
       ``clk_axil`` edge after the pin falls (*Resets*), so a later access is
       held off (no SLVERR). A transfer taken on or before that edge
       completes, including its noise-table or STATUS request, and a
       response already waiting (``bvalid`` or ``rvalid``) is still delivered
   * - ``state_out`` beat while ``rst_core_n`` falls
     - ``state_out`` keeps its word up to the third ``clk_core`` edge after
       the pin falls, and ``state_out_tvalid`` falls on that edge. A beat
       transferred on or before it is whole
   * - access while ``rst_axil_n`` falls
     - the readies, ``bvalid`` and ``rvalid`` fall on the second ``clk_axil``
       edge after the pin falls. A NOISE_TABLE write taken on or before that
       edge writes its entry on F with its own address and data. Its
       response is offered until that edge and then lost
   * - access in the first cycle after ``rst_core_n`` rises
     - held off until the ``clk_axil`` synchronizer of ``rst_core_n`` has
       released (two ``clk_axil`` edges) and the core is out of reset (three
       ``clk_core`` edges). ``awready``, ``wready`` and ``arready`` can rise
       on the first ``clk_axil`` edge after the third ``clk_core`` edge, which
       is the second or third ``clk_axil`` edge after the pin rises. The
       access then completes normally. A pulse that rises before the second
       ``clk_axil`` edge after its fall can still take a transfer on that
       edge, and the transfer completes
   * - stream beat in the first ``clk_core`` cycle after ``rst_core_n`` rises
     - ``pix_in_tready`` and ``state_in_tready`` rise on the third
       ``clk_core`` edge after the pin rises, so the first beat is taken on
       the fourth. Beats are dropped unless they start a frame

Clock domains and crossings
---------------------------

``clk_core`` and ``clk_axil`` are related: ``clk_axil`` is ``clk_core``
divided by two outside the block, and its rising edges meet every other
``clk_core`` edge within 100 ps at the pins. Every crossing between them is
therefore a timed synchronous path with one ``clk_core`` period, and none has
a synchronizer. The SoC owns the divider and the 100 ps window, and everything
else below is inside the block.

.. list-table::
   :header-rows: 1

   * - signals
     - direction
     - type
     - what the receiver relies on
   * - WIDTH, HEIGHT, GAIN, GHOST_THRESHOLD, BLACK_LEVEL, THRESHOLD
     - ``clk_axil`` to ``clk_core``
     - multi-bit, staging register into a shadow
     - the shadow loads on the ``clk_core`` edge that starts a frame and
       takes the staging value from before that edge
   * - CTRL.ENABLE
     - ``clk_axil`` to ``clk_core``
     - level
     - read at each frame start
   * - noise-table write request, address and data
     - ``clk_axil`` to ``clk_core``
     - pulse of one ``clk_axil`` cycle with its data held
     - the entry is written on both ``clk_core`` edges of the pulse, with the
       same data
   * - STATUS write-one-to-clear requests
     - ``clk_axil`` to ``clk_core``
     - pulse of one ``clk_axil`` cycle
     - E takes the write and F is the next ``clk_core`` edge. The flags
       written with one are cleared on F, and a flag that a marker error sets
       on F or later stays set
   * - STATUS, FRAME_COUNT, core ready
     - ``clk_core`` to ``clk_axil``
     - level and multi-bit
     - sampled on a ``clk_axil`` edge one ``clk_core`` period after launch
   * - ``rst_core_n``
     - pin to ``clk_core``
     - asynchronous reset
     - two two-flop synchronizers: one that clears at once and releases on a
       clock edge, which clears only the input slices, and one that asserts
       and releases on clock edges, which resets every other ``clk_core``
       flop
   * - ``rst_core_n``
     - pin to ``clk_axil``
     - asynchronous reset
     - a two-flop synchronizer that asserts and releases on ``clk_axil``
       edges. Its output gates ``awready``, ``wready`` and ``arready``
   * - ``rst_axil_n``
     - pin to ``clk_axil``
     - asynchronous reset
     - a two-flop synchronizer that asserts and releases on ``clk_axil``
       edges. Its output resets every ``clk_axil`` flop and gates the readies,
       ``bvalid`` and ``rvalid``
   * - ``scan_en``, ``test_mode``
     - pin
     - static
     - held low in mode ``func``

Evidence: static timing of both modes at every corner times each crossing,
the sign-off crossing check searches the netlist with the two clocks
related and the two resets declared, and the bench's ``registers``,
``reset_core`` and ``reset_axil`` runs exercise the staging write at a
frame start, a table write during a frame and each reset alone.

Resets
------

Either reset pin may fall at any time, with its clock running or stopped.
Every output but ``pix_in_tready`` and ``state_in_tready`` changes only on a
rising edge of its own clock, also when a reset falls, so both sides of every
port see a transfer alike: it is taken on an edge and completes, or it is not
taken. The pin must stay low until at least three rising edges of its own
clock have occurred while it is low. With the clocks stopped, the reset must
therefore stay low until the clock has run for three edges, and the outputs
behind it hold until then. A shorter pulse can clear the input slices without
resetting the logic behind them, and is not allowed.

In test mode the synchronizers are bypassed, and the outputs behind a reset
follow its pin. Below, the n-th edge of a clock is its n-th rising edge after
the pin falls.
A pin that falls within a flop's setup time before the first edge can be
counted from the next edge instead, so every edge named here may be one
later.

At power-up every output but ``pix_in_tready`` and ``state_in_tready`` is
unknown until its reset has acted, which is on the third ``clk_core`` edge
for ``state_out`` and on the second ``clk_axil`` edge for the bus
handshakes. The stream sink and the bus master must be held in reset, or
ignore these outputs, until then.

While ``rst_core_n`` is low, ``pix_in_tready`` and ``state_in_tready`` are
low from the moment the pin falls, and the beats in the input slices are
lost. ``state_out`` keeps its word and the usual rules up to the third
``clk_core`` edge: a beat transferred on or before that edge is transferred
whole, and after it ``state_out_tvalid`` is low. ``awready``, ``wready`` and
``arready`` are low after the second ``clk_axil`` edge, so the register bus
holds requests off rather than answer them with SLVERR. A transfer taken on
or before that edge completes: its response is delivered, a NOISE_TABLE entry
is written on F, a staging register or CTRL is written, and a STATUS W1C
request clears what the core reset clears anyway. A response already waiting
(``bvalid`` or ``rvalid``) is still delivered. Beats in the pipeline and the
output slice are lost, the frame is abandoned, and STATUS and FRAME_COUNT
clear on the third ``clk_core`` edge. The noise table, the staging registers
and CTRL keep their contents. After the pin rises, the bus stays held off
until the ``clk_axil`` synchronizer of ``rst_core_n`` has released and the
core is out of reset (*Where requests meet*).

While ``rst_axil_n`` is low, ``awready``, ``wready``, ``arready``, ``bvalid``
and ``rvalid`` are low after the second ``clk_axil`` edge. A response that is
waiting then is lost. A write taken on or before that edge acts whole: a
NOISE_TABLE entry is written on F with its own address and data, and a
register that it writes takes the new value until the reset returns it. The
staging registers, CTRL and the table-write request return to their reset
values on the third ``clk_axil`` edge. The core finishes the current frame
with its shadows; since ENABLE is then clear, no new frame starts.

The noise table has no reset. Software loads it, and the staging registers,
before setting ENABLE.
