Partition: tag-pipe port paths in SLVT, and the port leaves' buffer threshold
==============================================================================

Run 027 left the partition's tag-pipe ports short: setup -7.0 ps at SS on ``upd_data`` into the port registers behind their hold padding, and hold -23.0 ps at SS and -24.7 ps at FF on ``flush_ready`` into the skid buffers.
Each trial below was taken through the whole partition flow (floorplan to the final database, about 11 minutes on 4 threads) in the repository, and timed one corner at a time with the sign-off constraints, the sign-off command's Liberty set and the flow's extracted parasitics, by a probe session of the same kind as run 026's.

For each tag-pipe port bit the probe takes the worst setup slack at SS and the worst hold slack at SS and at FF over its ends.
A port's window is its setup slack at SS plus 1.6 times its worst hold slack: 1.6 is about what an SLVT buffer's delay grows from FF to SS (2.1 to 1.9 for RVT padding).
A port with a negative window cannot be closed by padding at its pins alone.

Diagnosis
---------

Read on run 027's paths:

- The capturing scan flops were mostly RVT (``SDFHx1_ASAP7_75t_R``): 35 ps of setup at SS against 20 ps for the SLVT twin, with the same hold to within 1 ps.
  The timing repair sizes the cells that drive a path, never its capturing register, so it never took that.
- The hold padding on ``upd_data`` was RVT buffers, whose delay at SS is 1.9 times that at FF.
- ``flush_ready`` reaches each skid flop by two branches of the logic that synthesis made from the skid buffer's select: its setup at SS runs through the enable term (an ``OR2x6`` driving sixteen loads, 39 ps on its falling edge), its hold at FF through a ``NOR2`` and an ``AO32``.
  Padding at the flop's pin delays both, so each end's window is the branches' difference as well as the clock's.

Trials
------

.. list-table::
   :header-rows: 1

   * - layout
     - routed repair ends at (setup, hold)
     - ports with a negative window
     - worst window: ``flush_ready``; every other port
     - kept
   * - da99a0c (run 027's layout, sign-off parasitics)
     - -7.2 ps, -24.3 ps
     - 86 of 280
     - -31.5 ps; -12.4 ps (``upd_data``)
     - replaced
   * - every cell between a tag-pipe port and its register, and the register, in SLVT after the tree and again before the routed repair; routed padding in SLVT buffers only
     - +1.8 ps, -30.1 ps (every round undone: each cost setup that was met)
     - 8
     - -22.6 ps; +11.0 ps
     - in part
   * - the same, with the routed repair keeping 4 ps of setup in hand (f8fa628)
     - -1.4 ps, -21.2 ps (two rounds kept)
     - 6
     - -31.3 ps; +5.3 ps (``upd_ready``)
     - yes
   * - the same, with the port leaves' own clock buffers in RVT
     - +0.8 ps, -32.5 ps
     - 8
     - -39.2 ps; +3.1 ps
     - no

The SLVT swap touched 745 cells after the tree (428 changed) and 1,208 before the routed repair (368 changed).
It turned every tag-pipe port but ``flush_ready`` to a positive window, from 86 negative port bits to 6.

With RVT buffers the port leaves hung from earlier branch points and came within 1 ps of the mean at SS in placement (against up to 27 ps late with SLVT), but ``flush_ready`` of pipe 3 lost 32 ps of hold at SS, so the trial was dropped.

What stays open
---------------

Per end, after the kept trial, the skid buffers of pipe 5 keep windows of -7 to -12 ps (``head_data_q[8]``: setup 4.5 ps at SS, hold -10.5 ps at FF).
Padding only the short branch (before the ``AO32``) would gain about 7 ps there: its setup slack through that pin is 11.3 ps against 4.5 ps at the flop.
Non-scan skid flops, whose setup at SS is 8 ps, would close it, but the requirements ask for full scan, so they are not used.
The sign-off timing of this layout (run 031) met setup at every corner and read hold -7.8 ps at SS, -14.2 ps at TT and -19.4 ps at FF on ``flush_ready``; that miss stands in ``signoff/pending``.
