Sign-off of the top at 9a654e3
==============================

The top was run whole by the sign-off command with ``--record`` at 9a654e3, into ``build/signoff/kaikoura_pst``, as ``make signoff`` places it.
Its layout is that of 9a654e3 (run 045: the divider's branch balanced, the bus inputs' hold in shift in the layout constraints, and the threshold step after the routed repair); the later commits up to this record change only documents and the pending list's project rows.
The partition was not run again: its layout and views are those of run 076 (98170f6), whose report, SIGNOFF PASS, the top's levels check read.
An earlier whole run of the top on the layout of 2b1bb83 was stopped after 37 minutes, its slack check open on hold as in run 044, once the layout of run 045 was ready.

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
   setup/func/SS   0.001076 ns, tp_upd_data[885] to g_stage[55].u_stage.upd_capture_data_q[5]$_DFFE_PP_/D
   hold/func/SS    0.016901 ns, tp_flush_ready[1] to g_stage[1].u_stage.u_flush_skid.skid_valid_q$_DFF_P_/D
   hold/func/TT    0.005813 ns, same end
   hold/func/FF    4.6e-05 ns, same end
   hold/shift/FF   9.8e-05 ns, same end

.. list-table::
   :header-rows: 1

   * - item
     - run 077 (a6b0a68)
     - run 078 (9a654e3)
   * - verdict
     - OPEN, 27 passed (slack and ir open on their rows)
     - OPEN, 28 passed (ir open on its 'tool:' rows)
   * - setup at SS
     - -0.8 ps (update pins, 25 ends)
     - +1.1 ps
   * - hold at SS / TT / FF
     - -3.6 / -11.2 / -13.8 ps
     - +16.9 / +5.8 / +0.05 ps
   * - port registers around the mean (clocks)
     - 28.8 ps
     - 25.3 ps on clk, 2.3 ps on axi_clk
   * - IR drop, sign-off (tool row) / ``make ir-estimate``
     - 4.64% / 1.54% on VDD, 4.22% / 1.48% on VSS
     - 4.64% / 1.54% on VDD, 4.22% / 1.48% on VSS
   * - mutants, all / control
     - 26 of 30 / 16 of 20
     - 26 of 30 / 16 of 20
   * - power
     - 1,381.0 mW
     - 1,380.9 mW
   * - cell area (sign-off)
     - 3,752.2 um2
     - 3,764.2 um2
   * - DRC, LVS
     - pass
     - pass

The project's own scripts on this layout: ``make targets`` (hold buffers and padding 9.38%, listed; SLVT 18.86%), ``make clock-targets`` (insertion 476.8 / 336.4 ps; skew 91.8 / 71.7 ps at SS / FF), ``make flat`` (92 links met, 14 of 14 budget rows confirmed; setup -30.5 ps, hold -13.5 / -12.4 ps in func / shift at FF, listed), ``make top-check`` (setup -2.4 ps, hold -0.9 ps, listed), ``make top-taps TAP_STAGE=6_final`` (4.7 / 3.7 ps), ``make signoff-taps`` on this run (12.5 ps at SS), and ``make ir-estimate`` (1.54% / 1.48%) with their refusal cases.
Hold at FF is met by 0.05 ps; run 045 lists it as a weakness.
