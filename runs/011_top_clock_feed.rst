Top level with the shift bound, the partition's mean and a wide clock feed
==========================================================================

This run carries the fixes of the previous record, with the same partition views.
Setup at global route improved from -109.7 to -47.2 ps at SS, the taps arrive 76 ps earlier, and their spread fell from 15.9 to 10.6 ps.
Hold is worse, at -37.4 ps at SS and -31.1 ps at FF, for the reason given below.

.. code-block:: text

   stage 5_1_grt
   wns slow setup -47.2 hold -37.4
   tns slow setup -25658.0 hold -1208.0
   wns fast setup 646.5 hold -31.1
   worst -47.2 7 clk tp_flush_data[149]
   spread slow 10.6 mean 308.3
   spread fast 7.4 mean 178.4
   spine slow registers 594.5 taps 308.3 difference 286.2 aim 295.0
   insertion slow spine 544.4 to 853.7, both levels 428.3 to 853.7, skew 425.3
   insertion fast spine 324.6 to 513.6, both levels 264.5 to 513.6, skew 249.1

The clock now reaches the root at 117 ps (late, SS) instead of 182 ps.
The root stage takes 79 ps, the half stage 60 ps and the row and tap stages 58 ps.
The north taps still arrive 9 to 10 ps after the south ones, because the north half's trunk jogs between neighbouring M7 columns six times in the spine's crowded column, against twice in the south.

Remaining failures
------------------

Every failing setup endpoint is a tag-pipe port, and no path has logic at the top beyond the port buffer.
A ``flush_data`` output leaves the partition 507 ps after its clock pin (its view's arc), where the partition's budget of 545 ps outside leaves it 443 ps behind the pin (295 ps of mean arrival plus 148 ps).
The inputs fail hold at FF and ``flush_ready`` also at SS, by up to 31 and 37 ps.
The partition's own run misses the same ports by 34 to 53 ps of setup and 42 to 56 ps of hold at its clock-tree stage, so the top's window at these pins is the partition's window, shifted by the top's port buffer and the OCV on the unshared clock.
Hold repair at the top found the setup side of the same paths with no slack to give (about 440 endpoints took setup slack that setup repair could not win back), and took its buffers out again.
These paths close in the partition, against its own port budgets.

What failed
-----------

The first attempt at the shift bound used a multicycle path of 14 core cycles for setup and 13 for hold.
Where ``axi_clk`` captures, setup counts in its 1,428 ps cycles while hold counts in the launching ``clk`` cycles, so hold moved 13 cycles late and read -9,455 ps.
A 10 ns maximum delay to the same endpoints replaced it, and hold stays on the launching edge.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure (global route)
     - before
     - after
   * - setup WNS at SS
     - -109.7 ps
     - -47.2 ps
   * - setup TNS at SS
     - -99,118 ps
     - -25,658 ps
   * - hold WNS at SS / FF
     - +51.8 / -16.0 ps
     - -37.4 / -31.1 ps
   * - tap arrival at SS, late mean
     - 384.7 ps
     - 308.3 ps
   * - tap spread at SS / FF
     - 15.9 / 11.5 ps
     - 10.6 / 7.4 ps
   * - spine registers behind the taps at SS (aim)
     - 337.5 ps (350)
     - 286.2 ps (295)
   * - latest register, both levels, at SS
     - about 800 ps
     - 853.7 ps (``axi_clk`` registers)
   * - global-route overflow
     - 0
     - 0
   * - standard-cell area
     - 1,699 um2
     - 1,606 um2

Insertion still misses the 646 ps limit.
The partition's latest register sits 409 ps behind its pin in its view, against 350 ps in the plan, and the taps come 58 ps later than planned.
The ``axi_clk`` registers arrive about 190 ps after the ``clk`` registers, because the divider's gate hangs on a leaf of the spine branch and drives a tree of its own.
The insertion figure counts the partition's macro clock pins (the view's minimum clock-tree path), which the plan leaves out of the skew.
