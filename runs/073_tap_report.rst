Top: H-tree tap report on the final layout
==========================================

``make top-taps TAP_STAGE=6_final`` reads the clock arrival at each partition's clock pin on the top's final database of 3cfe49a, with the extraction of that stage, at both corners.
The H-tree is built by ``flow/scripts/htree.tcl``; the report is written by ``flow/scripts/htree_report.tcl``.
The eight tap arrivals lie within 1.9 ps of each other at SS and 1.2 ps at FF, against the specification's 20 ps at SS (9.9 and 7.9 ps at f8fa628).

.. code-block:: text

   tap          slow_early    slow_late   fast_early    fast_late
   u_part0           188.2        215.6        135.9        155.2
   u_part1           188.9        216.4        136.6        156.0
   u_part2           188.1        215.5        136.3        155.7
   u_part3           187.4        214.7        135.6        154.9
   u_part4           188.0        215.3        135.7        155.0
   u_part5           188.8        216.3        136.5        155.9
   u_part6           187.9        215.2        136.0        155.4
   u_part7           187.2        214.5        135.4        154.7
   spread slow 1.9 mean 215.4
   spread fast 1.2 mean 136.0

The report loads both corners in one session.
Its slow figures agree with ``make clock-targets``, which loads one corner a session (the partitions' clock pins at 214.5 to 216.4 ps late at SS); its fast figures were not cross-checked in a session of their own.
