Top: whole sign-off run on the final layout
===========================================

The sign-off command ran whole on the top's layout of b73c2e6, with the partitions by their LEF, timing views and GDS, with ``--record`` and 5 cores, in 157 minutes.

.. code-block:: text

   FAIL  structure    5 of 7 items passed, 56 s
   FAIL  electrical   12 of 13 items passed, 138 s
   FAIL  slack        36 of 42 items passed, 138 s
   FAIL  equiv        5 of 6 items passed, 816 s
   PASS  lvs          7 of 7 items passed, 1281 s
   FAIL  rtl          5 of 6 items passed, 1679 s
   PASS  gatesim      16 of 16 items passed, 2016 s
   PASS  ir           2 of 2 items passed, 2647 s
   PASS  mutants      2 of 2 items passed, 4174 s
   PASS  drc          3 of 3 items passed, 9411 s
   FAIL  levels       0 of 1 items passed, 0 s
   SIGNOFF FAIL kaikoura_pst (not signed off): 23 passed; failed: equiv, rtl, structure, slack, electrical, levels; not applicable: frozen, antenna, rebuilt, faults, record

Setup passes in both modes at every corner with the partitions by their views.
Hold fails on ``tp_flush_ready`` into the partitions (-24.9 ps at SS, -46.3 ps at TT, -62.0 ps at FF): the views' hold arcs carry the partition's own miss on the same pins, and the top pads only as far as the setup of the same paths allows; flat timing reads -30.2 ps at FF for these paths (run 025).
``electrical`` found one input, ``s_axi_awaddr[3]``, with no buffer at its pin, whose cause in the top's port buffering is not found yet.
``structure`` failed on the always-OKAY AXI response fields and the unused byte-address bits, which are now allowed with their reasons (665d2f6); the check passes with them in a run of its own.
``equiv`` and ``rtl`` read ``u_part0/scan_in`` as a changed macro input, because scan insertion drives it from the spine's own chain segment, and ``[[inserted]]`` accepts ports only (a try with the pin gave "matches no port of the final netlist"); these rows start with ``tool:`` and the project's own equivalence check stands in.
``levels`` fails because the partition's own run (023) does not pass, as that check requires of a hardened block.
DRC passes on the 486 windows that the command drew of the die's 2,430 (about 2 of its 2.6 hours).
LVS, crossings, clocks, constraints, bench, coverage, gatesim (16 of 16), mutants (passing) and the IR drop (fed from the M9 pin shapes) pass.
