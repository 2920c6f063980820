Top: sign-off run on the layout of da99a0c, without DRC
========================================================

The sign-off command ran on the top's layout of da99a0c with every check but ``drc`` (``--only``, 5 cores), in 44 minutes, beside the partition's whole run (027) and a CI run.
DRC takes about 2.6 hours at the top and was left out for time; its last result is run 024's pass on the layout of b73c2e6.
The run ends in SIGNOFF PARTIAL: 26 checks passed, slack and levels are open (both listed in ``signoff/pending``), and drc and record did not run.

.. code-block:: text

   OPEN  slack        36 of 42 items passed, 234 s
   PASS  electrical   13 of 13 items passed, 234 s
   PASS  rtl          6 of 6 items passed, 267 s
   PASS  equiv        6 of 6 items passed, 716 s
   PASS  mutants      2 of 2 items passed, 2438 s
   PASS  ir           2 of 2 items passed, 2611 s
   OPEN  levels       0 of 1 items passed, 0 s
   SIGNOFF PARTIAL kaikoura_pst (not signed off): 26 passed; open: slack, levels; not applicable: frozen, antenna, rebuilt, faults; not run: drc, record

.. list-table::
   :header-rows: 1

   * - item
     - run 024 (b73c2e6)
     - run 028 (da99a0c)
   * - setup, worst over modes and corners
     - 7.7 ps
     - 2.6 ps
   * - hold at SS, TT, FF
     - -24.9, -46.3, -62.0 ps
     - -34.1, -52.2, -67.1 ps
   * - inputs without a buffer at the pin
     - 1 (``s_axi_awaddr[3]``)
     - 0
   * - equivalence and RTL checks
     - fail on ``u_part0/scan_in`` (tool rows)
     - pass
   * - mutants caught
     - 27 of 30, 16 of 20
     - 26 of 30, 16 of 20
   * - IR drop, VDD and VSS
     - passing
     - 0.56% and 0.53% (2.5% allowed)
   * - power (workload, TT)
     - not read
     - 3.48 mW (the top's own cells)

The equivalence and RTL checks pass because the spine's scan flops now join chain 0 after partition 3 (9a9d202), so scan insertion rewires no partition pin; the two ``tool:`` rows are gone.
The port check passes because the shared port-buffer script fills the inputs that the stock port buffering skipped.
Hold still fails on ``tp_flush_ready`` into the partitions' views at every corner, for the reasons in run 026.
``levels`` fails because no passing run of the partition judges its GDS.
