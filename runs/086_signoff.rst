Sign-off of the partition with the current bench
================================================

The partition was run whole by the sign-off command with ``--record`` at d7de948, into ``build/signoff/pst_partition``, as ``make signoff`` places it.
Its layout is that of 98170f6, as in run 082; this run adds the partition's gate simulation with the bench's handshake model of 2a26138, which run 082 predates.

.. code-block:: text

   SIGNOFF PASS pst_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   PASS  slack        36 of 36 items passed
   PASS  bench        11 of 11 items passed
   PASS  gatesim      16 of 16 items passed
   PASS  coverage     5 of 5 items passed
   PASS  mutants      2 of 2 items passed       (28 of 30, and 18 of 20 in control logic)
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   figures: setup_slack_ns=0.010643 hold_slack_ns=0.003548 power_mw=168.96 cell_area_um2=9715 ir_drop_pct=0.490

The figures that the run writes to ``runs/signoff.csv`` equal those of run 082.
