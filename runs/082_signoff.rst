Sign-off of the partition after the RTL mends
=============================================

The partition was run whole by the sign-off command with ``--record`` at ccaebef, into ``build/signoff/pst_partition``, as ``make signoff`` places it.
Its layout is that of 98170f6, rebuilt unchanged: the mended sources synthesize to the same netlist byte for byte, so no later stage was redone.
Its bench runs the top's testbench with the mended spine (4912587) and the strict DONE check (27255e9).
The handshake model's fix of 2a26138 came after this run. A partial run at 2a26138 (``--only design,bench,gatesim,coverage,mutants`` into another folder) passed design and bench (11 of 11) and was then stopped to free the machine for the top's run and CI; CI at 2a26138 runs the partition's bench, mutants and coverage again, and the partition's gate simulation was not run again at 2a26138.

.. code-block:: text

   SIGNOFF PASS pst_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   PASS  slack        36 of 36 items passed
   PASS  bench        11 of 11 items passed
   PASS  gatesim      16 of 16 items passed
   PASS  coverage     5 of 5 items passed       (lines 279 of 279, branches 84 of 84)
   PASS  mutants      2 of 2 items passed       (28 of 30, and 18 of 20 in control logic)
   PASS  clocks       10 of 10 items passed
   PASS  ir           2 of 2 items passed       (0.490% on VDD, 0.482% on VSS)
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   figures: setup_slack_ns=0.010643 hold_slack_ns=0.003548 power_mw=168.96 cell_area_um2=9715 synth_cells=64707

Every figure equals that of run 076, as the layout does.
