Partition: whole sign-off run on the layout of f8fa628
======================================================

The sign-off command ran whole on the partition's layout of f8fa628 (tag-pipe port paths in SLVT, run 030), with ``--record`` and 6 cores, in 82 minutes, beside the top's run (032) and, at its end, a CI run.
A first start of the same run was stopped by hand 13 minutes in: it had read a pending row for setup at SS, which this layout meets, so its slack check would have failed on that row alone. The row was taken out and the run started again (9a2f163).

It passed 26 checks and left slack open, on hold only: setup is met at every corner in both modes (+0.3 ps at SS), and ``flush_ready`` into the skid buffers misses hold.
This is the partition's first run with no failed check.

.. code-block:: text

   OPEN  slack        30 of 36 items passed, 1262 s
           fail hold/func/SS: -0.007784 ns (at least 0), flush_ready[0] to g_bank[0].u_bank.u_flush_skid.skid_valid_q$_SDFF_PP0_/D; 32 of 23309 endpoints miss, by 0.1364 ns in all
           fail hold/func/TT: -0.014184 ns (at least 0), flush_ready[5] to g_bank[5].u_bank.u_flush_skid.head_data_q[4]$_DFFE_PP_/D; 57 of 23309 endpoints miss, by 0.4599 ns in all
           fail hold/func/FF: -0.019358 ns (at least 0), flush_ready[5] to g_bank[5].u_bank.u_flush_skid.head_data_q[4]$_DFFE_PP_/D; 81 of 23309 endpoints miss, by 0.8484 ns in all
   PASS  mutants      2 of 2 items passed, 3380 s
   PASS  ir           2 of 2 items passed, 4913 s
   SIGNOFF OPEN pst_partition (not signed off): 26 passed; open: slack; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The shift mode reads the same hold misses (its failing items are the same ends).

.. list-table::
   :header-rows: 1

   * - item
     - run 027 (da99a0c)
     - run 031 (f8fa628)
   * - setup at SS, func
     - -7.0 ps, 36 endpoints
     - +0.3 ps
   * - hold at SS, TT, FF
     - -23.0, -24.5, -24.7 ps
     - -7.8, -14.2, -19.4 ps (32, 57 and 81 endpoints)
   * - IR drop, VDD and VSS
     - 0.490% and 0.482%
     - 0.490% and 0.482% (0.5% allowed)
   * - mutants caught
     - 28 of 30, 18 of 20
     - 28 of 30, 18 of 20
   * - gate-level runs
     - 16 of 16
     - 16 of 16
   * - power (TT)
     - 170.1 mW
     - 170.3 mW
   * - cell area
     - 9,574 um2
     - 9,599 um2
   * - verdict
     - FAIL (stale pending rows), 24 passed
     - OPEN, 26 passed

Electrical, LVS, DRC (50 of 247 windows, as the command draws them), equivalence, crossings, clocks, coverage and the bench pass.
The remaining miss is the per-end window of the skid buffers that run 030 describes; it stands in ``signoff/pending``.
