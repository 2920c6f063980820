Top: the tag-pipe outputs' hold for flat timing
===============================================

A change to the top after run 046, aimed at flat hold at the die pins (-6.1 ps at FF in func and -7.4 ps in shift at d935f97, on ``tp_flush_data``), built and measured in turn on the partition of 98170f6 (views unchanged).
The trials were built in a separate work tree; the committed top is that of a607787, whose final DEF equals the last trial's byte for byte.
Sign-off was run with ``--only slack,electrical`` on each trial; the committed top was then run whole (run 081).
This is the second attempt on flat timing; run 045 recorded the first (the strips at the partitions' mean), dropped.

Cause
-----

``make flat`` counts the die pins' budgets from the mean clock arrival of both levels, which the partitions' registers, deeper in the tree, put later than the top's own mean that the top's constraints and sign-off count from.
For the worst flush output at d935f97, ``tp_flush_data[872]``, the top reads +48.5 ps of hold at FF and flat timing -6.1 ps in func and -7.4 ps in shift, so the flat reference comes 54.6 and 55.9 ps later at FF.
The same outputs have 36.5 ps or more of setup at SS at the top (a probe on the layout of d935f97 on the open extractor's parasitics: ``tp_flush_data`` 36.5 ps at the least, ``tp_flush_valid`` 69.8 ps; ``tp_upd_ready`` has only 4.1 ps but 69.4 ps of hold), and flat timing reads their setup later still, so they have room for delay.
The probe swapped each cell of ``tp_flush_data[909]``'s path (hold +48.5 ps at the top) to its other thresholds, one at a time, and read the output's slacks:

.. code-block:: text

   cell                                             swap                 hold at FF   setup at SS (worst corner)
   g_stage[60].u_stage.u_flush_skid.head_data_q[9]  SDFHx1 SL -> L       52.97        81.60
                                                    SDFHx1 SL -> R       60.14        54.46
   output2313                                       HB1xp67 SL -> L      51.06        87.79
                                                    HB1xp67 SL -> R      54.85        71.88

A higher threshold on the launching register and the output buffer gives the hold that flat timing lacks, moves no cell and no wire, and costs no area.

Change (a607787)
----------------

After the routed rounds and the threshold step, ``vt_pad_outputs`` in ``flow/scripts/top_vt_pad.tcl`` takes each output that matches ``ROUTED_ECO_OUTPUT_HOLD_PORTS`` (``tp_*``) and has less hold at FF at the top than ``ROUTED_ECO_OUTPUT_HOLD_AIM`` (58 ps: the later reference and 2 ps), walks its worst hold path from the port back to its launching register, and gives each cell the twin of the next higher threshold.
A swap is kept where the output's hold grows, every path through the cell (inputs and outputs) keeps ``ROUTED_ECO_VT_SETUP_KEEP`` (0.25 ps) of setup, and the hold at its inputs stays at the hold aim or where it was, since a register's own hold time changes with its threshold.
The aim is a measured offset, not a computed one: a layout that moves the partitions' or the top's mean needs it measured again by ``make flat``.

.. code-block:: text

   build                                                    outputs under aim   swaps   still short   flat hold func / shift   sign-off setup / hold
   d935f97 (run 046)                                        -                   -       -             -6.1 / -7.4              +1.8 / +0.33
   aim 58 ps                                                763                 1,617   7             +1.4 / +0.1              +1.8 / +0.27
   aim 60 ps, inputs' hold kept                             983                 2,192   34            +0.8 / 0.0               +1.6 / +0.27
   aim 58 ps, inputs' hold kept (a607787)                   763                 1,617   7             +1.4 / +0.1              +1.8 / +0.27

The higher aim swapped more of the strips' registers, whose clock pins then loaded their leaves differently and moved the launch of the outputs that could not be raised further, so it was dropped.
The guard on the inputs' hold rejected no swap at 58 ps; the committed layout equals the first trial's.

The committed top's log:

.. code-block:: text

   ECO final after threshold swaps: slow setup 0.6 hold 18.9 fast setup 100.9 hold 0.1
   output hold by threshold: 763 outputs under 58.0 ps, 1617 cells to a higher threshold, 7 outputs still short
   ECO final after output threshold swaps: slow setup 0.5 hold 18.9 fast setup 99.4 hold 0.1

Figures on the committed top (a607787)
--------------------------------------

* ``make flat``: 92 links met, 14 of 14 budget rows confirmed (tables regenerated); flat hold +18.9 ps at SS, +1.4 ps at FF in func and +0.1 ps in shift (``tp_flush_data[727]``), met; flat setup -34.3 ps at SS (``core_flush_ack[31]``; ``tp_flush_ready`` -31.0 ps), listed.
* ``make targets``: hold buffers and padding 6.77% (3,693 cells, 244.6 um2), unchanged; SLVT 20.73% of the cells (22.82% at d935f97).
* ``make clock-targets``: insertion 476.9 / 336.6 ps; skew 92.2 / 72.0 ps at SS / FF, unchanged.
* ``make top-taps TAP_STAGE=6_final``: spread 5.3 ps at SS and 4.2 ps at FF; ``make signoff-taps`` on run 081's parasitics: 9.5 ps at SS.
* ``make ir-estimate`` with run 081's powers: 1.54% on VDD and 1.51% on VSS.
* Sign-off, whole (run 081): SIGNOFF OPEN, 28 passed, only ir open on its 'tool:' rows; setup +1.8 ps at SS, hold +0.27 ps at FF.
* ``make top-check`` (the router's own extraction): setup -5.2 ps at SS, hold +18.5 ps at SS and -0.6 ps at FF; both listed.
* The layout picture drawn from this DEF is byte for byte that of d935f97, since only thresholds changed.

Weakness: flat hold in shift is met by 0.1 ps on ``tp_flush_data[727]``, whose path has no higher threshold left, and the aim rests on an offset measured on this layout.
Flat setup at the die pins stays open (-34.3 ps at SS): the inputs' hold at the top needs delay that the later flat reference then reads as lost setup, and their setup at the top has no room for it.
