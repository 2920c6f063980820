Sign-off of the top after the RTL mends
=======================================

The top was run whole by the sign-off command with ``--record`` at 2a26138, into ``build/signoff/kaikoura_pst``, as ``make signoff`` places it.
Its layout is that of 2c8adf8 (runs/049: the rebuild after the RTL mends of 4912587), on the partition's views of 98170f6, whose whole run 082 passed and whose report the levels check read.
A first whole run at ccaebef was stopped after gate simulation failed both deadline runs from random and all-ones starts; the cause was the bench's handshake model, mended at 2a26138 (runs/048).

.. code-block:: text

   SIGNOFF OPEN kaikoura_pst (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record
   PASS  slack        42 of 42 items passed
   OPEN  ir           0 of 2 items passed
           fail drop/VDD: 4.6413 % (at most 2.5), 32.5 mV at u_part3 (77.526, 112.437)
           fail drop/VSS: 4.2194 % (at most 2.5), 29.5 mV at u_part6 (220.338, 306.453)
   PASS  gatesim      20 of 20 items passed
   PASS  coverage     5 of 5 items passed       (lines 565 of 565, branches 220 of 220)
   PASS  mutants      2 of 2 items passed       (26 of 30, and 17 of 20 in control logic)
   PASS  clocks       13 of 13 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  levels       1 of 1 items passed
   slack items, worst of each:
   setup/func/SS   0.000491 ns, tp_upd_data[632] to g_stage[39].u_stage.upd_capture_data_q[8]/D
   hold/func/SS    0.015477 ns, tp_flush_ready[56] to g_stage[56].u_stage.u_flush_skid.skid_valid_q/D
   hold/func/TT    0.007472 ns, tp_flush_ready[31] to g_stage[31].u_stage.u_flush_skid.head_valid_q/D
   hold/func/FF    0.00198 ns, tp_upd_data[647] to g_stage[40].u_stage.upd_capture_data_q[7]/D

Mutant 104 (``high_q[0]`` of the deadline timer stuck at 0), a survivor in run 081, is caught by the run ``deadline_long``; the survivors are 14, 19, 26, 27, 91, 95 and 105.
The coverage exclusion of the deadline timer's upper half is gone, and the two that remain are the partition's saturating counters.

.. list-table::
   :header-rows: 1

   * - item
     - run 081 (a607787)
     - run 083 (2c8adf8)
   * - verdict
     - OPEN, 28 passed (ir open on its 'tool:' rows)
     - OPEN, 28 passed (ir open on its 'tool:' rows)
   * - setup at SS
     - +1.8 ps
     - +0.49 ps
   * - hold at SS / TT / FF
     - +18.3 / +8.5 / +0.27 ps
     - +15.5 / +7.5 / +1.98 ps
   * - port registers around the mean (clocks)
     - 24.1 ps on clk, 2.3 ps on axi_clk
     - 30.9 ps on clk, 2.2 ps on axi_clk
   * - IR drop, sign-off (tool row)
     - 4.64% on VDD, 4.22% on VSS
     - 4.64% on VDD, 4.22% on VSS
   * - mutants, all / control
     - 26 of 30 / 16 of 20
     - 26 of 30 / 17 of 20
   * - power
     - 1,380.6 mW
     - 1,380.6 mW
   * - cell area (sign-off)
     - 3,613.2 um2
     - 3,650.9 um2
   * - DRC, LVS
     - pass
     - pass

After the run: ``make ir-estimate`` reads 1.54% on VDD and 1.49% on VSS with this run's powers, and ``make signoff-taps`` a spread of 7.7 ps at SS (9.5 ps in run 081).
