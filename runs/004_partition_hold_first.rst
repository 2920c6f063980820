Partition hold repair ahead of setup (stopped)
==============================================

The previous run left 313 tag-pipe inputs without hold padding, because the repair takes back any hold move that setup repair cannot pay for.
This run added a hold repair after the tree that may take setup slack, so that a hold miss, which a slower clock does not mend, would be closed first.

.. code-block:: text

   stage 4_cts
   wns slow setup -165.9 hold 15.0
   tns slow setup -35189.5 hold 0.0
   wns fast setup 0.9 hold 5.2

Hold then met at both corners, at a cost of 166 ps of setup at SS, several times the 25 ps that the window estimate of the earlier record gave.
The padding that FF hold needs takes two to three times as long at SS on these paths, so the true deficit of the window is well above that estimate.
Global routing's own repair then took most of the padding back for setup:

.. code-block:: text

   stage 5_1_grt
   wns slow setup -19.4 hold -62.3
   wns fast setup 49.3 hold -56.6

That is the end state of the previous run again (-18.5 ps and -57.5 ps), so the run was stopped in detailed routing and the change was not kept.
No repair order closes both checks on these inputs.
Even an input with no logic (``upd_data``) misses, since its padding scales the same way.
The tag-pipe inputs need a wider window, which only a change of the budgets shared with the top can give, so the case goes to the design review.

.. list-table::
   :header-rows: 1

   * - figure
     - previous run
     - this run
   * - setup WNS / TNS at SS, tree
     - -22.2 / -825 ps
     - -165.9 / -35,190 ps
   * - hold WNS at FF, tree
     - -58.4 ps
     - 5.2 ps
   * - setup WNS / TNS at SS, global route
     - -18.5 / -1,566 ps
     - -19.4 / -1,318 ps
   * - hold WNS / TNS at FF, global route
     - -57.5 / -10,145 ps
     - -56.6 / -10,291 ps
   * - global route overflow
     - 2 tracks
     - 5 tracks
