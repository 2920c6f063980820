Partition: tag-pipe ports facing the slices
===========================================

The tag-pipe slices (6c5320d) put a register of the top's strip at the far end of every tag-pipe port, and give the partition a new input ``flush_empty[7:0]``.
The old budgets (530 ps outside, a minimum of -5 ps on the inputs and -25 ps on the outputs) had been taken from the die pins' budgets and left ``flush_ready`` into the skid buffers a window of -5 to -12 ps per end (runs 030 and 031).
Each run below was taken through the final stage with ``make part-final`` on 4 threads (6 to 11 minutes, with other jobs on the machine), timed by the flow's timer on the flow's own SPEF one corner at a time, and by the sign-off command's slack check.

Fix
---

The budgets are now derived as for the spine and hop ports, from the sender's and receiver's shares, the wire and the clock that the strip and the tap do not share, with the capturing leaf's lead of up to 40 ps at FF in the inputs' hold margin (Port budgets in the plan).
The inputs (``upd_valid``, ``upd_data``, ``flush_ready`` and ``flush_empty``) get 215 ps and -85 ps, the outputs 290 ps and 0, and the partition keeps 478 ps inside its inputs for their padding.
``flush_empty[p]`` stands on the outer edge between ``flush_ready[p]`` and the pipe's flush data, the pin script now takes every tag-pipe pin from the block's ports, and ``flush_empty_q`` joins its pipe's port fence and leaf (37 registers a fence).
The slices' netlist is 70 um2 smaller, which narrowed the outline that the floorplan script derives by 0.324 um in the first run (sign-off then read hold -2.4 ps at FF on ``hop_in[31]``), so the core width is now frozen at 120.636 um and the outline stays 122.796 by 183.6 um.

.. list-table::
   :header-rows: 1

   * - figure
     - f8fa628 layout, old RTL and budgets
     - first run, new budgets
     - outline frozen (run 051's reference)
   * - sign-off setup, SS
     - +0.3 ps
     - +6.9 ps
     - +3.6 ps
   * - sign-off hold, SS and FF
     - -7.8 ps, -19.4 ps (81 ends at FF)
     - +20.6 ps, -2.4 ps (3 ends, ``hop_in``)
     - +18.7 ps, +2.5 ps
   * - worst setup at SS (flow)
     - -1.5 ps (``flush_data[105]``)
     - +4.7 ps (``scan_out``)
     - +2.7 ps (``hop_in[30]``)
   * - ``flush_ready``, setup at SS and hold at FF (flow)
     - hold -21.3 ps
     - +33.8 ps, +4.2 ps
     - +17.8 ps, +5.5 ps
   * - hold buffers
     - 1.54% of the cell area
     - 2.81%
     - 2.73%
   * - SLVT share
     - 10.45%
     - 14.90%
     - 11.66%
   * - cells, cell area
     - 72,068, 9,599 um2
     - 72,126, 9,630 um2
     - 72,171, 9,651 um2

The frozen outline's run kept every old port measure (SLVT swap, SLVT-only routed padding, 4 ps setup margin, port-net holds); run 051 takes them out one at a time.
Its sign-off slack check read:

.. code-block:: text

   func SS setup 0.0036 hold 0.0187
   func FF setup 0.0761 hold 0.0025 (upd_data[124] (input port)
   fail pending/hold/*/*: nothing fails under the pending row pst_partition:slack:hold/*/*: remove the row

The pending row for the partition's hold is therefore gone.
The budgets were checked by sign-off's timing checks on run 051's final layout; flat timing of both levels waits for the top's layout with the slices.
