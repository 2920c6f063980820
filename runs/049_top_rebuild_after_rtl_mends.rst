Top: rebuild after the RTL mends
================================

The RTL mends of 4912587 change the spine (the deadline timer and the AXI slave), so the top was built again from synthesis on the partition of 98170f6, whose netlist and layout are unchanged (the partition's synthesized netlist of the mended sources equals the earlier one byte for byte).
No ECO script or patch was written for the frozen databases: the top is a new layout run of the committed flow, and every step below is part of it.
Each build was read with ``signoff run signoff/kaikoura_pst.toml --only slack,electrical``; the last (2c8adf8) was then run whole (run 083).

The rebuild as the flow stood
-----------------------------

.. code-block:: text

   fail setup/func/SS: -0.011297 ns, u_part3/scan_out to g_stage[31].u_stage.u_flush_skid.head_data_q[12]/SI; 4 of 11969 endpoints miss
   fail hold/func/FF:  -0.001805 ns, tp_upd_valid[41] to g_stage[41].u_stage.upd_capture_valid_q/D; 1 of 11968 endpoints miss

Setup: a partition's ``scan_out`` leaves its lockup latch on the falling edge, so its link into a strip's scan input has half a cycle, and sign-off times it in func.
The layout constraints bounded every ``SI`` pin by the shift period, so the flow never saw it; the earlier layout met it only because the stitching put the strip's flop nearer.

Hold: ``tp_upd_valid[41]`` runs through its port buffer (HB1xp67), an AO33x2 and a hold cell (HB1xp67), all in RVT, with 18 ps of setup at SS.
The threshold step can raise nothing, and one more hold cell costs about 35 ps at SS; the routed rounds' hold repair inserted nothing there, and on a probe it took the end to +11 ps of hold and -17 ps of setup.

Changes
-------

.. list-table::
   :header-rows: 1

   * - build
     - change
     - sign-off setup at SS / hold at FF (ps)
     - flat hold at FF, func / shift (ps)
   * - 1
     - the flow as it stood
     - -11.3 / -1.8
     - not read
   * - 2
     - ``SI`` links timed at the core period in the layout constraints; ends short of setup take lower thresholds (``vt_relax_setup``)
     - -0.29 / -1.06
     - not read
   * - 3 (6726a00)
     - ends short of hold take larger hold cells with lower thresholds on their setup paths, legalized and routed again (``size_pad``); every threshold swap keeps 1 ps of setup
     - +0.44 / +1.98
     - -5.0 / -5.7
   * - 4
     - outputs left short by the output threshold step take larger port buffers up to 58 ps of hold at the top (``size_pad_outputs``)
     - +0.44 / +1.98
     - -2.3 / -3.0
   * - 5 (2c8adf8)
     - that step aims at 62 ps (``ROUTED_ECO_OUTPUT_SIZE_AIM``)
     - +0.49 / +1.98
     - -1.1 / -1.9

In build 2 the setup miss was ``tp_flush_ready[20]`` into ``head_data_q[3]``, a register that the output threshold step had raised to RVT while the flow read +0.3 ps of setup at its data input and sign-off -0.3 ps; a swap now keeps 1 ps, against 0.25 ps before.
With that, the output step could no longer raise the registers of some ``tp_flush_data`` outputs, and flat hold fell to -5.0 ps; larger port buffers give those outputs hold without moving a clock pin.
The later flat reference read up to 60.3 ps at FF on build 4 (``tp_flush_data[831]`` at 58.0 ps at the top, -2.3 ps flat), so build 5 aims at 62 ps.
What is left is on ``tp_upd_ready[62]``, ``[29]`` and ``[54]``, whose port buffers are BUFx2 and BUFx3 and whose setup at SS has about 4 ps; it is listed as ``flat_hold``.

The committed top's log:

.. code-block:: text

   ECO final: slow setup 1.2 hold 11.8 fast setup 99.4 hold -3.7
   hold by threshold: 52 ends under the aim, 22 cells to a higher threshold, 41 ends still short
   ECO final after threshold swaps: slow setup 1.2 hold 17.1 fast setup 99.4 hold -1.2
   output hold by threshold: 690 outputs under 58.0 ps, 1505 cells to a higher threshold, 17 outputs still short
   ECO final after output threshold swaps: slow setup 1.1 hold 14.9 fast setup 94.6 hold -1.2
   hold by cell size: 41 ends under the aim, 75 cells changed, 41 ends met
   output hold by cell size: 804 outputs under 62.0 ps, 789 cells changed, 15 outputs still short
   ECO final after hold cell sizes: slow setup 1.2 hold 13.4 fast setup 97.4 hold 1.9

Figures on the committed top (2c8adf8)
--------------------------------------

* Sign-off ``--only slack,electrical``: setup +0.49 ps at SS, hold +1.98 ps at FF, electrical passes.
* ``make targets``: hold buffers and padding 6.92% of the cell area (3,813 cells, 252.7 um2; 6.77% at a607787); SLVT 24.53% of the cells (20.73%); 26,149 cells of 3,650.9 um2 (25,841 and 3,613.2 um2 at a607787).
* ``make clock-targets``: insertion 476.8 / 336.3 ps; skew 109.0 / 80.0 ps at SS / FF (92.2 / 72.0 ps at a607787).
* ``make top-taps TAP_STAGE=6_final``: spread 4.5 ps at SS and 3.4 ps at FF.
* ``make flat``: 92 links met, 14 of 14 budget rows confirmed; flat setup -36.2 ps at SS (``tp_upd_data[632]``; ``core_flush_ack[31]`` -35.8 ps), listed; flat hold -1.1 ps at FF in func and -1.9 ps in shift, listed.
* ``make top-check``: -2.5 ps of setup at SS and -1.2 ps of hold at FF on the router's extraction, listed.
* ``make top-equiv``: equivalent; ``make scan-shift``: both levels pass.

Weaknesses: setup at SS is met by 0.49 ps and the hold-buffer share by 0.08 points (6.92% against under 7%); skew rose by 17 ps at SS; the size steps search at most the 1,000 worst ends, like the threshold steps; flat hold is open again after three attempts.
