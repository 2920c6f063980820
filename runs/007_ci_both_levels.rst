Both levels from a clean checkout
=================================

This run is the continuous-integration run of commit e129015, made from a fresh clone with an empty home folder.
It is the first run with the bank fixes of the testbench's review runs and with back-to-back macros eight sites apart, and every figure of the README's table that names e129015 comes from it.
All eleven steps passed but the top's early run, which found no placed DEF because the top's final target does not write one; the step now writes it first (commit after e129015), and the early run then passed.

.. code-block:: text

   PASS  top_bench  (350 s)
   PASS  partition_bench  (299 s)
   PASS  partition_flow  (635 s)
   PASS  top_flow  (158 s)
   PASS  equivalence  (57 s)
   FAIL router drc   3 violations (listed as flow_pst_partition_drc)
   spread slow 9.0 mean 323.7
   insertion slow spine 564.1 to 658.6, both levels 414.5 to 658.6, skew 244.1

Macro gap
---------

The eight-site gap (0.432 um, a multiple of the site and of every track pitch) removed the twelve spacing violations between back-to-back macros that every earlier routed run had left.
Three violations remain at one pin of ``g_bank[6].g_macro[1]`` on M4, whose access runs beside a VDD strap; run 006 met the same kind of fault at another macro.
The pin's access is the next step.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - partition
     - top
   * - cells after synthesis
     - 65,719 (10,498 registers)
     - 2,729 (842 registers)
   * - cells at the end, taps and fill aside
     - 72,161
     - 10,781
   * - placed setup at SS, ideal clocks
     - -13.6 ps
     - -259.0 ps (``u_spine.u_deadline.miss_q``, 18 levels)
   * - final setup at SS, flow check
     - -25.4 ps
     - -8.2 ps
   * - final hold at SS / FF, flow check
     - -27.4 / -24.9 ps
     - -25.7 / -17.4 ps
   * - router violations
     - 3
     - 0
   * - hold buffers
     - 2,038, 1.69% of cell area
     - not measured
   * - SLVT share of cells
     - 8.6%
     - not measured
   * - utilization at the end (cells and macros over the core)
     - 65.0%
     - not applicable

The top's placed setup is far below the -36 ps bound with ideal clocks, on the deadline timer's compare; the same path meets after the tree and its repair, and the final misses are on tag-pipe ports alone.
This is a miss of the trial target at the top and stays open.

Deadline compare (run 008)
--------------------------

The top's placed miss ran from ``u_axi_regs.deadline_q`` through a 32-bit compare of 17 gates to ``u_deadline.miss_q`` (919 ps of arrival against 660 ps required).
The compare is now taken in halves and registered, so ``pf_miss`` rises one cycle later, which the specification states.
At c767a58, with the partition unchanged, the top's placed setup is -23.6 ps (``drain_req_q``), its final setup -15.3 ps and hold -28.0 / -19.3 ps at SS / FF, still on tag-pipe ports.
The eight testbench runs pass and equivalence holds on the new netlist.
Insertion to the latest register rose from 658.6 to 674.0 ps, and the tap spread is 8.3 ps at SS and 7.2 ps at FF.

Early sign-off at f649a81
-------------------------

The sign-off command's early run on each level's placed DEF, from the CI clone:

.. code-block:: text

   pst_partition:  PASS placement 2 of 2, exceptions 3 of 3, constrained 19 of 19, sdc 20 of 20
                   note: only taps were judged, by the rows and by the 69562 of 69562 cells that lie on one
   kaikoura_pst:   PASS sdc 20 of 20 (and placement, exceptions, constrained)
                   figures: timed_endpoints=8460 exceptions=3 excepted_endpoints=20 max_delays_ns=0.714
