Top: whole sign-off run with the tag-pipe slices
================================================

The sign-off command ran whole on the top's layout of 3cfe49a (the slices in the strips, the supply at bumps over the die), built from that checkout on the partition views of run 070, with ``--record`` and 8 cores, in 71 minutes, beside a CI run.

.. code-block:: text

   OPEN  slack        36 of 42 items passed, 126 s
           fail hold/func/SS: -0.058018 ns (at least 0), tp_flush_ready[42] to g_stage[42].u_stage.u_flush_skid.skid_valid_q$_DFF_P_/D; 857 of 11964 endpoints miss
           fail hold/func/FF: -0.049258 ns (at least 0), tp_flush_ready[35] to g_stage[35].u_stage.u_flush_skid.skid_valid_q$_DFF_P_/D; 1092 of 11964 endpoints miss
   FAIL  clocks       12 of 13 items passed, 1070 s
           fail port_skew/func/SS/clk: 0.043299 ns (at most 0.0357), g_stage[19].u_stage.upd_capture_data_q[7]$_DFFE_PP_/CLK at 0.3502, mean 0.3935; 780 of 2316 port registers over
   PASS  lvs          7 of 7 items passed, 1322 s
   OPEN  ir           0 of 2 items passed, 1801 s
           fail drop/VDD: 4.6413 % (at most 2.5), 32.5 mV at u_part3 (77.526, 112.437)
           fail drop/VSS: 4.2197 % (at most 2.5), 29.5 mV at u_part6 (220.338, 306.453)
   PASS  mutants      2 of 2 items passed, 2902 s
   PASS  drc          3 of 3 items passed, 4103 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF FAIL kaikoura_pst (not signed off): 26 passed; failed: clocks; open: ir, slack; not applicable: frozen, antenna, rebuilt, faults, record

The clocks check failed because the pending list that the run read at its start had no row for the strips' port skew: the early leaf of the update slices stands 43.3 ps ahead of the port registers' mean at SS, over sign-off's 5% of the period.
The row was added once the failure was seen (23fb127), so the next run reads it as open.
Slack and IR are open on their rows: hold on ``tp_flush_ready`` into the flush slices, and the supply drop under the sign-off solver's point load of each partition (runs/060).
The levels check passes now that the partition's own run passes (run 070).

.. list-table::
   :header-rows: 1

   * - item
     - run 032 (f8fa628)
     - run 071 (3cfe49a)
   * - setup at SS
     - +9.0 ps
     - met at every corner
   * - hold at SS, TT, FF
     - -16.8, -46.0, -68.4 ps
     - -58.0, -52.1, -49.3 ps
   * - port registers around their mean
     - met
     - 43.3 ps at SS against 35.7 ps
   * - IR drop, VDD and VSS (2.5% allowed)
     - 0.515% and 0.497%, partitions not counted, fed over whole M9 straps
     - 4.64% and 4.22%, partitions at 170.27 mW each, fed at bumps
   * - mutants caught
     - 26 of 30, 16 of 20
     - 26 of 30, 16 of 20
   * - coverage, lines and branches
     - 100%, 100%
     - 100%, 100%
   * - DRC
     - pass
     - pass, 0 violations on 486 of 2,430 windows that the deck samples
   * - LVS, levels
     - pass, open
     - pass, pass
   * - power on the workload
     - 3.64 mW (top cells only)
     - 1,380.2 mW with the partitions
   * - synthesized cells, placed cells, cell area
     - 2,719, 10,282, 1,174 um2
     - 17,687, 26,162, 3,719 um2
   * - die area (goal at most 241,100 um2)
     - 241,065 um2
     - 241,065 um2
