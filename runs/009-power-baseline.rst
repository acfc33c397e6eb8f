Run 009: power of release 1.1 by class and unit
================================================

Release 1.1 signs off at 54.46 mW on the workload run. Before any change for
power we measured where that power goes, and what it becomes when pixels
arrive at the sensor's rate. The layout is release 1.1's (run 007's final
DEF, unchanged in run 008). Both figures come from the sign-off's own power
check at the typical corner, with extracted parasitics and the activity of
one bench run on the routed netlist:

.. code-block:: text

   make power-workload power-paced power-split power-split-bad THREADS=4

``make power-paced`` runs ``signoff/parrotlet_hdr_paced.toml``, which includes
the project's configuration and only names ``test=paced`` as the power
workload. Each run writes to its own folder under ``build/signoff-power``.
The two sign-off runs took 158 s and 152 s, and the whole command about
5.5 minutes.

.. code-block:: text

   PASS  power        4 of 4 items passed, 158 s
   figures: power_mw=54.46
   PASS  power        4 of 4 items passed, 152 s
   figures: power_mw=45.822

The workload table is identical, byte for byte, to that of run 008's
sign-off. The paced run offers a pair on about 62% of the cycles in a line,
with the sensor's gaps between lines and frames, and lasts 32.6 us against
the workload's 60.7 us.

By class
--------

.. list-table::
   :header-rows: 1

   * - class
     - cells
     - workload (mW)
     - share
     - paced (mW)
     - share
   * - flops
     - 4,919
     - 22.554
     - 41.4%
     - 20.568
     - 44.9%
   * - line SRAMs (512x64)
     - 6
     - 15.238
     - 28.0%
     - 10.853
     - 23.7%
   * - clock buffers and inverters
     - 1,130
     - 8.161
     - 15.0%
     - 8.066
     - 17.6%
   * - logic
     - 32,923
     - 5.799
     - 10.6%
     - 4.333
     - 9.5%
   * - level SRAM (512x32)
     - 1
     - 2.415
     - 4.4%
     - 1.710
     - 3.7%
   * - clock gates
     - 80
     - 0.287
     - 0.5%
     - 0.285
     - 0.6%
   * - fill, decap and tap
     - 104,861
     - 0.007
     - 0.0%
     - 0.007
     - 0.0%
   * - total
     - 143,920
     - 54.460
     -
     - 45.822
     -

Clock buffers and gates together give the sign-off's ``clock_power_mw``
(8.447 and 8.351 mW). Logic holds the combinational cells, repair and hold
buffers, tie cells and the three scan lockup latches. Fill, decap and tap
cells have no output pin and form a class of their own, which is the decaps'
leakage.

By unit
-------

Each unit's power is split into flops, clock (buffers and gates), logic and
the SRAM macros. A lane's back half in the plan's sense is the three rows
back, divider and update together: 10.51 mW (lane 0) and 10.50 mW (lane 1)
on the workload, 9.36 and 9.34 mW paced.

.. list-table:: Workload run
   :header-rows: 1

   * - unit
     - flops
     - clock
     - logic
     - macro
     - mW
     - share
   * - lane 0 front
     - 1.700
     - 0.619
     - 0.810
     -
     - 3.130
     - 5.7%
   * - lane 0 back
     - 1.371
     - 0.465
     - 0.326
     -
     - 2.162
     - 4.0%
   * - lane 0 divider
     - 3.884
     - 1.052
     - 0.509
     -
     - 5.445
     - 10.0%
   * - lane 0 update
     - 1.649
     - 0.413
     - 0.841
     -
     - 2.903
     - 5.3%
   * - lane 1 front
     - 1.687
     - 0.541
     - 0.771
     -
     - 2.998
     - 5.5%
   * - lane 1 back
     - 1.343
     - 0.452
     - 0.384
     -
     - 2.180
     - 4.0%
   * - lane 1 divider
     - 3.908
     - 0.959
     - 0.532
     -
     - 5.398
     - 9.9%
   * - lane 1 update
     - 1.642
     - 0.443
     - 0.838
     -
     - 2.922
     - 5.4%
   * - noise table
     - 0.407
     - 0.326
     - 0.010
     -
     - 0.743
     - 1.4%
   * - line window
     - 1.003
     - 0.403
     - 0.327
     - 15.238
     - 16.971
     - 31.2%
   * - level memory
     - 0.284
     - 0.136
     - 0.035
     - 2.415
     - 2.870
     - 5.3%
   * - register bank
     - 0.437
     - 0.128
     - 0.013
     -
     - 0.579
     - 1.1%
   * - shadows
     - 0.013
     - 0.002
     - 0.001
     -
     - 0.017
     - 0.0%
   * - stream slices
     - 2.146
     - 0.676
     - 0.358
     -
     - 3.179
     - 5.8%
   * - frame control
     - 1.043
     - 0.450
     - 0.043
     -
     - 1.536
     - 2.8%
   * - resets
     - 0.037
     - 0.000
     - 0.000
     -
     - 0.038
     - 0.1%
   * - clock tree (shared)
     -
     - 1.383
     -
     -
     - 1.383
     - 2.5%

.. list-table:: Paced run
   :header-rows: 1

   * - unit
     - flops
     - clock
     - logic
     - macro
     - mW
     - share
   * - lane 0 front
     - 1.577
     - 0.619
     - 0.572
     -
     - 2.769
     - 6.0%
   * - lane 0 back
     - 1.242
     - 0.465
     - 0.240
     -
     - 1.947
     - 4.2%
   * - lane 0 divider
     - 3.502
     - 1.052
     - 0.355
     -
     - 4.909
     - 10.7%
   * - lane 0 update
     - 1.505
     - 0.413
     - 0.582
     -
     - 2.500
     - 5.5%
   * - lane 1 front
     - 1.567
     - 0.541
     - 0.547
     -
     - 2.654
     - 5.8%
   * - lane 1 back
     - 1.227
     - 0.452
     - 0.289
     -
     - 1.969
     - 4.3%
   * - lane 1 divider
     - 3.517
     - 0.959
     - 0.372
     -
     - 4.847
     - 10.6%
   * - lane 1 update
     - 1.501
     - 0.443
     - 0.581
     -
     - 2.525
     - 5.5%
   * - noise table
     - 0.405
     - 0.327
     - 0.011
     -
     - 0.742
     - 1.6%
   * - line window
     - 0.717
     - 0.315
     - 0.253
     - 10.853
     - 12.139
     - 26.5%
   * - level memory
     - 0.241
     - 0.127
     - 0.037
     - 1.710
     - 2.115
     - 4.6%
   * - register bank
     - 0.447
     - 0.128
     - 0.014
     -
     - 0.589
     - 1.3%
   * - shadows
     - 0.012
     - 0.003
     - 0.002
     -
     - 0.017
     - 0.0%
   * - stream slices
     - 1.985
     - 0.676
     - 0.424
     -
     - 3.084
     - 6.7%
   * - frame control
     - 1.086
     - 0.450
     - 0.054
     -
     - 1.591
     - 3.5%
   * - resets
     - 0.037
     - 0.000
     - 0.000
     -
     - 0.038
     - 0.1%
   * - clock tree (shared)
     -
     - 1.383
     -
     -
     - 1.383
     - 3.0%

The fill class (0.007 mW) is left out of both tables.

How cells are assigned
----------------------

``scripts/power_split.py`` reads the sign-off's ``power/instances.tsv``, the
routed DEF that the sign-off read, and the Liberty files.

* Classes come from the cell. A cell matching ``sg13g2_*lgcp*`` is a clock
  gate, whatever its place. The macros are told apart by name. A flop is a
  cell with an ``ff`` group in Liberty. A clock buffer is a buffer or
  inverter on the way back from a clock pin (flop, latch, gate or macro) to
  a gate output or a port.
* Flops, macros, gates and the macro wrappers' tie cells carry their RTL path
  and take the unit of the hierarchy. The lane's ``r3_`` registers and their
  gate belong to the back half, ``g_divider`` to the divider and
  ``u_gain_update`` to the update.
* Every other cell takes the unit that holds most of the instances with a
  unit that its output reaches, tracing forward through cells without a
  unit. Equal counts go to the unit first in alphabetical order.
* A clock buffer takes a unit only when every flop, gate or macro it reaches
  lies in that unit. Otherwise it counts as the shared clock tree.
* A cell that reaches no such instance (the output buffers) takes the unit
  of the instances that drive it, and a cell that neither reaches nor is
  reached from one (the buffers of the constant register-bus outputs) takes
  the unit of its output ports.

The split stops with the instance's name on a flop or macro outside every
known unit, a cell with no Liberty or no class, an instance that the table
and the DEF do not share, a line it cannot read, and a total more than 0.1%
away from the sign-off's ``power_mw``. ``make power-split-bad`` shows the
first case with a flop renamed into ``u_debug`` and the last but one with a
power of ``n/a``:

.. code-block:: text

   POWER SPLIT FAIL: instance u_debug.pix_marker_error$_DFF_P_ (sg13g2_sdfrbpq_1) lies in no known unit of the hierarchy
   POWER SPLIT FAIL: build/flow/analysis/power_split_bad/garbled.tsv:143566: a power that is not a number in ['n/a', ...]

Of the cells without a unit in their name, 31,451 took the unit they drive,
1,056 clock buffers had every sink in one unit, 74 did not, 129 took the
unit of their drivers and 22 that of their ports.

Bubble pulses and SRAM enables
------------------------------

The gating audit (``make gating-audit-measure`` of commit 6529f15, whose gate
table matches the release 1.1 RTL)
runs the bench in the simulator with probes on every clock gate and SRAM. A
stage's pulse is needless when the stage it loads from holds no valid pixel,
and an SRAM enable is needless when no later output uses the access, traced
from the macro's pins through the capture flops to the slot that uses the
word. Shares are of all core cycles (7,277 in the workload run, 3,903 in the
paced run).

.. list-table::
   :header-rows: 1

   * - gate, the same in both lanes
     - workload, needless pulses
     - paced, needless pulses
   * - every front stage R1 to R5 and back stage R1 to R11
     - 3,181 (43.7%)
     - 2,367 (60.7%)
   * - noise-table read registers
     - 29.3%
     - 50.4%
   * - level memory stage registers
     - 27.6%
     - 24.1%
   * - level hold register
     - 42.2%
     - 29.5%
   * - level window
     - 14.1%
     - 9.8%
   * - level SRAM capture
     - 7.0%
     - 4.9%
   * - each line-window capture
     - 3.5%
     - 2.5%
   * - arriving pair, shadows
     - 0
     - 0

.. list-table::
   :header-rows: 1

   * - SRAM
     - workload: enabled, reads, writes, needless
     - paced: enabled, reads, writes, needless
   * - each of the six line-window macros
     - 2,304, 1,280, 1,024, 256 (11.1%)
     - 864, 480, 384, 96 (11.1%)
   * - level memory
     - 4,608, 2,560, 2,048, 512 (11.1%)
     - 1,728, 960, 768, 192 (11.1%)

Every needless SRAM enable is a read in rows 0 and 1 of a frame, which have
no back half, and every write is needed. The bench's frames are small (8
rows, 256 pixels wide in the workload and 128 in the paced run), so rows 0
and 1 and the blanking weigh more here than in a 1080-row frame. The stage
gates open on every advancing edge, which is why the lanes' clock power does
not move between the two runs.

What the figures show
---------------------

* Flops and the clock tree are 57% of the workload's power and 63% of the
  paced run's. The divider stages alone are 20% of the block.
* At sensor rate the SRAMs lose 29% and the logic 25%, but the flops lose
  only 9% and the clock almost nothing. The lanes' clock power is the same
  in both runs to within 0.1 uW, so their stage gates open in the gaps as well.
* The line window's own flops and clock are 1.4 mW, against 15.2 mW in its
  macros.

What was not checked
--------------------

* Glitch power is left out, since the sign-off's activity comes from a run
  without cell delays. Only the typical corner was run.
* The assignment of shared logic by majority is an approximation. The
  1.383 mW of the shared clock tree is not spread over the units.
* The paced run is short (32.6 us, reset included), so its figures carry
  the start of the run as well as steady state.
