Top: H-tree tap report on the final layout
==========================================

``make top-taps TAP_STAGE=6_final`` reads the clock arrival at each partition's clock pin on the top's final database, with the router's extraction of that stage, at both corners.
The H-tree is built by ``flow/scripts/htree.tcl``; the report is written by ``flow/scripts/htree_report.tcl``.
On the final layout of a6b0a68 the eight tap arrivals lie within 4.1 ps of each other at SS and 3.2 ps at FF, against the specification's 20 ps at SS (1.9 and 1.2 ps at 3cfe49a).

.. code-block:: text

   tap          slow_early    slow_late   fast_early    fast_late
   u_part0           184.1        211.2        133.8        153.0
   u_part1           184.8        212.1        134.5        153.8
   u_part2           181.9        208.8        132.0        151.0
   u_part3           181.3        208.2        131.5        150.4
   u_part4           183.9        211.0        133.6        152.7
   u_part5           184.7        211.9        134.4        153.7
   u_part6           181.7        208.5        131.8        150.7
   u_part7           181.2        207.9        131.3        150.2
   spread slow 4.1 mean 209.9
   spread fast 3.2 mean 132.8

The report loads both corners in one session.
Its slow figures agree with ``make clock-targets``, which loads one corner a session; its fast figures were not cross-checked in a session of their own.

Sign-off's extraction reads the H-tree's north half slower than the router's does (runs/042, runs/043).
``make signoff-taps`` times the same taps in OpenROAD on the layout and the SS parasitics of the top's sign-off run (``scripts/signoff_taps.tcl``), and it must fail a tighter bound and a missing run (``make signoff-taps-refuses``).
On this layout the taps arrive within 12.5 ps of each other at SS (late arrivals, 209.6 to 222.1 ps), the taps of rows 0 and 1 being the later ones; read the same way by hand, they lay 10.9 ps apart at FF, 11.5 ps apart at SS at 3cfe49a and, before the trunks were spaced, 20.4 ps.

.. code-block:: text

   tap u_part0 192.8 220.8
   tap u_part1 193.9 222.1
   tap u_part2 183.6 210.7
   tap u_part3 182.8 209.8
   tap u_part4 192.7 220.7
   tap u_part5 193.8 222.0
   tap u_part6 183.4 210.4
   tap u_part7 182.7 209.6
   PASS taps SS: spread 12.5 ps of late arrivals (at most 20)
