Partition: the old tag-pipe port measures on the new budgets
============================================================

Runs 026 and 030 gave the partition four measures for the old tag-pipe window: every cell between a tag-pipe port and its register, and the register, in SLVT after the tree and again before the routed repair; routed padding in SLVT buffers only; 4 ps of setup kept by the routed repair (``ROUTED_SETUP_MARGIN``); and the nets between the ports and their buffers held.
With the budgets of run 050 each was taken out in a trial of its own, through the final stage, from the frozen outline's layout with all four (C below, which differs from run 050's reference by the setup margin alone and gave the same figures).
Each trial is timed by the flow's timer on its own SPEF, one corner at a time, and most by the sign-off command's slack check.
For a port, setup is at SS and hold at FF.

Trials
------

.. list-table::
   :header-rows: 1

   * - trial
     - setup, hold (flow)
     - setup, hold (sign-off)
     - ``upd_data``; ``flush_ready``; ``hop_in`` (setup)
     - hold buffers, SLVT share
     - kept
   * - C: every measure, no setup margin
     - +2.7, +3.9 ps
     - +3.6, +2.5 ps
     - +78.5; +17.8; +2.7 ps
     - 2.73%, 11.66%
     - margin dropped
   * - B: no SLVT swap
     - +0.1, +3.9 ps
     - +0.3, +3.7 ps
     - +0.1; +4.7; +4.6 ps
     - 2.61%, 5.69%
     - no
   * - D: C without the port-net holds
     - +1.0, +3.1 ps
     - not run
     - +83.9; +8.4; +1.0 ps
     - 2.72%, 9.39%
     - no
   * - E: C with routed padding in any threshold
     - +2.6, +5.1 ps
     - +3.5, +5.4 ps
     - +63.0; +13.7; +2.6 ps
     - 2.67%, 11.07%
     - yes
   * - F: E without the swap before the routed repair
     - +0.4, +6.6 ps
     - not run
     - +0.4; +1.0; +1.5 ps
     - 2.57%, 9.49%
     - no
   * - G: E without the swap after the tree
     - -0.1, +3.4 ps
     - not run
     - +49.6; +23.9; -0.1 ps
     - 2.73%, 7.87%
     - no
   * - H: E with the hop inputs swapped too
     - +4.3, +3.4 ps
     - +6.0, +2.8 ps
     - +58.1; +7.6; +4.3 ps
     - 2.72%, 7.33%
     - yes
   * - I (final, 98170f6): H without the outputs in the swap
     - +7.9, +3.2 ps
     - +10.6, +3.5 ps
     - +58.0; +7.9; +14.3 ps
     - 2.68%, 7.59%
     - yes

The setup margin changed nothing: with the new budgets the routed repair starts at +2.8 ps of setup and never trades setup for hold, so C and the run with 4 ps inserted 253 and 252 hold buffers and ended on the same slack.

Without the SLVT swap (B) the repair after the tree pads the 85 ps input margin with RVT and LVT buffers, whose delay grows about 2.5 times from FF to SS, and ``upd_data`` keeps 0.1 ps of setup at SS.
The swap before the routed repair, which turns that padding into SLVT, is what gives the room: without it (F) the inputs end where B did.
The swap after the tree alone is not needed for the tag-pipe inputs (G), but the tree's repair then pads differently, and ``hop_in`` ended 0.1 ps short.

``hop_in`` carries 45 ps of hold margin into RVT padding behind an RVT port buffer, and was the worst setup end in every trial from C on, between -0.1 and +4.6 ps.
Swapping its paths as well (H) widened its window to +4.3 ps of setup with +13.0 ps of hold.
The tag-pipe outputs keep 180 to 250 ps of setup and 14 to 34 ps of hold at FF with RVT cells (I), so they were taken out of the swap, which is now a swap of the input port paths.

Without the port-net holds (D) no port buffer was removed, but the repairs put hold buffers ahead of the port buffer on 49 inputs (``flush_ready`` and ``hop_in``), so the port buffer no longer stood at its pin.
The holds stay, now only on the nets of the buffers that the script places (3820f16).
SLVT padding only in the routed repair (E against C) cost 73 more hold buffers and gained nothing.

Final layout
------------

.. code-block:: text

   PORT upd_data     setup_SS    58.0 hold_FF     4.7 hold_SS    87.0
   PORT flush_ready  setup_SS     7.9 hold_FF     6.5 hold_SS    96.7
   PORT hop_in       setup_SS    14.3 hold_FF    14.1 hold_SS    82.1
   PORT flush_data   setup_SS   232.2 hold_FF    14.2 hold_SS    39.0
   72867 cells of 9715.0 um2, macros and blocks 4494.3 um2, by threshold: R 52709, L 14629, SL 5529
   PASS hold buffers             2.68% of the cell area (2945 buffers, 260.3 um2), bound under 7%
   PASS slvt share               7.59% of the cells (5529 of 72867), bound at most 35%
   utilization at the end 64.9% of a core of 21888.2 um2, cells alone 55.9% of the core outside the macros

The sign-off command's timing checks on the final layout (``--only corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions``, 16 minutes on 4 jobs) all pass:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 395 s
   PASS  clocks       10 of 10 items passed, 954 s
   PASS  sdc          20 of 20 items passed, 954 s
   figures: period_ns=0.714 setup_slack_ns=0.010643 hold_slack_ns=0.003548 timed_endpoints=47004 exceptions=1 excepted_endpoints=0

Setup is +10.6 ps at SS (``rst_n``), hold +19.6 ps at SS and +3.5 ps at FF (``upd_valid[2]``), and the port registers stand within 16.9 ps of the mean clock arrival (227 ps at SS, 155 ps at FF).
The router's DRC count is 0 in every trial.
The layout checks of the final layout (``--only routing,antenna,drc,lvs``) pass routing, DRC (50 of 247 windows, as the command draws them) and LVS; antenna is not applicable, since the kit has no antenna rules, and the flow's own antenna reports are empty.

``make part-views`` already writes each corner's view in a session of its own, with only that corner's Liberty loaded, from the constraints without their ``set_driving_cell`` line.
On the final layout the clock-to-``flush_valid[6]`` arc at the smallest load reads 190.0 ps in the fast view, 222.0 ps in the typical and 284.3 ps in the slow one, so the fast view does not carry the slow delays.
