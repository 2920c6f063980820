Sign-off of the top built for flat timing at the die pins
=========================================================

The top was run whole by the sign-off command with ``--record`` at 5928974, into ``build/signoff/kaikoura_pst``, as ``make signoff`` places it.
Its layout is that of 666c2fd (runs/084), on the partition's views of 98170f6, whose whole run 082 passed and whose report the levels check read; the partition was not run again, since neither its sources nor its flow changed.
The supply-drop rows, whose reasons start with 'tool:', were tried again in this run and read as before.

.. code-block:: text

   SIGNOFF OPEN kaikoura_pst (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record
   PASS  slack        42 of 42 items passed
   OPEN  ir           0 of 2 items passed
           fail drop/VDD: 4.6413 % (at most 2.5), 32.5 mV at u_part3 (77.526, 112.437)
           fail drop/VSS: 4.2194 % (at most 2.5), 29.5 mV at u_part6 (220.338, 306.453)
   PASS  gatesim      20 of 20 items passed
   PASS  coverage     5 of 5 items passed
   PASS  mutants      2 of 2 items passed
   PASS  clocks       13 of 13 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  levels       1 of 1 items passed
   figures: setup_slack_func_SS_ns=0.000714 hold_slack_func_SS_ns=0.015477 hold_slack_func_TT_ns=0.008301 hold_slack_func_FF_ns=0.00198

.. list-table::
   :header-rows: 1

   * - item
     - run 083 (2c8adf8)
     - run 085 (666c2fd)
   * - verdict
     - OPEN, 28 passed (ir open on its 'tool:' rows)
     - OPEN, 28 passed (ir open on its 'tool:' rows)
   * - setup at SS
     - +0.49 ps (``tp_upd_data[632]``)
     - +0.71 ps (``tp_flush_ready[18]``)
   * - hold at SS / TT / FF
     - +15.5 / +7.5 / +1.98 ps
     - +15.5 / +8.3 / +1.98 ps
   * - port registers around the mean (clocks)
     - 30.9 ps on clk, 2.2 ps on axi_clk
     - 30.9 ps on clk, 2.2 ps on axi_clk
   * - IR drop, sign-off (tool row)
     - 4.64% on VDD, 4.22% on VSS
     - 4.64% on VDD, 4.22% on VSS
   * - gate simulation, coverage
     - 20 of 20; 100% of lines and branches
     - 20 of 20; 100% of lines and branches
   * - mutants, all / control
     - 26 of 30 / 17 of 20
     - 26 of 30 / 17 of 20
   * - power
     - 1,380.6 mW
     - 1,380.6 mW
   * - cell area (sign-off)
     - 3,650.9 um2
     - 3,650.6 um2
   * - DRC, LVS
     - pass
     - pass

After the run: ``make ir-estimate`` reads 1.54% on VDD and 1.49% on VSS with this run's powers, and ``make signoff-taps`` a spread of 7.7 ps at SS.
