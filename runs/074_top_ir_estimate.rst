Top: supply drop with each partition's current spread over its pins
====================================================================

Sign-off's ir check reads 4.64% on VDD at ``u_part3`` and 4.22% on VSS at ``u_part6`` on the top's layout of 3cfe49a (run 071), against the specification's 2.5% of the 0.7 V supply.
Its solver draws each partition's whole current at one point in the middle of each M6 supply pin, and 29.9 mV of the 32.5 mV on VDD is that current running about 4 um along the 0.288 um pin to the nearest M7 strap (run 060).
A partition's cells draw their current along the whole pin, which the top's M7 crosses every 10.8 um a net, so that figure describes the solver's model of a block and not the grid.
The check stands open in the pending list for that reason, and the router's estimate of run 060, which spreads a block's current over the vias on its pins, was made by hand.

The estimate is now ``scripts/top_ir_estimate.tcl``, run by ``make ir-estimate`` in the router at 4 threads.
It loads the top's final database, in which each partition is its abstract view, and sets every metal and via layer to the sheet and cut resistances that sign-off takes from the platform (M8, M9, V9 and Pad, for which the platform has none, take the values of M7 and V8).
Each partition draws ``macro_mw.pst_partition`` of the sign-off settings (170.27 mW), and the top's own cells draw the powers of sign-off's power run on the same layout (its instance table, 18.02 mW over 234,940 cells, with that run's activity).
Each net is fed at the bump points of ``[power] sources`` (1,080 on VDD, 960 on VSS), which the script writes into a source file for the solver, with each source a 1.6 um square at a strap crossing.
The target fails when a net reads over 2.5%, and also when a file is missing, a line of a sources array, the power table or the solver's voltage file can't be parsed, the layout has an instance without power, the solver stops or its report has no worst-case figure.

Results
-------

.. code-block:: text

   power: 8 blocks 1362.16 mW, 234940 cells 18.02 mW
   PASS drop/VDD     1.54 % (at most 2.5), 10.8 mV, worst pin 10.8 mV at u_part7 VDD (220.3380, 112.4370), fed at 1080 points
   PASS drop/VSS     1.47 % (at most 2.5), 10.3 mV, worst pin 10.3 mV at u_part6 VSS (220.3380, 306.4530), fed at 960 points
   top ir estimate: 0 failed

.. list-table::
   :header-rows: 1

   * - estimate
     - VDD
     - VSS
     - worst instance
   * - sign-off's ir check, point load (run 071)
     - 4.64%, 32.5 mV
     - 4.22%, 29.5 mV
     - ``u_part3``, ``u_part6``
   * - router, by hand on the layout of 77f25d1 (run 060)
     - 1.56%, 10.9 mV
     - 1.43%, 10.0 mV
     - not recorded
   * - ``make ir-estimate`` on the layout of 3cfe49a
     - 1.54%, 10.8 mV
     - 1.47%, 10.3 mV
     - ``u_part7``, ``u_part6``

The target took 3.6 s of wall time.
The solver gives a block's pin one voltage and places it at the block's centre, so the worst point is named by its partition and not by a node on the pin.
The worst VDD partition is ``u_part7`` in the east column here, and ``u_part3`` in the west column under the point load.
With each source 0.8 um or 3.2 um instead of 1.6 um, the drop reads 1.56% or 1.51% on VDD and 1.49% or 1.45% on VSS.

Bad input
---------

``make ir-estimate-refuses`` runs the script on two test inputs and passes only if both fail.
With each net fed at the twelve crossings under the one bump nearest the die's centre (``tests/cases/top_ir_single_bump.toml``), both nets fail far over the limit, which also shows that the M9 pin shapes of the layout do not feed the net once sources are given.
Settings with no feed points (``tests/cases/top_ir_no_sources.toml``) stop the run before the solver.

.. code-block:: text

   FAIL drop/VDD     197.67 % (at most 2.5), 1383.7 mV, worst pin 1383.7 mV at u_part7 VDD (220.3380, 112.4370), fed at 12 points
   FAIL drop/VSS     220.00 % (at most 2.5), 1540.0 mV, worst pin 1537.6 mV at u_part4 VSS (220.3380, 695.2530), fed at 12 points
   FAIL input        no sources.VDD in tests/cases/top_ir_no_sources.toml

A missing power table and a missing database were also seen to fail the target, with ``FAIL input`` and exit status 2 from make.

Sign-off's check again
----------------------

Sign-off's ir check was run again with sign-off 1.6d on the same layout (``--only ir``, 771 s), and still draws each partition's current at one point of each pin.

.. code-block:: text

   OPEN  ir           0 of 2 items passed, 771 s
           fail drop/VDD: 4.6413 % (at most 2.5), 32.5 mV at u_part3 (77.526, 112.437)
           fail drop/VSS: 4.2197 % (at most 2.5), 29.5 mV at u_part6 (220.338, 306.453)

Unchecked
---------

This is an estimate with the router's solver and not a sign-off figure, and sign-off's ir check stays open on its pending rows.
How the solver spreads a block's current over its pin vias was not inspected beyond the figures above.
The drop inside each partition comes on top of these figures: the partition's own sign-off reads 0.490% on VDD and 0.482% on VSS (run 070), which summed gives 2.03% and 1.95% from bump to partition cell.
The partition's power is run 031's 170.27 mW, while run 070 read 169.0 mW on the partition with the slices, so the partitions' share of the drop is about 0.7% high.
The macros' power inside the partition is what their Liberty views give, and the top cells' power comes from an activity run without cell delays.
Current density, dynamic drop and the bumps' own resistance are not covered, and the check is not part of the CI steps.
