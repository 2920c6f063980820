Top: H-tree trunks at twice the spacing
=======================================

Run 042 left the strips' rows 0 and 1 about 16 ps behind rows 2 and 3 at SS in sign-off's timing, while the router read them 6 ps apart.
The clock paths to a register of each row were read in one timer with sign-off's parasitics and with the router's, on the same layout.

.. code-block:: text

   cell delay at SS               sign-off's SPEF   router's SPEF
   htree_half_north (rows 0, 1)        83.0 ps          70.8 ps
   htree_half_south (rows 2, 3)        67.6 ps          66.4 ps

Both extractions read the north half's net at 43 fF and 4.7 kohm.
Its route is the south half's mirrored, except that its trunk ran on the M7 track next to the root's trunk for 97 um, where the south half's ran 2.5 tracks away, and sign-off's extraction kept a 4 fF coupling between the two there.
The same offset reached the partitions' taps in rows 0 and 1: in sign-off's parasitics the eight taps lay 20.4 ps apart at SS, against 7.4 ps in the router's tap report and the specification's 20 ps.

Fix
---

``flow/scripts/htree.tcl`` gives every trunk net (the feed, the root's, the halves', the rows' and the strip branches') a rule with twice the layers' spacing.
The router reports no violation, and the layout changed nowhere else.

.. list-table::
   :header-rows: 1

   * - item
     - run 042 (843e8ad)
     - this run (a6b0a68)
   * - half_north against half_south at SS, sign-off's SPEF
     - 83.0 / 67.6 ps
     - 74.3 / 66.6 ps
   * - tap spread at SS, late arrivals, sign-off's SPEF
     - 20.4 ps
     - 12.5 ps
   * - sign-off setup at SS
     - -3.7 ps (199 ends)
     - -0.8 ps (25 ends, update pins)
   * - sign-off hold at SS / TT / FF
     - -10.2 / -15.8 / -20.9 ps
     - -3.6 / -11.2 / -13.8 ps (296 ends at FF, ``tp_flush_ready``)
   * - clocks and electrical checks
     - pass
     - pass
   * - flow check setup at SS, hold at SS / FF
     - +2.2, -9.3 / -16.1 ps
     - +0.0, -15.3 ps (routed repair's reading)
   * - hold buffers and padding
     - 9.32%
     - 9.31%

Update outputs in SLVT, dropped
-------------------------------

Flat timing of this layout reads the update slices' outputs at ``u_part3/upd_data[95]`` 227.7 ps after the mean at SS, against the partition's 215 ps: the held-valid register, an x1 LVT scan flop, drives the sixteen data selects through one INVx1, about 120 ps from clock to output.
A trial swapped every cell between a partition's update inputs and their registers to SLVT after the tree (4,315 cells).
Flat timing then confirmed the row at 205.5 ps, but the rerouted top read hold -17.5 ps at FF and setup -2.7 ps at SS in sign-off, with a new output setup miss of 2.0 ps on ``core_flush_req[1]``, and the SLVT share rose to 25.8%.
The trial was dropped and the row stays listed.

What is left
------------

Sign-off still reads the north half 7 ps slower at SS than the router does, with 3 fF more load, and the remaining hold misses on ``tp_flush_ready`` stand mostly in rows 0 and 1.
Only the timing checks of sign-off (slack, clocks, electrical) were run on this layout before its whole run.
