Partition: whole sign-off run with the tag-pipe slices
======================================================

The sign-off command ran whole on the partition's layout of 98170f6 (tag-pipe ports budgeted against the top's slices, runs 050 and 051), from a checkout of 616a549, with ``--record`` and 6 cores, in 49 minutes.
The layout was rebuilt on that checkout by ``make part-final part-views`` from the committed files.

It passed every check that applies, 28 of them, and is the partition's first run that ends in SIGNOFF PASS.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 1091 s
   PASS  ir           2 of 2 items passed, 2742 s
   PASS  drc          3 of 3 items passed, 2831 s
   PASS  mutants      2 of 2 items passed, 2968 s
   PASS  goals        1 of 1 items passed, 0 s
   SIGNOFF PASS pst_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - item
     - run 031 (f8fa628)
     - run 070 (98170f6)
   * - setup at SS, func
     - +0.3 ps
     - +10.6 ps
   * - hold at SS, TT, FF
     - -7.8, -14.2, -19.4 ps
     - +19.6, +12.4, +3.5 ps
   * - IR drop, VDD and VSS (0.5% allowed)
     - 0.490% and 0.482%
     - 0.490% and 0.482%
   * - mutants caught
     - 28 of 30, 18 of 20
     - 28 of 30, 18 of 20
   * - coverage, lines and branches
     - 100%, 100%
     - 100%, 100%
   * - power at TT on the workload
     - 170.3 mW
     - 169.0 mW
   * - cell area, placed cells
     - 9,599 um2
     - 9,715 um2, 72,867 cells
   * - die area (goal at most 22,600 um2)
     - 22,545 um2
     - 22,545 um2
   * - clock skew, port registers' spread
     -
     - 31.5 ps, 16.9 ps
   * - first flush at the die pins (bench)
     - 8 cycles at the partition's port
     - 9 cycles, worst 11 in review_walk
   * - fully dirty walk (bench)
     - 15,368 cycles
     - 15,360 flushes, the last at cycle 15,369

The hold misses of run 031 came from ``flush_ready``, which reached the skid buffers straight from the top's die pin.
It now comes from the slice's registered ready, and the tag-pipe inputs have a budget of their own (215 ps and -85 ps, Port budgets in the plan), so the partition pads them for hold inside its own 478 ps and meets every corner.

Nothing failed or went unchecked; antenna is not applicable on this kit, and the run lists no frozen or rebuilt views.
