Run 005: unloaded clock buffers removed, whole sign-off again
=============================================================

The handoff view checks found seven clock leaf buffers that drove nothing
(``clkbuf_leaf_40_clk_core`` to ``_43``, ``_70``, ``_71`` and ``_129``). Each
SRAM had a leaf of the tree to itself, and the clock-tree stage then moved the
SRAM's clock pin to an earlier branch, which left that leaf's buffer without
a load. The stage now removes every clock buffer whose output net has no load,
repeating until none is left, and reports how many it removed:

.. code-block:: text

   cts: removed 7 clock buffers without load

``make signoff`` was then run again in a fresh clone of commit ``Remove the
clock buffers that moving the SRAM clocks left without load``. It took 33.7
minutes on 4 threads and passed, with every project check passing too.

.. code-block:: text

   PASS  bench        16 of 16 items passed, 997 s
   PASS  gatesim      24 of 24 items passed, 1851 s
   PASS  drc          3 of 3 items passed, 1865 s
   PASS  mutants      2 of 2 items passed, 1920 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS parrotlet_hdr: 30 passed; not applicable: frozen, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - figure
     - run 004
     - run 005
   * - setup slack, slow corner (ns)
     - 1.428
     - 1.359
   * - hold slack, fast corner (ns)
     - 0.026
     - 0.025
   * - placed cells
     - 38,981
     - 38,871
   * - clock skew, latency (ns)
     - 0.198, 1.520
     - 0.179, 1.529
   * - power (mW)
     - 54.28
     - 54.26
   * - static drop
     - 0.16% (1.9 mV)
     - 0.16% (1.9 mV)

Removing the buffers let the placer legalize the tree differently, and the
setup slack fell by 70 ps, within the record's tolerance of 2% of the period.
Die, core and logic cells are unchanged.
