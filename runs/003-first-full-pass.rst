Run 003: first full pass to GDS and the whole sign-off
======================================================

The frozen RTL was taken from synthesis to GDS and through the whole sign-off
in both modes with ``make signoff`` (commit ``Add make signoff, point the
sign-off at the routed design``, with the bench of ``Test held bus responses
and sweep the gain``). Every stage reran from synthesis, because the RTL had
changed since run 002 (reset of the stream slices' output data, the level
memory's mask decode).

Flow
----

Scan chains are stitched after detailed placement, eight chains of 614 or
615 flops, four of them crossing once between the clock domains through a
lockup latch. The clock trees are built with clusters of eight and a skew
bound of 0.1 ns, and the SRAMs hang on an early branch. Timing is repaired
after the tree in both modes, setup at the slow corner and hold at the fast
corner. Global routing ended without overflow and detailed routing without
violation.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS slow (ns)
     - hold WNS fast (ns)
     - cells
     - utilization
   * - placement, ideal clocks (run 002)
     - +0.776
     - -
     - -
     - 53.1%
   * - detailed route, extracted nominal RC
     - +1.430
     - +0.088
     - 38,981
     - 53.8%
   * - sign-off, extracted, slow max RC / fast min RC
     - +1.428
     - +0.026
     -
     -

Clock trees
-----------

From ``make clock-report`` (late rising arrival, no derates):

.. code-block:: text

   corner clock     sinks     count      min    mean     max  spread
   slow  clk_core  registers  4739    1.306   1.399   1.481   0.175
   slow  clk_core  macros        7    0.503   0.535   0.574   0.071
   slow  clk_axil  registers   182    1.469   1.478   1.484   0.015
   fast  clk_core  registers  4739    0.587   0.621   0.654   0.067
   fast  clk_core  macros        7    0.252   0.282   0.317   0.065
   fast  clk_axil  registers   182    0.637   0.644   0.647   0.010

The register bus tree arrives 79 ps after the core tree at the slow corner
and 23 ps at the fast one. The macros are clocked about 0.86 ns ahead of the
registers at the slow corner.

SRAM and cross-clock paths
--------------------------

.. code-block:: text

   group                  check corner    slack  endpoint
   hold into the SRAMs    hold  slow     0.302  u_line_window.g_bank[0].u_x.u_macro/A_DIN[16]
   hold into the SRAMs    hold  fast     0.120  u_line_window.g_bank[0].u_x.u_macro/A_DIN[16]
   SRAM read, setup       setup slow     1.547  u_line_window.g_bank[0].u_y.dout_q[0]$_DFF_P_/D
   SRAM read, hold        hold  fast     1.886  u_line_window.g_bank[1].u_x.dout_q[16]$_DFF_P_/D
   clk_axil to clk_core   setup slow     2.851  u_line_window.g_bank[0].u_x.u_macro/A_MEN
   clk_axil to clk_core   hold  fast     0.168  u_noise_table.g_entry[17].g_stored.entry[17]$_DFF_P_/D
   clk_core to clk_axil   setup slow     2.694  u_regbank.table_write_data[5]$_DFFE_PP_/SCD
   clk_core to clk_axil   hold  fast     0.088  u_regbank.read_data[14]$_DFFE_PP_/D

Before the macros were moved to the early branch, hold into the SRAMs missed
by 0.71 ns at the slow corner in a trial of the back end.

Sign-off
--------

.. code-block:: text

   PASS  crossings    5 of 5 items passed, 132 s
   PASS  equiv        6 of 6 items passed, 170 s
   PASS  slack        42 of 42 items passed, 362 s
   PASS  lvs          11 of 11 items passed, 488 s
   PASS  clocks       13 of 13 items passed, 525 s
   PASS  power        4 of 4 items passed, 659 s
   PASS  rtl          7 of 7 items passed, 817 s
   PASS  bench        15 of 15 items passed, 891 s
   PASS  ir           2 of 2 items passed, 1267 s
   PASS  gatesim      22 of 22 items passed, 1276 s
   PASS  drc          3 of 3 items passed, 1300 s
   PASS  mutants      2 of 2 items passed, 1330 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for parrotlet_hdr: run once with --record, and commit it
   SIGNOFF FAIL parrotlet_hdr (not signed off): 29 passed; failed: record

Every other check passed. The only failure was the record of the main
figures, which did not exist yet. It was written by a second whole run with
``--record`` on the same database (``runs/signoff.csv``). The project's own
checks in ``make signoff`` all passed: the targets on the final DEF (eight of
eight), the scan shift through all eight chains and its bad input, the
four-state reset check and its bad input, and the clock report.

Main figures: setup slack 1.428 ns, hold slack 0.026 ns, power 54.3 mW at
the workload's activity, static drop 0.16% (1.9 mV), 31,709 logic cells,
die 2,219.52 by 1,387.26 um (3.079 mm2), core 3.001 mm2 at 53.8%
utilization, 0 router and DRC violations.

Not checked, or thin
--------------------

* Hold at the fast corner has 26 ps at sign-off against 88 ps in the flow,
  which extracts with nominal RC where sign-off uses min RC. The worst
  endpoint is an output hold on the register bus.
* The static drop is fed along the whole TopMetal1 straps, so it leaves out
  the spacing of the SoC's TopMetal2 crossings.
* DRC treats the kit's SRAMs as black boxes and did not check density. The
  equivalence proof rests on random simulation for 569 of 16,729 compare
  points (the divider's registers). Mode ``shift`` is compared by the scan
  shift simulation alone.
* Mutants with other seeds of the draw leave survivors that the default draw
  does not show; they are listed in the README.
