Top: the tag-pipe slices in the strips
======================================

The RTL of 6c5320d puts a ``pst_tag_stage`` slice between every tag-pipe port and its partition, 64 of them with 70 registers each, which the top places in its west and east strips.
The top was rebuilt on partition views made from the same commit, and run 040's corrections to the flow check were in place throughout.

Placement
---------

The first placement, with only the slices' registers in regions, read -910 ps of setup: the slices' gates and the port buffers stood in the spine, 125 um from their pins.
Synthesis names only the registers, so the regions script now gives each slice the gates whose nets reach its registers, pins and partition pins alone.
The placer keeps every cell that is not a member out of a region, and with the regions over the whole strip the port buffers, padding and repair buffers were thrown into the spine and the channels.
A lane of 7 um along the die edge is left free of regions; at 3 um it filled and the partitions' flush inputs to the east slices read -333 ps.
The hop registers are placed in the end margin under partitions 3 and 7; their regions are dropped after global placement, because a buffer that a repair put on the token's net joined the region and doubled the wire to the sequencer.

Clock
-----

Each strip branch first ran from its row buffer along a channel with one buffer per long wire.
With its delay in wires it came 20 to 34 ps later than the partitions at FF when level at SS, so the branches now start at the half buffers and have a repeater at least every 100 um.
The tree builder below the branches also spent skew on data paths inside the leaves, and is now bounded to balance within 8 ps.

The early and late leaves cannot both stand where the brief's figures put them (capture 30 to 40 ps ahead of the mean at FF, launch at it) while the strips' mean equals the partitions': the slice's registers are about half on each leaf, so the strips' mean sits midway between them.
The flush slice captures the partitions' flush outputs on the late leaf, and the partitions hold them only 25 ps past their own mean, so with the means equal every flush input of the slices needed padding (3,335 hold endpoints after the tree, 7,600 to 8,200 hold buffers).
The strips and the spine are therefore aimed 20 ps ahead of the partitions at SS (``TOP_STRIP_LEAD``).
Sign-off's clocks check then bounds the leaf offset: every register on a port path must lie within 35.7 ps of the mean at every corner, and with the late leaf 46 ps after the early at FF the early leaf stood 42 to 44 ps ahead at SS (236 and then 536 of 2,316 registers over).
The offset is now 28 ps at FF, set in steps of a BUFx2 delay cell.

Hold repair
-----------

The repair pads at the registers' inputs, which on ``tp_flush_ready`` delays the select's long and short legs alike.
Its window between setup at SS and hold at FF is 30 ps or more short, so the repairs piled up to 5,600 buffers on it after global routing and broke setup by 40 ps.
The post-tree script now pads only the short legs of each ready net, ahead of their fanout, and holds the nets of the 64 ready cones from the repairs, which may still size their gates.
The repair after global routing is left out (on the route's estimates it padded 4,300 slice inputs that the tree's repair had left within 3 ps), the margin after the tree is 3 ps, and a routed repair on extracted parasitics keeps 2 ps.

Results
-------

.. list-table::
   :header-rows: 1

   * - item
     - run 032 (before the slices)
     - this run
   * - sign-off setup, worst over modes and corners
     - +9.0 ps
     - +3.8 ps (``tp_upd_valid`` into the early leaf, SS)
   * - sign-off hold at SS / FF
     - -16.8 / -68.4 ps
     - -59.5 / -48.5 ps, ``tp_flush_ready`` into the flush slice (1,087 ends at FF); 3 update pins at FF by 0.4 to 2.1 ps
   * - flow check setup at SS, hold at SS / FF
     - -49.1, -33.4 / -56.2 ps
     - +2.5, -50.1 / -48.4 ps
   * - clocks check (port registers within 35.7 ps of the mean)
     - pass
     - pass
   * - skew over both levels, SS / FF
     - not recorded
     - 94.6 / 74.2 ps
   * - tap spread at SS / FF
     - 12.9 ps at SS (run 026)
     - 3.4 / 2.9 ps
   * - hold buffers
     - 17.55% (2,501)
     - 6.92% (3,046 buffers, 257.2 um2 of 3,717.1 um2)
   * - cells
     - 10,282
     - 25,644
   * - flat hop output max
     - 428.7 ps against 400
     - 249.7 ps
   * - flat setup / hold
     - -26.5 / -29.2 ps
     - -13.9 ps at SS (update pins into the early leaf) / -32.9 ps at FF (``tp_flush_ready``)

.. code-block:: text

   PASS  clocks       13 of 13 items passed, 449 s
   OPEN  slack        36 of 42 items passed, 110 s
           fail hold/func/FF: -0.048262 ns (at least 0), tp_flush_ready[12] to g_stage[12].u_stage.u_flush_skid.skid_valid_q$_DFF_P_/D; 1087 of 11964 endpoints miss
   PASS skew slow                94.6 ps (late 368.9 to 463.6 ps), bound 120 ps
   PASS hold buffers             6.92% of the cell area (3046 buffers, 257.2 um2), bound under 7%

On main's partition views
-------------------------

After main's partition (tag-pipe budgets against the slices, ``flush_empty`` pins beside the flush pins) was merged, the top was rebuilt on its views.
With the late leaf 28 ps after the early at FF the clocks check failed again (38.4 ps against 35.7 ps), so the offset is now 22 ps.

.. list-table::
   :header-rows: 1

   * - item
     - leaves 28 ps apart
     - leaves 22 ps apart (c36e2b5 and after)
   * - sign-off setup at SS
     - -0.7 ps (one update pin)
     - -6.7 ps (310 update-pin ends)
   * - sign-off hold at SS / FF
     - -46.8 / -45.4 ps
     - -44.5 / -43.4 ps, ``tp_flush_ready``; update pins -15.7 ps at FF
   * - clocks check
     - fail, 224 port registers over
     - pass
   * - flow check setup at SS, hold at SS / FF
     - +2.4, -37.7 / -36.0 ps
     - +2.2, -38.4 / -36.3 ps
   * - skew over both levels, SS / FF
     - 105.1 / 87.7 ps
     - 100.7 / 88.6 ps
   * - tap spread at SS / FF
     - 5.2 / 3.7 ps
     - 10.7 / 8.1 ps
   * - hold buffers
     - 5.12% (2,047)
     - 5.14% (2,091 buffers, 186.8 um2 of 3,633.6 um2)
   * - cells
     - 24,386
     - 24,577

Sign-off's session at FF now takes an early-leaf register (``g_stage[41].u_stage.upd_capture_data_q[11]``) as the reference of every port budget, where its session at SS takes a spine register; the flow, which picks one register for both corners, keeps the spine register.
The update pins' budgets then count from a register of their own leaf at FF, without the leaf's lead, and their hold misses by up to 15.7 ps, while the flow reads them met; this is the flow's remaining disagreement with sign-off, up to 9 ps on the update pins' setup at SS.
The update pins' own window, setup at SS plus hold at FF, is about zero on these views.

What stays open
---------------

``tp_flush_ready`` misses hold by 48 ps at FF: with its 65% budget, the on-chip variation of the whole insertion at both ends of the port path, which sign-off's timer does not credit between a reference pin and a register, and the select's short leg, its window is short whatever the leaf it ends on.
The three update-pin misses at FF are within 2.1 ps and were not mended by an ECO stage.
The flat run reads the update pins 13.9 ps short of setup at SS, because the flat reference is the mean of both levels, which the top's registers lead by about 35 ps at SS.
Only the timing checks (slack, clocks, electrical) of sign-off were run on this layout.
