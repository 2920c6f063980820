Top: whole sign-off run on the layout of f8fa628
================================================

The sign-off command ran whole on the top's layout, built at e588f37 on the partition views of f8fa628 (the top's own scripts are those of da99a0c), with ``--record`` and 6 cores, in 122 minutes, beside the partition's run (031) and a CI run.
DRC ran this time (2 hours of the run), so the top's final layout has a sign-off DRC result again; run 028 had left it out.

It passed 27 checks and left slack (hold only) and levels open; nothing failed.

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 139 s
   OPEN  slack        36 of 42 items passed, 139 s
           fail hold/func/SS: -0.016773 ns (at least 0), tp_flush_ready[8] to u_part1/flush_ready[0]; 18 of 3047 endpoints miss, by 0.2201 ns in all
           fail hold/func/TT: -0.046039 ns (at least 0), tp_flush_ready[13] to u_part1/flush_ready[5]; 657 of 3047 endpoints miss, by 8.353 ns in all
           fail hold/func/FF: -0.06844 ns (at least 0), tp_flush_ready[13] to u_part1/flush_ready[5]; 1152 of 3047 endpoints miss, by 37.61 ns in all
   PASS  ir           2 of 2 items passed, 2224 s
   PASS  mutants      2 of 2 items passed, 3184 s
   PASS  drc          3 of 3 items passed, 7353 s
   OPEN  levels       0 of 1 items passed, 0 s
           fail pst_partition: no run of its own has judged this GDS; see 'signoff help levels'
   SIGNOFF OPEN kaikoura_pst (not signed off): 27 passed; open: slack, levels; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - item
     - run 028 (da99a0c, no DRC)
     - run 032 (f8fa628 views)
   * - setup, worst over modes and corners
     - +2.6 ps
     - +9.0 ps
   * - hold at SS, TT, FF
     - -34.1, -52.2, -67.1 ps
     - -16.8, -46.0, -68.4 ps (18, 657 and 1152 endpoints in func)
   * - IR drop, VDD and VSS
     - 0.56% and 0.53%
     - 0.515% and 0.497% (2.5% allowed), fed from the 39 and 42 M9 pin shapes
   * - mutants caught
     - 26 of 30, 16 of 20
     - 26 of 30, 16 of 20
   * - coverage (lines, branches)
     - 100%, 100%
     - 100% of 521 lines, 100% of 199 branches
   * - DRC
     - not run
     - pass (486 of 2430 windows, as the command draws them)
   * - power (TT)
     - 3.48 mW
     - 3.64 mW
   * - verdict
     - PARTIAL, 26 passed
     - OPEN, 27 passed

The hold misses are the tag-pipe window that run 026 describes: the partitions' port registers come later against the spine's registers at FF than at SS, and the top's inputs are held against 0 ps outside.
Hold at SS improved by 17 ps, since the partition now pads ``flush_ready`` further inside (run 030); at FF the window is as short as before.
The levels check stays open because the partition's own run (031) ends in SIGNOFF OPEN, not PASS.
