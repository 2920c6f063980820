Top: the kit's hold cells from the tree on, and room for padding on the ready legs
==================================================================================

Changes to the top after run 045, aimed at the hold-buffer share (9.38% at 9a654e3, against under 7%), built and measured in turn on the partition of 98170f6 (views unchanged).
The trials were built in a separate work tree; the committed top is that of d935f97 (the make include of e9548be and the flow scripts of d935f97), whose final DEF equals the last trial's byte for byte.
Sign-off was run with ``--only slack,electrical`` on the trials that reached it; the committed top was then run whole (run 080).
This is the third attempt aimed at the share; run 045 recorded the first two, both dropped.

Cause
-----

The share is the area of the cells that the repairs insert for hold (named ``hold*``) and of the padding on ``tp_flush_ready`` (``pad_*``), over the top's cell area.
At 9a654e3 the repairs built it from BUFx2 and BUFx4 in RVT (3,849 cells), two to a leg on most tag-pipe inputs.
The kit's hold cells HB1xp67 to HB4xp67 give more delay at FF for their area (HB4 in RVT about 0.0023 um2 a picosecond, a BUFx2 in RVT about 0.0047), but the platform sets them aside with every ``xp`` cell.
Run 045 allowed them in RVT for the repair after the tree alone and lost setup and hold in the flow (7.16%, dropped).

Allowing the cells inside the tree stage's hook, after the stage had read its list, changed nothing: the repair kept the buffers of the list that it read when the stage began (2,454 hold buffers at the tree, as before).
The list is therefore given to each stage from the tree on by the make include (``top_TREE_DONT_USE``, e9548be), while placement keeps the platform's list.

Trials
------

Each row adds one change to the row above it, except where it says otherwise.
Figures: the hold-buffer share from ``make top-targets``; the flow's setup at SS and hold at FF after the threshold step, on the open extractor's parasitics; sign-off's worst setup at SS and hold at FF (func).

.. code-block:: text

   build                                                   share    flow setup / hold   sign-off setup / hold
   9a654e3 (run 045)                                       9.38%    +1.0 / 0.0          +1.1 / +0.05
   A  hold cells at every threshold from the tree on,      6.70%    +0.4 / -0.7         +2.4 / -0.73 (3 ends)
      the repairs choosing among every buffer
   B  A, with the hold cells allowed in placement too      -        -15.1 / -1.3        not run
   C  A, the threshold step keeping 0.25 ps of setup       -        +0.3 / -0.7         not run
   D  C with room for padding on the ready legs (d935f97)  6.77%    +0.6 / +0.1         +1.8 / +0.33
   E  D, the repairs choosing from the pruned buffer list  -        +0.4 / -1.2         not run

B was dropped: with the cells allowed in placement the tree stage ended at -6.6 ps of setup, and the routed repair started from -11.8 ps.
E was dropped: without the every-buffer choice the hold repair still takes HB4 as its hold cell, but the layout ended 1.3 ps further from hold at FF; the committed top keeps ``set_opt_config -disable_buffer_pruning 1`` in the tree stage and the routed repair.

Room for padding (d935f97)
--------------------------

The misses of A and C were three ``tp_flush_ready`` legs into the flush slices' ``skid_valid_q``, whose setup at SS (0.7 to 1.9 ps) was too short for one padding cell (a BUFx2 in SLVT, 19 ps at SS for 11 ps at FF).
A probe on C's final layout swapped each cell of the worst leg (``tp_flush_ready[39]``, hold -0.70 ps, setup +1.49 ps) to its other thresholds, one at a time, and read the end's slacks after each swap:

.. code-block:: text

   cell               swap                      hold at FF   setup at SS
   input212           BUFx3 R -> SL             -3.38        +12.67
   pad_ready_66_0     BUFx2 L -> R              +0.96        -5.73
   _27987_            OR2x2 SL -> L             +0.42        -4.27
   _29965_            OR4x1 SL -> L             +0.43        -5.76
   _29964_            AO21x1 L -> SL            -2.04        +4.71
   _29964_            AO21x1 L -> R             +1.49        -7.93
   pad_ready_377_0    BUFx2 L -> R              +0.84        -6.01
   _29966_            INVx1 L -> R              -0.12        -0.74

Over all seven cells, a higher threshold gave hold of 0.12 to 0.26 times the setup that it cost, so the threshold step can't close such a leg; a lower threshold gave 2.4 to 5.0 times as much setup as the hold that it took, and a padding cell gives hold of about 0.6 times its setup.
The capture register's own threshold made both worse (``SDFHx1`` SL to L: hold -1.28, setup -1.39 ps).
So, in each round on sign-off's parasitics, ``routed_eco_room`` in ``flow/scripts/routed_eco.tcl`` first takes every ready leg that is short of the hold aim and whose setup can't take the padding its hold needs, and gives the cells of its worst hold path, from the pin on, their SLVT twins (a swap is kept where the end's setup grows) until the setup takes that padding; the round's padding then pads it.
The same change stops the rounds once a round's figures repeat (the comparison had included the round's name, so it never matched), and the threshold step keeps 0.25 ps of setup instead of the setup repair's 1 ps, since it reads the same parasitics as sign-off.

The committed top's log:

.. code-block:: text

   ECO round 1 before: slow setup 0.8 hold -4.5 fast setup 103.3 hold -15.7
   padding room: 490 ready legs without room for padding, 377 cells to SLVT
   ECO round 1: 129 padding chains on the tp_flush_ready nets
   ECO round 2 before: slow setup 1.1 hold 12.2 fast setup 100.9 hold -5.7
   padding room: 171 ready legs without room for padding, 99 cells to SLVT
   ECO round 2: 37 padding chains on the tp_flush_ready nets
   ECO round 3 before: slow setup 1.1 hold 15.2 fast setup 100.9 hold -3.9
   padding room: 90 ready legs without room for padding, 8 cells to SLVT
   ECO round 3: 3 padding chains on the tp_flush_ready nets
   ECO round 4 before: slow setup 1.1 hold 15.2 fast setup 100.9 hold -3.9
   ECO round 4: the last round changed nothing
   ECO final: slow setup 1.1 hold 15.2 fast setup 100.9 hold -3.9
   hold by threshold: 32 ends under the aim, 87 cells to a higher threshold, 10 ends still short
   ECO final after threshold swaps: slow setup 0.6 hold 18.9 fast setup 100.9 hold 0.1

The threshold step's comment said that it walks each path back from its register; a path lists its pins from the end back and the step takes them in reverse, so it walks from the start of the path, as its comment now says (the order is unchanged).
Both hold searches now warn when they reach their cap of 1,000 ends (neither did here).

Figures on the committed top (d935f97)
--------------------------------------

* ``make targets``: hold buffers and padding 6.77% of the cell area (3,693 cells, 244.6 um2), met; SLVT 22.82% of the cells (5,896 of 25,841).
  The repairs inserted 1,414 hold cells after the tree (2,454 at 9a654e3) and 1,149 and 139 in the routed repair's first rounds.
  By master: the repairs' 2,819 are 1,718 HB1xp67, 1,052 HB2xp67, 18 HB3xp67, 7 HB4xp67 and 24 BUFx2, all in RVT; the 874 padding cells are BUFx2, 841 of them in SLVT.
  The repairs also sized 2,189 of the port buffers to HB1xp67 (1,103 input and 1,086 output buffers, 127.7 um2; at 9a654e3 they were mostly BUFx2, 2,036 of them, 148.4 um2); the share counts inserted cells only, as it did before, and the top's cell area fell from 3,764.2 to 3,613.2 um2.
* ``make clock-targets``: insertion 476.9 / 336.6 ps; skew 92.2 / 72.0 ps at SS / FF.
* ``make top-taps TAP_STAGE=6_final``: spread 5.3 ps at SS and 4.2 ps at FF; ``make signoff-taps`` on run 080's parasitics: 9.5 ps at SS (12.5 ps in run 078).
* ``make ir-estimate`` with run 080's powers: 1.54% on VDD and 1.52% on VSS (1.54% and 1.48% at 9a654e3).
* ``make flat``: 92 links met, 14 of 14 budget rows confirmed; flat setup -34.7 ps at SS (``core_flush_ack[31]`` into ``core_ack_q[31]``, whose hold cells are now HB3 and HB1 in RVT, 147 ps at SS; ``tp_flush_ready`` -31.4 ps), flat hold -6.1 / -7.4 ps at FF in func / shift (-13.5 / -12.4 ps at 9a654e3); both listed.
* ``make top-check`` (the router's own extraction): setup -5.3 ps at SS, hold +16.9 ps at SS and -0.5 ps at FF; both listed.
* The top's supply-drop rows were run again with sign-off 1.6d on the layout of 9a654e3 (``--only ir``): 4.64% on VDD and 4.22% on VSS, unchanged.

Weakness: sign-off's hold at FF is met by 0.33 ps (run 080, on ``tp_upd_valid[3]`` into its capture register), and the ready legs' window between setup at SS and hold at FF is about a picosecond, so a small change of the layout or of the extraction can open it again.
