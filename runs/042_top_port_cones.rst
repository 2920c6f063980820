Top: tag-pipe input cones in SLVT, padding by leg
==================================================

Run 071 left ``tp_flush_ready`` 49.3 ps short of hold at FF and the update pins failing the clocks check on the top of 3cfe49a.
This run starts from the top of run 041 (strip leaves 22 ps apart at FF), which passes the clocks check, and works on the window of the tag-pipe inputs.

Cause
-----

The window of a tag-pipe input between setup at SS and hold at FF was read from sign-off's own sessions on the layout of run 071 (``tp_flush_ready[35]``).

.. code-block:: text

   hold FF   skid_valid_q  -49.3  pad BUFx2 -> OR4x1_R rise 9.3 ps -> INVx1_R
   setup SS  skid_valid_q  +71.5  pad BUFx2 -> OR4x1_R fall 52.3 ps -> INVx1_R
   hold FF   head_data_q   -25.8  OR2x4 -> AO32x1_L (A1)
   setup SS  head_data_q   +40.9  OR2x4 -> INVx3 -> AO32x1_L (B2)
   library setup of SDFHx1_R at SS 33.5 ps

Three things ate the window.
The gates of the cone were RVT and LVT, whose delay at SS is up to 2.2 times that at FF against about 1.7 times in SLVT, and an RVT OR4x1 falls in 52 ps at SS where it rises in 9 ps at FF.
The capture flops were RVT, which need about 13 ps more setup at SS than SLVT.
The padding script gave one chain to all loads of a net that missed hold, sized by the tightest of them, so the select's long leg (through the inverter) held back the short legs that had room.

Fix
---

After the tree the top now runs the partition's input-cone script on ``tp_upd_valid``, ``tp_upd_data`` and ``tp_flush_ready``: 5,573 of the 5,765 cells between those pins and their registers, the registers included, take their SLVT twins.
The padding script sizes a chain for each load by its own hold need and setup room, loads with the same size share a chain, and a load that its setup keeps short is followed to the next level, where its other legs may have more room.

.. list-table::
   :header-rows: 1

   * - item
     - run 071 (3cfe49a)
     - run 041 (leaves 22 ps apart)
     - this run (843e8ad)
   * - sign-off setup at SS
     - met
     - -6.7 ps (update pins)
     - -3.7 ps (199 update-pin ends, rows 2 and 3)
   * - sign-off hold at SS / TT / FF
     - -58.0 / -52.1 / -49.3 ps
     - -44.5 / -44.4 / -43.4 ps
     - -10.2 / -15.8 / -20.9 ps (516 ends at FF)
   * - clocks check
     - fail (43.3 ps against 35.7 ps)
     - pass
     - pass
   * - electrical check
     - pass
     - pass
     - pass
   * - hold buffers and padding, share of cell area
     - 8.42% (8.20% without the padding chains)
     - 5.14% without the padding chains
     - 9.32% (3,814 hold buffers and 693 padding cells, 349.5 um2)

The earlier shares counted only the repair's buffers; the cell targets now count the padding chains too.

What is left
------------

The hold misses all stand in the strips' rows 0 and 1 and the setup misses in rows 2 and 3.
The tree stage sets every strip branch to the same mean at SS, but after routing sign-off reads the registers of rows 0 and 1 about 16 ps later than those of rows 2 and 3, while the router's own extraction reads 6 ps; the H-tree's nodes down to the leaf buffers agree within 4 ps, so the difference lies in the trees below the leaves.

.. code-block:: text

   branch mean at SS, sign-off's extraction   early   late
   west 0                                     379.6   416.4
   west 2                                     362.0   398.8
   east 0                                     384.7   419.4
   east 2                                     366.5   405.2
   all top registers                          392.9

Four further trials were made and dropped:

* Setting the branches and padding on a global route instead of the placement's estimate: rows stayed 15 ps apart after routing, and the tree's repair put in 7,614 hold buffers (14.9% of the cell area).
* Trimming the strip branches after routing by moving their delay cells to slower thresholds, measured on the router's extraction: it closed the 6 ps that the router sees, sign-off still read 10 ps between the rows, and setup on the update pins went to -7.1 ps.
* Giving the cuts the kit's resistance in ohms on the database: the router already reads the platform's values in kilohms, and every via came out a thousand times too heavy.
* The same trim measured in OpenROAD on its own extraction of the routed DEF, which reproduces sign-off's branch means within 0.1 ps: it set the rows level in sign-off's view ahead of the routed repair, but the repair, on the router's extraction, then saw rows 2 and 3 late and slowed their cones.
  Sign-off read hold -17.4 ps at FF, setup -7.6 ps on ``tp_flush_ready`` in rows 2 and 3, and 10.13% of the cell area in hold buffers and padding.

Sign-off's extraction makes the H-tree's north half (``htree_half_north``, rows 0 and 1 of both columns and strips) 83.0 ps at SS where the router's makes it 70.8 ps; both read the net at 43 fF and 4.7 kohm, but sign-off's gathers its capacitance at a few nodes and the router's spreads it along the wire.
The south half reads 67.6 and 66.4 ps.

Neither the router's extraction nor the tree stage's estimate shows the row difference that sign-off extracts, so the padding and the routed repair aim at the wrong rows.
Only the timing checks of sign-off (slack, clocks, electrical) were run on the layouts of these trials.
