Partition: first whole sign-off run
===================================

The sign-off command ran whole on the partition's routed layout of e129015, with the repository at e4bc57e (8 cores, 66 minutes).
It passed 22 checks, among them LVS, DRC, crossings, clocks, constraints, equivalence, bench and coverage, and failed six.

.. code-block:: text

   FAIL  electrical   12 of 13 items passed, 882 s
   FAIL  slack        29 of 37 items passed, 894 s
   FAIL  gatesim      0 of 16 items passed, 2850 s
   FAIL  mutants      0 of 2 items passed, 3206 s
   FAIL  ir           0 of 2 items passed, 3958 s
   ERROR record       0 of 1 items passed, 0 s
   SIGNOFF FAIL pst_partition (not signed off): 22 passed; failed: mutants, gatesim, ir, slack, electrical, record

Causes and what followed
------------------------

``electrical`` found 20 inputs that meet logic with no buffer at the pin (``flush_ready``, nine ``hop_in`` bits, two ``upd_valid`` bits and ``scan_en``), because the flow left the ports unbuffered.
Every input but the clock now gets a buffer at its pin in the placement hook (1755eb2).

``slack`` failed setup at SS by 17.4 ps (``upd_data[14]`` into a port register, behind three hold buffers) and hold at every corner by up to 49.2 ps (``flush_ready[2]`` into a skid-buffer flop).
The reference register of the port budgets sat 53 ps late against the port register's early arrival at SS, which is the on-chip variation of a 300 ps tree.
The clock trees of both levels are now SLVT (1aa7586), the clock enters on the west edge (4c383d3), and the tag-pipe budgets were re-derived from the flat run 020 (c9121cc).
The pending rows used the corner names of the flow (``slow``), while the command names its items ``setup/func/SS``, so one row matched nothing.

``gatesim`` failed every run from a random start: the testbench allowed the stretched ``axi_clk_out`` period only within 4 cycles of an ``rst_n`` edge, while the reset synchronisers put it up to 6 cycles after the rising edge (mended in the testbench at 05f338b).
``mutants`` caught 19 of 30 (at least 26 are needed) and some control mutants survived, in the bank's enables, the walk freeze and the way search; the testbench work on them is recorded with its commits.
``ir`` read 1.19% on VDD and 1.20% on VSS against 0.5%, at the macros' clock buffers beside the macros, where the M1 and M2 rails reach an M5 strap pair only every 5.4 um; the M5 pitch is now 2.7 um.
``record`` needs a run with ``--record`` and its row in ``runs/signoff.csv``.

Not checked by this run: the top level, and flat timing (run 020).
