Sign-off of the top at a607787
==============================

The top was run whole by the sign-off command with ``--record`` at a607787, into ``build/signoff/kaikoura_pst``, as ``make signoff`` places it.
Its layout is that of a607787 (run 047: the tag-pipe outputs' hold for flat timing by threshold, after run 046's hold cells and padding room).
The partition was not run again: its layout and views are those of run 076 (98170f6), whose report, SIGNOFF PASS, the top's levels check read; its final database is unchanged since e9548be rebuilt its stages.

.. code-block:: text

   SIGNOFF OPEN kaikoura_pst (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record
   PASS  slack        42 of 42 items passed
   OPEN  ir           0 of 2 items passed
           fail drop/VDD: 4.6413 % (at most 2.5), 32.5 mV at u_part3 (77.526, 112.437)
           fail drop/VSS: 4.2197 % (at most 2.5), 29.5 mV at u_part6 (220.338, 306.453)
   PASS  clocks       13 of 13 items passed
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed
           note: the deck ran on 486 of the die's 2430 windows; --seed draws others
   PASS  levels       1 of 1 items passed
   slack items, worst of each:
   setup/func/SS   0.001808 ns, tp_flush_ready[15] to g_stage[15].u_stage.u_flush_skid.skid_valid_q$_DFF_P_/D
   hold/func/SS    0.018267 ns, tp_flush_ready[19] to g_stage[19].u_stage.u_flush_skid.head_valid_q$_DFF_P_/D
   hold/func/TT    0.008517 ns, tp_flush_ready[58] to g_stage[58].u_stage.u_flush_skid.head_valid_q$_DFF_P_/D
   hold/func/FF    0.000267 ns, tp_upd_valid[3] to g_stage[3].u_stage.upd_capture_valid_q$_DFF_P_/D
   hold/shift/FF   0.000536 ns, same end

.. list-table::
   :header-rows: 1

   * - item
     - run 080 (d935f97)
     - run 081 (a607787)
   * - verdict
     - OPEN, 28 passed (ir open on its 'tool:' rows)
     - OPEN, 28 passed (ir open on its 'tool:' rows)
   * - setup at SS
     - +1.8 ps
     - +1.8 ps
   * - hold at SS / TT / FF
     - +18.2 / +8.5 / +0.33 ps
     - +18.3 / +8.5 / +0.27 ps
   * - port registers around the mean (clocks)
     - 24.1 ps on clk, 2.3 ps on axi_clk
     - 24.1 ps on clk, 2.3 ps on axi_clk
   * - IR drop, sign-off (tool row)
     - 4.64% on VDD, 4.22% on VSS
     - 4.64% on VDD, 4.22% on VSS
   * - mutants, all / control
     - 26 of 30 / 16 of 20
     - 26 of 30 / 16 of 20
   * - power
     - 1,380.6 mW
     - 1,380.6 mW
   * - cell area (sign-off)
     - 3,613.2 um2
     - 3,613.2 um2
   * - DRC, LVS
     - pass
     - pass

The supply-drop rows read the same figures as in runs 078 and 080.
The project's own scripts on this layout are listed in run 047 (hold buffers and padding 6.77% and flat hold, met; flat setup and the flow check's readings open and listed).
Hold at FF is met by 0.27 ps, on an update pin; runs 046 and 047 list the margin as a weakness.
