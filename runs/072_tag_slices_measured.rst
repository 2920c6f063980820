Both levels with the tag-pipe slices: measured
==============================================

The tag-pipe slices (6c5320d) were measured on the layouts that CI rebuilt from a fresh clone of 3cfe49a: the partition of run 070 and the top built on its views.
Timing at the ports comes from the sign-off runs 070 and 071; flat timing, clock and cell figures from the project's own scripts on the same layouts.

.. list-table::
   :header-rows: 1

   * - figure
     - before (f8fa628, runs 031 to 033)
     - after (3cfe49a)
   * - partition ports, setup at SS / hold at FF (sign-off)
     - +0.3 / -19.4 ps (``flush_ready``)
     - +10.6 / +3.5 ps, every port within its own budget
   * - top ``tp_`` ports, setup at SS (sign-off)
     - +9.0 ps
     - met at every corner
   * - top ``tp_`` ports, hold at SS / TT / FF (sign-off)
     - -16.8 / -46.0 / -68.4 ps
     - -58.0 / -52.1 / -49.3 ps, all on ``tp_flush_ready``
   * - flat setup at SS, func
     - -26.5 ps (partition skid buffers to ``tp_flush_data``)
     - -26.4 ps (``tp_upd_*`` into the slices' early leaf)
   * - flat hold at SS / FF, func
     - -17.1 / -29.2 ps
     - -32.1 / -22.9 ps (``tp_flush_ready`` into the flush slices)
   * - hop, spine and slice links in flat timing
     - every hop and spine link met
     - all 92 met; least setup 56.3 ps, least hold 43.0 ps at SS and 22.4 ps at FF
   * - hop output into the spine (budget 400 ps)
     - 428.7 ps
     - met (the hop registers now stand at the column ends)
   * - hold buffers, partition / top
     - 1.54% / 17.55%
     - 2.68% / 8.20%
   * - top cells
     - 10,282
     - 26,162 (64 slices of 70 registers)
   * - insertion at SS / FF over both levels
     - 459.5 / 324.0 ps
     - 478.0 / 336.2 ps over 89,329 registers
   * - skew at SS / FF over both levels
     - 62.8 / 75.4 ps
     - 107.8 / 85.9 ps
   * - tap spread at SS / FF
     - 9.9 / 7.9 ps
     - 1.9 / 1.2 ps
   * - first flush at the die pins (bench)
     - 8 cycles at the partition's port
     - 9 cycles, worst 11 in review_walk
   * - fully dirty walk (bench)
     - 15,360 flushes by cycle 15,368
     - 15,360 flushes, the last at the pins at cycle 15,369

The partition closes because its tag-pipe inputs now come from the slices' registers and have budgets of their own (215 ps and -85 ps), which leave room inside for hold padding.
At the top, the update slices' capture registers on the early leaf meet input hold, and every link between the levels has margin.
``tp_flush_ready`` does not close: the flush slice's registers that take it as a select also launch ``tp_flush_valid`` and ``tp_flush_data``, so they stand on the late leaf, and the pin arrives at a minimum of 0.
The early leaf also costs flat setup on the update pins, because flat timing counts the die-pin budgets from the mean of both levels, and it stands 43.3 ps from the port registers' mean at SS, over sign-off's 35.7 ps.
Skew over both levels rose to 107.8 ps at SS, inside 120 ps, because the strips and the spine are aimed 20 ps ahead of the partitions.

Report lines (flat timing, slow corner, func):

.. code-block:: text

   FAIL setup   worst -26.4 ps, TNS -21558.4 ps (listed as flat_setup)
     setup   -26.4 tp_upd_valid[28] -> g_stage[28].u_stage.upd_capture_valid_q$_DFF_P_/D
   FAIL hold    worst -32.1 ps, TNS -1583.4 ps (listed as flat_hold)
     hold   -32.1 tp_flush_ready[42] -> g_stage[42].u_stage.u_flush_skid.skid_valid_q$_DFF_P_/D
   92 links, 0 missed; 14 budget rows, 1 not confirmed, 1 of them listed
