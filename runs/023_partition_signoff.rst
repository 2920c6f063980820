Partition: whole sign-off run on the final layout
=================================================

The sign-off command ran whole on the partition's layout of b73c2e6 (placement and grid at adf878b), with ``--record`` and 6 cores, in 78 minutes.
It passed 23 checks and failed four, all of them listed in ``signoff/pending``.

.. code-block:: text

   FAIL  electrical   12 of 13 items passed, 630 s
   FAIL  slack        29 of 37 items passed, 635 s
   PASS  gatesim      16 of 16 items passed, 3171 s
   FAIL  mutants      1 of 2 items passed, 3902 s
   FAIL  ir           0 of 2 items passed, 4641 s
   SIGNOFF FAIL pst_partition (not signed off): 23 passed; failed: mutants, ir, slack, electrical

.. list-table::
   :header-rows: 1

   * - item
     - run 021 (e129015 layout)
     - run 023 (b73c2e6 layout)
   * - setup at SS, func
     - -17.4 ps
     - -3.0 ps, 12 endpoints
   * - hold at FF
     - -49.2 ps
     - -21.2 ps
   * - inputs without a buffer at the pin
     - 20
     - 0 (``scan_out``, an output, has none)
   * - IR drop, VDD and VSS
     - 1.19% and 1.20%
     - 0.60% and 0.67%
   * - gate-level runs
     - 0 of 16
     - 16 of 16
   * - mutants caught
     - 19 of 30
     - 20 of 30; control logic passes
   * - power (workload)
     - not read
     - 170.1 mW

The remaining slack misses are the tag-pipe ports: ``upd_data`` into the port registers behind their hold padding at SS, and ``flush_ready`` into the skid buffers at every corner for hold.
The IR drop peaks at the macros' own clock buffers (``g_bank[3].g_macro[1]`` at 75.9, 129.9 um), in the rows beside the macros.
The mutants that survive are in the bank (the pending-row match, ``port_hot``, the scrub and the read-sticky logic); the top's draw of the same testbench catches 27 of 30.
LVS, DRC, crossings, clocks, constraints, equivalence, bench and coverage pass.
