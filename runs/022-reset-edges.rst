Run 022: reset edges, one-edge W1C, and new layouts of every variant
====================================================================

Two RTL faults were mended (review rows M1 and M2). A reset that fell between
clock edges reached the bus readies, ``bvalid``, ``rvalid`` and ``state_out``
without an edge, and the STATUS write-one-to-clear pulse cleared on two core
edges. Every output but the input streams' ``tready`` now changes on its own
clock's edges, and the clear acts on F alone. The locked bench cases keep the
release-1.2 ghost test, so the base RTL keeps it and ECO 1 is made again in
metal on each new layout.

Layout changes found on the way
-------------------------------

* The bus reset synchronizer's test bypass, built from gates, kept a
  redundant term on the pin, so the timer saw ``rst_axil_n`` reach five bus
  outputs (-0.384 ns against the pin's bound at fast). The bypass is now a
  kit multiplexer, and case analysis cuts the pin.
* The 140 MHz grade's spare stage stopped on one bin: its best try reached
  the last open sample at 102.6 um before legalization and 113.9 um after.
  Tries are now judged at their legal places.
* The tree builder left twelve clock gates on the 140 MHz grade's
  ``clk_axil`` port net, and the pin buffer drove 14 pins. Such loads now go
  under buffers of their own, eight at a time.
* Power recovery to zero slack left +0.29 ns (140 MHz) and +0.28 ns
  (compact) at sign-off. Both now keep +0.417 ns through recovery, and the
  140 MHz grade's repair aims at +0.45 ns.

Sign-off with ``--record`` (``make GRADE=N grade-signoff``)
------------------------------------------------------------

.. code-block:: text

   SIGNOFF PASS parrotlet_hdr: 29 passed
   SIGNOFF PASS parrotlet_hdr-eco: 32 passed
   SIGNOFF PASS parrotlet_hdr-140: 29 passed
   SIGNOFF PASS parrotlet_hdr-140-eco: 32 passed
   SIGNOFF OPEN parrotlet_hdr-compact (not signed off): 28 passed; open: goals
   SIGNOFF OPEN parrotlet_hdr-compact-eco (not signed off): 31 passed; open: goals

.. list-table::
   :header-rows: 1

   * - figure
     - 120 MHz
     - 140 MHz
     - compact
   * - setup at slow, base (ECO)
     - +0.730 (+0.730) ns
     - +0.516 (+0.504) ns
     - +0.922 (+0.922) ns
   * - hold at fast, base
     - +0.054 ns
     - +0.048 ns
     - +0.078 ns
   * - workload power, base (ECO)
     - 41.08 (41.09) mW
     - 48.14 (48.15) mW
     - 40.81 (40.84) mW
   * - ECO 1 nets changed, clock nets changed
     - 56, 0 of 1,163
     - 58, 0 of 1,214
     - 54, 0 of 1,284

The bench and its checks (``make signoff-bench``) passed with 30 of 30 and 20
of 20 mutants caught; mutant 7 (a reset inversion seen only in scan mode) and
16 (an SRAM's idle pin) were set aside by the sign-off's rule. Every new bench
check was seen to fail on the RTL before the mend: the edge monitor and the
transfer checks in ``reset_core`` and ``reset_axil`` (19 and 18 errors), and
the W1C sweep at F == S in ``markers``.

Project checks that failed
--------------------------

* 120 MHz base, ``spare-cells``: one logic cell, the level memory's
  write-enable driver ``_28562_`` (an inv_16 that repair moved to the SRAM's
  pin edge), lies 176.5 um from the nearest free spare, against 135 um.
* Compact, ``power-split``: 40.813 mW against 40.8 mW and paced 30.235 against
  30.23 mW (the pending row), and ``eco-hold-trial``: the unheld ECO moved no
  clock net, as in run 021.
* ``gating-audit`` failed on all three on the state-out slice's gate pulsing
  in reset, and ``power-split-bad`` because the bad inputs named the old
  register suffix. Both were corrected after this run. The bad inputs passed
  when run again on all three variants; the audit's second run is recorded in
  the README.

Not run
-------

The release run was not made. The compact derivative stays unreleased.
