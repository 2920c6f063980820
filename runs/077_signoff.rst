Sign-off of both levels at a6b0a68
==================================

Both levels were run whole by the sign-off command with ``--record`` at 5c33970, the partition into ``build/signoff/pst_partition`` and the top into ``build/signoff/kaikoura_pst``, as ``make signoff`` places them.
The partition's layout is that of run 070 (98170f6), rebuilt unchanged: its DEF and its Liberty and LEF views hash the same after the input-cone script learned to take a caller's port list.
The top's layout is that of a6b0a68 (runs 042 and 043).

The partition's run is run 076 and the top's run 077.
Two earlier whole runs of the top on the same layout ended in SIGNOFF FAIL on the levels check alone, with every other check as in run 077: run 075, into a folder of its own, found no run of the partition's under ``build/signoff``, and run 076 of the top started while the partition's was still running, and the levels check reads the partition's verdict as it stands when the top's run starts.
Once the partition's run had passed, ``--only levels`` passed in 7 s, and run 077 was started after it.

Partition
---------

.. code-block:: text

   SIGNOFF PASS pst_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup +10.6 ps at SS, hold +19.6 / +12.4 / +3.5 ps at SS / TT / FF, IR drop 0.490%, mutants 28 of 30 and 18 of 20 in control logic, coverage 100%, power 169.0 mW, 72,867 cells, die 22,545 um2: the figures of run 070.

Top
---

.. code-block:: text

   SIGNOFF OPEN kaikoura_pst (not signed off): 27 passed; open: ir, slack; not applicable: frozen, antenna, rebuilt, faults, record
   OPEN  slack        35 of 42 items passed
           fail setup/func/SS: -0.00078 ns (at least 0), tp_upd_data[320] to g_stage[20].u_stage.upd_capture_data_q[0]$_DFFE_PP_/D; 25 of 11965 endpoints miss
           fail hold/func/FF: -0.013762 ns (at least 0), tp_flush_ready[0] to g_stage[0].u_stage.u_flush_skid.head_data_q[14]$_DFFE_PP_/D; 296 of 11964 endpoints miss
   OPEN  ir           0 of 2 items passed
           fail drop/VDD: 4.6413 % (at most 2.5), 32.5 mV at u_part3 (77.526, 112.437)
           fail drop/VSS: 4.2199 % (at most 2.5), 29.5 mV at u_part6 (220.338, 306.453)
   PASS  clocks       13 of 13 items passed
   PASS  drc          3 of 3 items passed
           note: the deck ran on 486 of the die's 2430 windows; --seed draws others

.. list-table::
   :header-rows: 1

   * - item
     - run 071 (3cfe49a)
     - run 077 (a6b0a68)
   * - verdict
     - FAIL, 26 passed (clocks failed, its row written after the start)
     - OPEN, 27 passed (slack and ir open on their rows)
   * - setup at SS
     - met
     - -0.8 ps (update pins, 25 ends)
   * - hold at SS / TT / FF
     - -58.0 / -52.1 / -49.3 ps
     - -3.6 / -11.2 / -13.8 ps
   * - port registers around the mean (clocks)
     - 43.3 ps against 35.7
     - 28.8 ps
   * - IR drop, sign-off (tool row) / ``make ir-estimate``
     - 4.64% / 1.54% (3cfe49a)
     - 4.64% / 1.54% on VDD, 4.22% / 1.48% on VSS
   * - mutants, all / control
     - 26 of 30 / 16 of 20
     - 26 of 30 / 16 of 20
   * - coverage, lines and branches
     - 100%
     - 100%
   * - power
     - 1,380.2 mW
     - 1,381.0 mW (1,362.2 mW of it the partitions)
   * - cells placed / synthesized
     - 26,162 / 17,687
     - 26,728 / 17,687
   * - DRC, LVS
     - pass
     - pass

The project's own scripts on this layout: ``make targets`` (hold buffers and padding 9.31%, listed; SLVT 18.35%; insertion 473.7 / 334.0 ps; skew 93.5 / 82.8 ps), ``make flat`` (92 links met; setup -23.4 ps, hold -10.5 ps at FF and one budget row, all listed), ``make top-check`` (hold -5.1 / -13.3 ps, listed), ``make top-taps`` (4.1 / 3.2 ps), ``make signoff-taps`` on this run (12.5 ps at SS), ``make ir-estimate`` (1.54% / 1.48%) with their refusal cases, and ``make handoff`` passed.
The CI run from a fresh clone at 9427964, beside run 075, passed 26 steps of 26 in 20 minutes 52 seconds.
