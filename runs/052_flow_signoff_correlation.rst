Partition: the flow check's timing against sign-off's
======================================================

On the layout of f8fa628 the flow check (``make part-check``) read hold -16.2 ps at FF and sign-off -19.4 ps.
The two figures looked close, but they came from different paths: the flow check's worst end was ``flush_valid[6]`` against the old output minimum of -25 ps, and sign-off's was ``flush_ready[5]`` into ``head_data_q[4]``.
The layout of f8fa628 was rebuilt for this record at 77f25d1 (same figures as the committed layout: flow check -6.1 and -16.2 ps) and timed in probe sessions with the sign-off constraints, one corner or both, beside a sign-off run of the timing checks alone.

Cause
-----

The flow check extracts the routed layout in its session and times it without reading the result back.
The router's extraction reaches its timer only through a SPEF that is written and read again, as the routed repair and the final report do, so the flow check timed every net without wire parasitics.
With no wires the clock tree is far faster, and the budgets, which count from the mean clock arrival, move with it.

.. list-table::
   :header-rows: 1

   * - timing of the f8fa628 layout
     - mean clock arrival at FF
     - ``flush_ready[5]`` to ``head_data_q[4]`` at FF
     - worst hold at FF
     - worst hold at SS
     - worst setup at SS
   * - flow check, extraction not read
     - 84.0 ps
     - -1.2 ps
     - -16.2 ps
     - -6.1 ps
     - +5.4 ps
   * - the flow's timer on the flow's SPEF
     - 146.8 ps
     - -21.2 ps
     - -21.3 ps
     - -10.4 ps
     - -1.5 ps
   * - the flow's timer on sign-off's SPEF
     - 147.1 ps
     - -22.1 ps
     -
     -
     -
   * - sign-off
     -
     - -19.4 ps
     - -19.4 ps
     - -7.8 ps
     - +0.3 ps

Reading the constraints before or after the parasitics, and loading one corner or both, changed none of these figures by more than 0.01 ps.
The two extractions agree to about 1 ps on this path, and the rest, 2.7 ps, is the timers' own delay calculation, with the flow on the pessimistic side.

What stays open
---------------

The fix belongs in the flow check's script: write the extraction to a SPEF and read it back (or read the final stage's own SPEF) before any timing is read.
That script is shared by both levels and was not changed here, so ``make part-check`` still times the partition without wires and its hold row stays in ``signoff/pending`` with this cause.
On the final layout of this change (run 051) the flow check reads setup +18.5 and +75.1 ps and hold -9.4 and -12.3 ps at SS and FF.
The flow's timer on its own SPEF reads setup +7.9 ps at SS and hold +22.7 and +3.2 ps at SS and FF, and sign-off +10.6 ps, +19.6 ps and +3.5 ps, so the flow's own figures lie within 3.1 ps of sign-off's (pessimistic for setup and for hold at FF, optimistic for hold at SS).
