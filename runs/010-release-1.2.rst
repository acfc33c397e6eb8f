Run 010: release 1.2
====================

Run 009 showed that release 1.1's stage clocks pulsed in every advancing
cycle, valid pixel or not, and that flops and the clock tree drew 57% of the
workload's 54.46 mW. Release 1.2 gates every stage on the valid bit of the
pixel it loads, gates the register bank on its writes, rebuilds the clock
tree from its loads and sizes cells down after global routing
(*Parrotlet-HDR design review*, P1 to P7). The locked testbench is unchanged.
The figures moved, so a sign-off run with ``--record`` on the layout of
commit e5972cf renewed ``runs/signoff.csv`` first (commit 31b610c). The
sign-off refuses ``--record`` together with ``--release``, so the release run
is ``make signoff SIGNOFF_FLAGS=--release`` in a fresh clone of commit
1b8b70d, with an empty build folder and 4 threads. A first attempt with
both flags stopped at once with a SIGNOFF ERROR and was discarded. It built the design from the RTL to GDS, ran the whole sign-off
under the release bars and then every project check with its bad input. It
took 30.2 minutes.

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  rebuilt      7 of 7 items passed, 0 s
   PASS  lock         3 of 3 items passed, 1 s
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 4 s
   PASS  structure    7 of 7 items passed, 17 s
   PASS  placement    3 of 3 items passed, 55 s
   PASS  antenna      1 of 1 items passed, 185 s
   PASS  grid         7 of 7 items passed, 188 s
   PASS  crossings    5 of 5 items passed, 194 s
   PASS  lvs          11 of 11 items passed, 400 s
   PASS  bench        16 of 16 items passed, 482 s
   PASS  rtl          7 of 7 items passed, 492 s
   PASS  parasitics   3 of 3 items passed, 504 s
   PASS  electrical   19 of 19 items passed, 504 s
   PASS  slack        42 of 42 items passed, 504 s
   PASS  corners      12 of 12 items passed, 504 s
   PASS  coverage     6 of 6 items passed, 573 s
   PASS  power        4 of 4 items passed, 592 s
   PASS  exceptions   3 of 3 items passed, 611 s
   PASS  clocks       13 of 13 items passed, 612 s
   PASS  constrained  19 of 19 items passed, 612 s
   PASS  sdc          21 of 21 items passed, 612 s
   PASS  drc          3 of 3 items passed, 651 s
   PASS  routing      6 of 6 items passed, 658 s
   PASS  equiv        6 of 6 items passed, 659 s
   PASS  macros       11 of 11 items passed, 663 s
   PASS  gatesim      24 of 24 items passed, 666 s
   PASS  ir           2 of 2 items passed, 700 s
   PASS  mutants      2 of 2 items passed, 724 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
       figures: bench_mpixel_per_s=240.01 bench_update_latency_cycles=15
       synth_cells=32019 die_area_um2=3.0791e+06 core_area_um2=3.0012e+06
       cell_area_um2=6.3184e+05 wire_length_um=2.088e+06 power_mw=41.005
       period_ns=8.333 setup_slack_ns=1.0906 hold_slack_ns=0.053992
       timed_endpoints=21539 exceptions=6 excepted_endpoints=26 max_delays_ns=8.333
   SIGNOFF PASS parrotlet_hdr: 31 passed; not applicable: frozen, levels, faults

Each project check ran on the release database after the sign-off, and each
bad input failed as it should:

.. code-block:: text

   floorplan check       PASSED: 0 of 8 checks failed
   scan shift            SCAN SHIFT PASS (bypassed chain: FAIL 1 of 8)
   reset check           xcheck PASS, seeds 1 and 2 (unreset flop: FAIL)
   clock tree            4.541 mW, 1,075 cells, 153.25 mm (power table short of tree cells: FAIL)
   clock window          PASS, clk_axil 0.235 ns later or 0.177 ns earlier at fast (400 ps required: FAIL)
   scan enable           5,025 pins, setup +23.396 ns slow, hold +0.813 ns fast (39 ns budget: FAIL)
   table gating          TABLE GATING PASS (bypassed entry: FAIL)
   table read timing     address to entry +2.047 ns setup at slow, +0.106 ns hold at fast
   register gating       REGISTER GATING PASS (bypassed staging and shadow flops: FAIL)
   gating audit          PASS on ten held runs (two gates forced open: FAIL)
   gate enables          GATE ENABLE SLACK PASS, 106 gates, 6 tables (a gate's rows lost: FAIL)
   power split           41.00 mW workload, 30.41 mW paced (unknown unit, bad number, 10 mW target: FAIL)
   supply at crossings   required pitch 400 um: within 3 % (limit of 0.1 %: FAIL)
   current density       CURRENT DENSITY PASS (tightened limits: FAIL)
   hand-off views        HANDOFF CHECK PASS (swapped pins, setup- and hold-optimistic models, reset arc: FAIL)
   integration trial     INTEGRATION TRIAL PASS: 314 of 314 nets, 0 router violations,
                         205 of 205 supply crossings (pin under an obstruction: FAIL)

Steps
-----

Each step was routed from its commit on main and measured with the
sign-off's power check on the workload and paced runs (``make
power-split``). Timing is the sign-off's where it ran and otherwise the
flow's final report, which read the same figures in every step where both
ran.

.. list-table::
   :header-rows: 1

   * - step
     - commit
     - change
     - workload
     - paced
     - setup, func slow
     - hold, fast, func / shift
   * - release 1.1
     - 9fed959
     -
     - 54.46 mW
     - 45.82 mW
     - +1.147 ns
     - +0.090 / +0.023 ns
   * - S1
     - b9aa1b2
     - stage, slice, SRAM and register-bank gating (P2, P3), release
       1.1's tree settings
     - 42.51 mW
     - 31.60 mW
     - +1.173 ns
     - +0.088 / +0.088 ns
   * - S2
     - 1d38a6d
     - leaves aimed at 150 ps, fanout kept when the SRAM clocks move (P4)
     - 40.89 mW
     - 30.33 mW
     - +1.206 ns
     - +0.059 / +0.058 ns
   * - S3
     - 3ad5052
     - power recovery after global routing (P5)
     - 40.75 mW
     - not run
     - +0.899 ns
     - +0.057 / +0.056 ns
   * - S4
     - e5972cf
     - drivers of SRAM inputs keep their size in the recovery
     - 41.005 mW
     - 30.41 mW
     - +1.091 ns
     - +0.055 / +0.054 ns

S3 failed the sign-off's electrical check: the recovery had sized down the
driver of ``A_MEN`` of ``u_line_window.g_bank[1].u_y``, whose slew at the slow
corner came to 0.5998 ns against the macro's 0.5952 ns. S4 keeps every
driver of an SRAM input out of the recovery (1,633 cells), and the release
layout is S4's. Between S2 and S4 the recovery gains nothing measurable: the
spread between layouts is about 0.1 mW. On release 1.1's layout it gained
0.24 mW, and setup at slow fell from +1.147 to +0.803 ns.

Power
-----

By class, typical corner, sign-off's power check:

.. list-table::
   :header-rows: 1

   * - class
     - workload 1.1
     - workload 1.2
     - paced 1.1
     - paced 1.2
   * - flops
     - 22.554
     - 14.883
     - 20.568
     - 11.045
   * - line-window SRAMs
     - 15.238
     - 13.749
     - 10.853
     - 9.810
   * - clock buffers and inverters
     - 8.161
     - 4.541
     - 8.066
     - 3.705
   * - logic
     - 5.799
     - 5.379
     - 4.333
     - 3.974
   * - level SRAM
     - 2.415
     - 2.152
     - 1.710
     - 1.526
   * - clock gates
     - 0.287
     - 0.293
     - 0.285
     - 0.339
   * - total (mW)
     - 54.460
     - 41.005 (-24.7%)
     - 45.822
     - 30.41 (-33.6%)

Leakage is 0.0171 mW (0.0173 in release 1.1). The workload goal of 50.0 mW
stands in the sign-off's configuration, and the paced target of 36.657 mW in
``make power-split``. By unit, at the workload: each lane's divider
3.50 mW (5.45), update 2.0 (2.9), front half 2.3 (3.1), back half 1.4 (2.2),
line window 15.3 (17.0), level memory 2.55 (2.87), stream slices 1.37
(3.18), frame control 1.52 (1.54), register bank 0.14 (0.58), noise table
0.52 (0.74), with release 1.1's figures in brackets. Frame control hardly
moved, since its flops still clock on every advancing edge.

Clock gating
------------

``make gating-audit`` ran all twelve bench runs in the simulator with
probes on the 106 gates and seven SRAMs. Ten runs are held to the bars
(``markers`` and ``reset_core`` cut frames short and are measured only).
Every held run passed: no stage, slice, table-read or bank gate pulsed
without a load, and no SRAM was enabled for an access that no output uses.

.. list-table::
   :header-rows: 1

   * - gate group
     - gates
     - workload: open, needless
     - paced: open, needless
   * - lanes, front and back, noise-table reads
     - 34
     - 56.3% of cycles, 0
     - 39.3% of cycles, 0
   * - level memory
     - 10
     - 3,173 needless, all residue
     - 2,359 needless, all residue
   * - line window
     - 8
     - 3,173 needless, all residue
     - 2,359 needless, all residue
   * - frame control
     - 1
     - 1,761 needless, all residue
     - 776 needless, all residue
   * - stream slices
     - 6
     - 28.1% of cycles, 0
     - 19.7% of cycles, 0
   * - register bank
     - 14
     - 137 pulses, 0
     - 126 pulses, 0
   * - noise-table entries, shadows
     - 33
     - 32 repeat loads, residue
     - 32 repeat loads, residue

The residues are the control gates, which clock the read-pending flags and
the frame state on every advancing edge, and the second core edge of each
one-bus-cycle table write. Each line-window macro is enabled 2,048 times in
the workload (1,024 reads, 1,024 writes, 11.1% fewer than in release 1.1)
and the level SRAM 4,096 times, all needed. ``make gating-audit-bad``
opens the arriving-pair gate and the table write pair on every bus write,
and the audit fails on both (3,183 needless pulses of 7,279, and 45 of 81).

``make register-gating`` finds 292 of the 300 register-bank and shadow flops
behind 15 gates, and the 8 handshake and request flops on ``clk_axil`` as
listed. Every gate's enable is timed by the sign-off in both modes at every
corner (``make gate-enable-slack``):

.. code-block:: text

   mode   corner              setup ns   hold ns  worst setup path
   func   slow_1p08V_125C        2.053     0.699  u_frame_ctrl.pair[3]$_DFFE_PP_/Q -> u_state_slice.u_skid_gate.u_cell
   func   typ_1p20V_25C          3.413     0.412  pix_in_tvalid -> u_pix_slice.u_skid_gate.u_cell
   func   fast_1p32V_m40C        3.740     0.233  pix_in_tvalid -> u_pix_slice.u_skid_gate.u_cell
   shift  slow_1p08V_125C       23.816     0.699  rst_axil_n -> u_regbank.g_group[3].u_gate.u_cell
   shift  typ_1p20V_25C         25.806     0.412  rst_axil_n -> u_regbank.g_group[3].u_gate.u_cell
   shift  fast_1p32V_m40C       26.923     0.245  axil_awaddr[11] -> u_regbank.g_group[3].u_gate.u_cell

In shift every gate is held open by ``scan_en``. ``make scan-enable-timing``
reaches 5,025 pins (4,919 flops and 106 gates), setup +23.396 ns at slow and
hold +0.813 ns at fast, and the scan shift simulation passes through all
eight chains.

Clock tree and timing
---------------------

The tree has 1,075 buffers and inverters (1,130 in release 1.1) and draws
4.54 mW (8.16). Insertion at the flops is 1.545 to 1.793 ns at slow and
0.656 to 0.759 ns at fast, with 0.248 and 0.103 ns of skew. The plan's
section on the clock tree gives the derivation, the trials and the figures
per corner.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - release 1.2
   * - setup, func slow / typ / fast
     - +1.147 / +2.796 / +3.113 ns
     - +1.091 / +2.606 / +2.984 ns
   * - setup, shift slow
     - +17.042 ns
     - +17.016 ns
   * - hold, func fast / shift fast
     - +0.090 / +0.023 ns
     - +0.055 / +0.054 ns
   * - cells after synthesis
     - 32,837
     - 32,019
   * - placed cells, routed utilization
     - 39,052, 53.9%
     - 38,904, 53.7%
   * - wire
     - 2.032 m
     - 2.088 m
   * - static drop, along the straps / crossings every 400 um
     - 0.14% / 0.20%
     - 0.12% / 0.15%
   * - clock pins, tolerated skew at fast, axil later / earlier
     - 214 / 267 ps
     - 235 / 177 ps

The worst hold in both modes is now the input path from
``state_in_tdata[7]`` into the state slice's skid entry, whose clock is
gated. The removal check of ``rst_axil_n`` in shift, which bound release
1.1 at +0.023 ns, no longer binds.

Views
-----

``views/`` holds the LEF abstract, both SDCs, the pin order and the Liberty
of each corner, committed from the checked build of commit e5972cf by ``make
release-views``. The sign-off's ``rebuilt`` check holds them equal to the
views that the release run built. The manifest gives every view's size and
SHA-256:

.. code-block:: text

   view  bytes  sha256  committed
   parrotlet_hdr.gds  51373542  45cfda0f03cba36a94502806146ea53970bc6909327ffee87d0c1f7f3df6bbdd  no
   parrotlet_hdr.lef  146508  26ca9bfdb37e203b0b6c0be230f1120eea9fa1439953aca3eaa30936e159f886  yes
   parrotlet_hdr.v  5291633  2fbeffb953aab61d55bb66c376765ba1c779c1dc1d5f2db594dc01f6b446178b  no
   parrotlet_hdr_fast.lib  868513  b90d2574dcced2b3d898a3ac322a951570b7245eaba6271207d25aba2ade7aad  yes
   parrotlet_hdr_fast.spef  42068983  71c7595d9ab62fbb733c72e9db99b955f3f422a63da2a2e10de2fc2fa1266d5c  no
   parrotlet_hdr_func.sdc  151127  99406af52542be72dc9d4d68046f204ba8716b3a5cfd34c884cb33d318136492  yes
   parrotlet_hdr_pins.csv  16754  1990d0121fe5372592fe637ff7ee95cf30ad2a121a49a42f70c50cb3262a4d62  yes
   parrotlet_hdr_shift.sdc  141037  c9ed15fa266f5359978d7f9375f3f4faa5c7f74e4a8d395840825b6f48efefe6  yes
   parrotlet_hdr_slow.lib  872229  0437fccfb4827234501a6ca9153c635562682cb7318608838b2ccf034c72006c  yes
   parrotlet_hdr_slow.spef  42068983  fb7ff5bed5f9bb7ccea87c98349abf7ae207b67898d944b65a61bd3f6f9feb31  no
   parrotlet_hdr_typ.lib  869807  b92773d4f05bf63ae28d6c3b1678981baaec107ffcfe52d8ee8ab3f2b29e1f37  yes
   parrotlet_hdr_typ.spef  42068980  accaa9bffc7459c0fc7acbeeb9d51fe52f66c191e2e827d225e70aaac0a00d8b  no

The release run rebuilt a final DEF and a GDS byte-identical to those of
the build that the views were copied from. The SPEF files differ from that
build's only in their ``*DATE`` line, so their hashes name one build.
The netlist, GDS and SPEF are listed and not committed: the GDS holds the
kit's SRAM layouts, and the project commits no netlists or parasitics, so
the netlist that the SoC takes is identified by its hash only.

What was not checked
--------------------

* Power is the sign-off's at the typical corner, without glitches. The paced
  run is short (32.6 us, reset included).
* The gating audit runs in the project's simulator, not in the sign-off's,
  on the bench's small frames (8 rows).
* The two control-gate residues and the table entries' repeat loads are
  accepted by reasoning, not by a measurement of what a gate of their own
  would cost.
* The mutant ``u_out_slice.in_ready`` stuck at 1 still survives, as before.
