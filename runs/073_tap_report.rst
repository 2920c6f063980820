Top: H-tree tap report on the final layout
==========================================

``make top-taps TAP_STAGE=6_final`` reads the clock arrival at each partition's clock pin on the top's final database, with the router's extraction of that stage, at both corners.
The H-tree is built by ``flow/scripts/htree.tcl``; the report is written by ``flow/scripts/htree_report.tcl``.
On the final layout of 9a654e3 the eight tap arrivals lie within 4.7 ps of each other at SS and 3.7 ps at FF, against the specification's 20 ps at SS (4.1 and 3.2 ps at a6b0a68, 1.9 and 1.2 ps at 3cfe49a).

.. code-block:: text

   tap          slow_early    slow_late   fast_early    fast_late
   u_part0           186.8        214.2        135.8        155.2
   u_part1           187.6        215.1        136.6        156.1
   u_part2           183.8        210.9        133.3        152.5
   u_part3           183.7        210.7        133.2        152.3
   u_part4           186.6        214.0        135.6        155.0
   u_part5           187.7        215.2        136.6        156.2
   u_part6           183.6        210.6        133.1        152.1
   u_part7           183.5        210.5        133.0        152.1
   spread slow 4.7 mean 212.6
   spread fast 3.7 mean 134.6

The report loads both corners in one session.
Its slow figures agree with ``make clock-targets``, which loads one corner a session; its fast figures were not cross-checked in a session of their own.

Sign-off's extraction reads the H-tree's north half slower than the router's does (runs/042, runs/043).
``make signoff-taps`` times the same taps in OpenROAD on the layout and the SS parasitics of the top's sign-off run (``scripts/signoff_taps.tcl``), and it must fail a tighter bound and a missing run (``make signoff-taps-refuses``).
On the layout of 9a654e3 and the parasitics of run 078 the taps arrive within 12.5 ps of each other at SS (late arrivals, 212.4 to 224.9 ps), the taps of rows 0 and 1 being the later ones, as on a6b0a68 (12.5 ps, 209.6 to 222.1 ps); read the same way by hand, they lay 10.9 ps apart at FF at a6b0a68, 11.5 ps apart at SS at 3cfe49a and, before the trunks were spaced, 20.4 ps.

.. code-block:: text

   tap u_part0 194.3 222.4
   tap u_part1 196.5 224.8
   tap u_part2 186.2 213.4
   tap u_part3 185.4 212.6
   tap u_part4 194.1 222.2
   tap u_part5 196.6 224.9
   tap u_part6 185.9 213.2
   tap u_part7 185.2 212.4
   PASS taps SS: spread 12.5 ps of late arrivals (at most 20)
