Tag-pipe window: clock trials at both levels and the routed repair
===================================================================

Runs 023 and 024 left the tag-pipe ports short at both levels: setup at SS and hold at FF could not both be met on the same ends.
Each trial below was taken through the final stage in a scratch copy of the repository and timed one corner at a time, with the sign-off constraints, on the flow's extracted parasitics.
For a port end, the window is its setup slack at SS plus 1.5 times its hold slack at FF: hold padding costs about 1.5 ps at SS for each picosecond that it gains at FF, so an end with a negative window cannot be closed by padding alone.

Partition
---------

.. list-table::
   :header-rows: 1

   * - layout
     - setup at SS (worst, total)
     - hold at FF
     - ends with a negative window
     - kept
   * - port buffers on every port, macro clock buffers 3.2 um from their pins
     - -8.6 ps, -42.9 ps
     - -28.4 ps
     - 35
     - yes (0f7f7b3, b90f9ed)
   * - tree buffers at most 40 um apart (``CTS_BUF_DISTANCE``)
     - -9.1 ps, -104.8 ps
     - -21.4 ps
     - 136
     - no
   * - timing repair on the routed database
     - -5.2 ps, -23.4 ps
     - -28.3 ps
     - 37
     - yes (98f2a72)
   * - port leaves aimed at both corners' means, with the repair
     - -9.5 ps, -159.4 ps
     - -22.2 ps
     - 39
     - no

Tree buffers 40 um apart made the tree two levels deeper (mean arrival at SS 245 ps against 227 ps, placement estimate), and more of the port ends lost their window.
The routed repair sized and padded where the window allowed, and its two rounds left hold at FF where it was.
Aiming the port leaves at both corners moved none of them far: the branch points within reach of tag pipe 6 all arrive late, and its leaf stayed 11 ps behind the mean at FF.

The port leaves' routed offsets from the mean register arrival scatter by pipe, from -20 to +11 ps at SS and from -12 to +13 ps at FF.
Almost every end with a negative window is in bank 6, whose leaf is 7 ps late at SS and 11 to 13 ps late at FF; outside bank 6 the worst window is -3.5 ps (``upd_data`` into bank 0).

Top
---

At the top, ``tp_flush_ready`` has 18.9 ps of setup at SS and misses hold by 61.9 ps at FF (layout of run 024, sign-off's parasitics), so its window is 43 ps short before any padding.
The partitions' registers come later than the spine's at FF than at SS, because the H-tree's trunks and the partition's branches to its port registers are long wires, whose delay does not shrink with the cells', while the spine's branch delay is in cells.
Two trials aimed at that difference:

.. list-table::
   :header-rows: 1

   * - trial
     - spine registers behind the taps at FF
     - tap spread at SS
     - kept
   * - run 024's tree
     - 116.3 ps
     - 12.9 ps
     - yes
   * - repeaters every 50 um on the trunks
     - 120.7 ps (clock tree step)
     - 0.4 ps (clock tree step)
     - no: the taps came 59 ps later at SS, which adds on-chip variation
   * - spine branch on a row buffer beside partition 1's
     - 122.0 ps
     - 19.8 ps
     - no: the tap spread came within 0.2 ps of its bound

Either gained at most 6 ps on a window 43 ps short.
The partition's registers sit 131 ps behind its clock pin at FF, so even the better trial leaves them 9 ps behind the spine's.
The flow also reads the taps earlier than sign-off does: 152.3 ps at FF at ``u_part5/clk`` against sign-off's 170.5 ps, so the spine's delay, set in the flow at SS, leaves the partitions later than it aims.

What stays open
---------------

The window at the top is set by the 0 to 65% budget of the tag-pipe ports, 5% derates on about 400 ps of insertion at each level, and the trunks' wire delay; closing it needs a shorter tree at both levels or the tag-pipe ports registered at the die edge on the pin's clock, neither of which fits this pass.
The partition's misses are ranked in ``signoff/pending`` with run 027's figures.
