Partition: whole sign-off run on the layout of da99a0c
======================================================

The sign-off command ran whole on the partition's layout of da99a0c, with ``--record`` and 6 cores, in 77 minutes, beside the top's run (028) and two CI runs.
It passed 24 checks, left slack open (listed) and failed mutants and ir, both only on pending rows that no longer had a miss under them: the new testbench checks and the macro clock buffers' clearance mended both, and the rows were taken out after the run had read the list.

.. code-block:: text

   OPEN  slack        29 of 36 items passed, 506 s
   PASS  electrical   13 of 13 items passed, 502 s
   PASS  gatesim      16 of 16 items passed, 3524 s
   FAIL  mutants      2 of 3 items passed, 3866 s
           fail pending/all: nothing fails under the pending row pst_partition:mutants:all: remove the row
   FAIL  ir           2 of 3 items passed, 4626 s
           fail pending/drop/*: nothing fails under the pending row pst_partition:ir:drop/*: remove the row
   SIGNOFF FAIL pst_partition (not signed off): 24 passed; failed: mutants, ir; open: slack

.. list-table::
   :header-rows: 1

   * - item
     - run 023 (b73c2e6)
     - run 027 (da99a0c)
   * - setup at SS, func
     - -3.0 ps, 12 endpoints
     - -7.0 ps, 36 endpoints
   * - hold at SS, TT, FF
     - -10.2, -15.9, -21.2 ps
     - -23.0, -24.5, -24.7 ps
   * - ports without a buffer at the pin
     - 1 (``scan_out``)
     - 0
   * - IR drop, VDD and VSS
     - 0.60% and 0.67%
     - 0.490% and 0.482% (0.5% allowed), now at the macros themselves
   * - mutants caught
     - 20 of 30, 14 of 20
     - 28 of 30, 18 of 20
   * - gate-level runs
     - 16 of 16
     - 16 of 16
   * - power (workload)
     - 170.1 mW
     - 170.1 mW

The worst IR drop moved from the macros' clock buffers, which now stand 3.2 um from their pins and under the core grid's M5 straps, to the macros' own supply pins.
The mutants that survive are 7 (the scrub's read one cycle late, which moves flushes within the bounds that the specification leaves free) and 23, 93 and 109 (clock-gate enables, which change no output in any run).
The slack misses are the tag-pipe ports (run 026): ``upd_data`` into the port registers at SS for setup and ``flush_ready`` into the skid buffers for hold at every corner.
LVS, DRC, crossings, clocks, constraints, equivalence, RTL, bench and coverage pass.
