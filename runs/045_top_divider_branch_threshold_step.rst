Top: the divider's branch, the bus inputs' hold in shift, and hold by threshold
==============================================================================

Three changes to the top after run 044, each built and measured in turn on the partition of 98170f6 (views unchanged).
The intermediate builds were trials in a separate work tree; the committed top is that of 9a654e3, whose DEF equals the last trial's.
Sign-off was run with ``--only slack,electrical`` on each trial; the committed top was then run whole (run 078).

Skew across both levels (9b02cd7)
---------------------------------

Cause: the fresh-clone CI run at bb53f58 read 121.2 ps of skew at SS (late 354.9 to 476.1 ps) against at most 120.
A probe on the clock-targets session listed the earliest registers: all 107 registers on ``axi_clk`` (the AXI registers and their reset synchroniser), 354.9 to about 370 ps, while the spine stood at 422 ps and the strips at 424 ps.
The tree script balances the strips and the spine by the arrival of ``clk`` and skipped every register of another clock, so nothing set the divider's branch: its gate takes the spine branch's delay, and the tree builder below the gate gave the rest.
On the layout of a6b0a68 the gate's output came 30 ps after the last spine delay cell, on 004888b 16 ps, and the builder's buffers below it were BUFx16f there and BUFx12f now, which moved the bus registers 25 ps earlier.

Fix: ``flow/scripts/top_post_cts.tcl`` puts delay cells between the spine branch's delay and the divider's gate until the bus registers' mean arrival at SS comes within half a cell of the same aim as the spine and the strips.

.. code-block:: text

   divider branch: 3 delay cells, 107 bus registers at 426.2 ps (424.2 to 429.0) at SS, aim 420.6 ps; 290.1 ps at FF

``make clock-targets`` on the committed top: skew 91.8 ps at SS (late 385.0 to 476.8 ps) and 71.7 ps at FF; insertion 476.8 and 336.4 ps.
The row ``targets_kaikoura_pst_skew_slow`` is taken off the pending list (9a654e3).

The bus inputs' hold in shift (6b77c0e)
----------------------------------------

With the bus registers about 70 ps later, sign-off read hold at FF in shift of -18.4 ps (30 ends, ``s_axi_awaddr`` into ``aw_word_q``), and -13.9 ps at TT.
In shift the divider's gate is open, ``axi_clk_out`` carries ``clk`` and the bus inputs are timed against ``clk``'s reference, while the flow's constraints timed them only against ``axi_clk_out``'s mean.
Fix: ``flow/kaikoura_pst/layout.sdc`` also sets the bus inputs' minimum against ``clk``'s hold reference; the flow's repairs then pad them, and sign-off meets them.

Hold by threshold (13577bb)
---------------------------

Cause: after the divider change sign-off read hold at FF of -3.5 ps (13 ends, ``tp_flush_ready`` into the flush slices' ``skid_valid_q``), and the flow's last round of repair -4.9 ps.
Its legs kept 15 to 20 ps of setup at SS, where one more pad cell (BUFx2 in SLVT, 11 ps at FF) takes 19 ps, so the rounds ended short.

Fix: after the last round, ``flow/scripts/top_vt_pad.tcl`` walks every end still short of the hold aim back from its register and gives each cell on the path the twin of the next higher threshold (SLVT to LVT to RVT, same size and footprint, so nothing moves and no wire changes); a swap is kept where the end's hold grows and every path through the cell keeps the setup margin, else it goes back.
The rounds also go on up to five while they change something, since one round's setup repair shortened the hold of a leg that only another round pads.

.. code-block:: text

   build                                     flow's hold at FF   sign-off hold at FF (func)   sign-off setup at SS
   004888b (run 044)                         -10.1               -10.0 ps, 32 ends            +2.1
   divider branch                            -4.9                -3.5 ps, 13 ends             +1.1
   + bus inputs, threshold step keeping 4    -3.9                -1.1 ps, 5 ends              +1.1
   + up to five rounds                       -0.5                -0.5 ps, 4 ends              +1.1
   + threshold step keeping 1 (9a654e3)      0.0                 +0.05 ps, 0 ends             +1.1

The committed top's log:

.. code-block:: text

   ECO round 1 before: slow setup -1.0 hold -3.6 fast setup 99.1 hold -15.6
   ECO round 1: 123 padding chains on the tp_flush_ready nets
   ECO round 2 before: slow setup -1.0 hold 12.6 fast setup 99.0 hold -6.5
   ECO round 2: 25 padding chains on the tp_flush_ready nets
   ECO round 3 before: slow setup 1.0 hold 15.0 fast setup 99.0 hold -4.7
   ECO round 3: 4 padding chains on the tp_flush_ready nets
   ECO round 4 before: slow setup 1.0 hold 13.6 fast setup 99.0 hold -4.7
   ECO round 4: 1 padding chains on the tp_flush_ready nets
   ECO round 5 before: slow setup 1.0 hold 15.0 fast setup 99.0 hold -4.7
   ECO round 5: 0 padding chains on the tp_flush_ready nets
   ECO final: slow setup 1.0 hold 15.0 fast setup 99.0 hold -4.7
   hold by threshold: 31 ends under the aim, 80 cells to a higher threshold, 11 ends still short
   ECO final after threshold swaps: slow setup 1.0 hold 18.4 fast setup 99.0 hold 0.0

The setup margin a swap keeps is the setup repair's own 1 ps: on these parasitics the flow and sign-off read the worst setup within 0.2 ps (1.0 against 1.1 ps).
Weakness: sign-off's hold at FF is met by 0.05 ps, so a small change of the layout or of the extraction can open it again.

Other figures on the committed top (9a654e3)
--------------------------------------------

* ``make targets``: hold buffers 9.38% of the cell area (4,707 cells, 353.1 um2), against under 7%; SLVT 18.86% of the cells.
  3,849 are the repair's hold buffers (3,500 BUFx2 and 342 BUFx4 in RVT), 2,110 of them between the die pins and the port buffers of the tag-pipe inputs; 858 are padding on ``tp_flush_ready``.
* ``make top-check``: setup -2.4 ps at SS and hold -0.9 ps at FF on the router's own extraction, both listed (-9.5 and -12.2 ps at 004888b).
* ``make flat``: 92 links met, 14 of 14 budget rows confirmed; flat setup -30.5 ps at SS (``tp_upd_data`` into the update slices' capture registers), flat hold -13.5 ps at FF in func and -12.4 ps in shift (head registers to ``tp_flush_data``), both listed.
* ``make top-taps TAP_STAGE=6_final``: tap spread 4.7 ps at SS and 3.7 ps at FF.

Two dropped trials on the hold-buffer share
-------------------------------------------

The kit's hold cells (HB1 to HB4, RVT), which the platform sets aside with every ``xp`` cell, give about 1.8 times the delay of a BUFx2 for their area at FF.
Allowed for the repair after the tree only, they took the share to 7.16% (3,690 cells, 265.9 um2), still over 7%, while the repair used mostly HB2 and HB1 and the flow's timing fell to -3.8 ps setup at SS and -6.9 ps hold at FF, with the SLVT share at 28.5%.
The trial was not committed. Earlier changes moved the share as a side effect (the slices with padding ahead of the fanout, 6.92% in run 041 and 8.20% in run 072; the padding on sign-off's parasitics, 9.31% in run 044); this trial is the first aimed at the share's own cells.
A second trial ran the threshold step of the routed repair (``top_vt_pad.tcl``, keeping the tree stage's 10 ps of setup) ahead of the repair after the tree: it swapped 4,002 cells on the paths of 1,012 ends and left 1,011 of them still short, the repair then inserted 2,456 hold buffers against 2,453 without it, and the share read 9.40%; the input paths that need the buffers have no setup to give at the tree stage.
It was not committed either.
The kit's tables give every one of these cells about the same ratio of SS to FF delay at the smallest load (BUFx2 in RVT 24.4 / 12.8 ps, HB1 to HB4 22.5 / 11.6 to 67.1 / 33.8 ps, 1.9 to 2.0 times), so a hold cell saves area for the same delay but leaves no more setup; the die-pin inputs have about 1 ps of setup at SS (``tp_upd_data`` into the capture registers) while their hold at FF takes about two BUFx2 each (2,110 buffers on these pins), which is what holds the share up.

A dropped trial on flat timing
------------------------------

Flat timing counts the die pins' budgets from the mean of both levels, which the strips lead by ``TOP_STRIP_LEAD`` (20 ps at SS) and their capturing leaf by half the leaf offset more.
With the lead at 10 ps nothing changed: every branch already stood within half a delay cell of the new aim.
With the lead at 0 (strips at 439.1 ps, spine at 442.8 ps, bus registers at 446.8 ps at SS) flat setup went from -30.5 to -22.6 ps and flat hold from -13.5 / -12.4 to -7.8 / -7.7 ps, but the ``upd_data`` budget row failed (218.4 ps against 215), the flow's last repair ended at -3.7 ps of setup at SS and -5.6 ps of hold at FF, and the hold-buffer share rose to 12.50% (6,267 cells): the partitions' flush outputs then need padding into the slices, as run 041 found.
The trial was not committed; it is the first attempt aimed at the flat figures.

