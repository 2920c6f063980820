Top: select drivers, references by corner and a repair on sign-off's parasitics
===============================================================================

Three changes to the top, measured together on one rebuild of the top from placement (the partition unchanged, layout of 98170f6).
Sign-off was run with ``--only slack,clocks,electrical`` and ``--only slack,electrical`` on these layouts, not whole; flat timing (``make flat``) was run on each.

Update slices' select drivers (e3b2799)
---------------------------------------

Cause: flat timing of a6b0a68 read ``upd_data`` 227.7 ps after the mean at SS against the partition's 215 ps budget.
The update slice's held-valid register, an x1 scan flop, drove the sixteen entry selects, partly through one INVx1; at SS their edges took 135 and 109 ps.
The top times these pins against the partition's timing view, which leaves them over 100 ps of slack, so no repair looked at them.

Fix: ``flow/scripts/top_select_drivers.tcl`` sizes the 64 held-valid registers and the 64 inverters they drive to x4, in their own threshold, ahead of the placement's repair.

Result with this change alone (sign-off ``--only slack,clocks,electrical``, flat timing): the ``upd_data`` row is confirmed at 210.9 ps; sign-off setup at SS is met (+1.9 ps), hold -3.5 / -8.2 / -13.9 ps at SS / TT / FF (644 ends at FF); clocks and electrical pass.
This is the second attempt on the row; the first (SLVT on the update outputs, run 043) was dropped.

References by corner (0a50cf9)
------------------------------

Cause: sign-off times each corner in a session of its own, and the constraints take as reference the register nearest that corner's mean arrival.
The flow's session has both corners, and the one register nearest both means stood 4 ps from the slow mean and 10 ps from the fast one; the flow read hold on ``tp_flush_ready`` 9 ps short of sign-off (-25.4 against -13.8 ps on the same layout and parasitics).
Fix: after the tree ``flow/kaikoura_pst/layout.sdc`` sets each port budget again, its maximum against the register nearest the slow mean and its minimum against the one nearest the fast mean.
On the same layout and parasitics the flow then read -16.3 ps at FF against sign-off's -13.8, and -0.7 ps setup at SS against -0.8.

Repair on sign-off's parasitics (5a9272f)
-----------------------------------------

Cause: the routed repair extracts with the router's own engine, which reads the clock tree 6 to 12 ps faster than the open extractor that sign-off runs (register mean 381.8 against 387.6 ps at SS on the layout of a6b0a68; the spine 386.3 against 398.3), and its resistance limit did not change that (-max_res 0, 200 and 1,000 read within 1 ps).
The router's repair could not pad the ready cones, whose nets the tree stage holds, and on a SPEF read in its session its hold and setup repairs were taken back.

Fix: after the routed repair, ``flow/scripts/routed_eco.tcl`` runs up to three rounds: write the layout as DEF, extract it in OpenROAD with the kit's rules and the platform's cut resistances in ohms (``flow/scripts/extract_routed.tcl``; its SPEF of the layout of a6b0a68 equals sign-off's on the H-tree's north half, 40.99 fF and 4,848 ohm), read the constraints again on it, pad the ``tp_flush_ready`` legs by their own hold need and setup room (the tree stage's procedure, now ``flow/scripts/top_padding.tcl``, with 4 ps of setup kept and eight levels), and route the changes.

.. code-block:: text

   flow's reading on sign-off's parasitics (log of the layout of 004888b)
   round 1 before: slow setup 1.9 hold -2.4 fast setup 102.4 hold -16.3
   round 1: 114 padding chains
   round 2 before: slow setup 0.7 hold 13.9 fast setup 101.2 hold -10.1
   round 2: 24 padding chains
   round 3 before: slow setup 0.9 hold 13.9 fast setup 101.1 hold -10.1
   round 3: 10 padding chains
   final:          slow setup 0.6 hold 13.9 fast setup 101.2 hold -10.1

The flow's final reading (setup +0.6 ps at SS, hold -10.1 ps at FF) stands within 1.5 ps of sign-off's (+2.1 and -10.0 ps).
Before the rounds read the constraints again on these parasitics, the references stayed those chosen on the router's parasitics, and the flow read setup at -5.7 ps; that build padded 104, 12 and 1 chains and gave sign-off the same slack figures.

Results
-------

.. list-table::
   :header-rows: 1

   * - item
     - run 077 (a6b0a68)
     - select drivers alone
     - all three (5a9272f)
   * - sign-off setup at SS
     - -0.8 ps (25 ends)
     - +1.9 ps
     - +2.1 ps
   * - sign-off hold at SS / TT / FF
     - -3.6 / -11.2 / -13.8 ps (296 ends at FF)
     - -3.5 / -8.2 / -13.9 ps (644 ends at FF)
     - +3.6 / -3.0 / -10.0 ps (32 ends at FF, 4 at TT)
   * - clocks, electrical
     - pass, pass
     - pass, pass
     - not run, pass (clocks passed on the build before the constraints were read again in each round)
   * - flat ``upd_data`` input, max at SS
     - 227.7 ps against 215 (not confirmed)
     - 210.9 ps (confirmed)
     - 211.1 ps (confirmed)
   * - flat setup at SS, hold at FF (func / shift)
     - -23.4, -10.5 / -13.8 ps
     - -27.4, -17.0 / -22.7 ps
     - -38.1, -14.2 / -26.6 ps

The remaining hold misses are ``tp_flush_ready`` into the flush slices' ``skid_valid_q`` through an OR4x1 in LVT; on the build before the constraints were read again in each round, the padded leg kept 18.6 ps of setup there, under one pad cell's 19 ps at SS (not read again on the final build).
The flat setup and hold rows grew: flat timing counts from the mean of both levels, which the strips' early leaf leads, and the new padding lengthens the ready paths.
The whole sign-off run of these layouts (DRC, LVS, routing and the rest) was not made in this session; the README's verdicts stay those of runs 076 and 077.

Found by the fresh-clone CI run at bb53f58
------------------------------------------

* ``make clock-targets``: skew across both levels at SS 121.2 ps (late 354.9 to 476.1 ps) against at most 120 ps, 93.5 ps at a6b0a68; the top's earliest registers now come about 25 ps earlier, and the cause is not yet traced. Fast corner 97.2 ps, insertion 476.1 ps at SS (bound 646). Listed as ``targets_kaikoura_pst_skew_slow``.
* ``make top-check`` (the flow check, which times the router's own extraction): setup -9.5 ps at SS, hold +11.6 / -12.2 ps at SS / FF, where sign-off reads +2.1 ps setup and -10.0 ps hold at FF; the setup figure is listed as ``flow_kaikoura_pst_setup``.

Excerpt of sign-off's slack check on the layout of 004888b (``--only slack,electrical``), reasons of the pending rows cut:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 79 s
   FAIL  slack        38 of 43 items passed, 79 s
           fail pending/setup/func/SS: nothing fails under the pending row kaikoura_pst:slack:setup/func/SS: remove the row
           fail hold/func/TT: -0.003013 ns (at least 0), tp_flush_ready[42] to g_stage[42].u_stage.u_flush_skid.skid_valid_q$_DFF_P_/D; 4 of 11964 endpoints miss, by 0.006448 ns in all
           fail hold/func/FF: -0.009977 ns (at least 0), tp_flush_ready[42] to g_stage[42].u_stage.u_flush_skid.skid_valid_q$_DFF_P_/D; 32 of 11964 endpoints miss, by 0.09321 ns in all
           fail hold/shift/TT: -0.003013 ns (at least 0), tp_flush_ready[42] to g_stage[42].u_stage.u_flush_skid.skid_valid_q$_DFF_P_/D; 4 of 11972 endpoints miss, by 0.006448 ns in all
           fail hold/shift/FF: -0.010916 ns (at least 0), tp_flush_ready[42] to g_stage[42].u_stage.u_flush_skid.skid_valid_q$_DFF_P_/D; 38 of 11972 endpoints miss, by 0.1267 ns in all
