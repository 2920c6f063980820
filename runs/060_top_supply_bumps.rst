Top: supply fed at bumps over the whole die
===========================================

The top's drop was read over its M9 pin shapes.
pdngen made every M9 strap, from the south edge of the die to the north, into a pin shape of its net (39 on VDD and 42 on VSS), and sign-off feeds a net over its block pins when it has no sources, so every M9 strap stood as an ideal supply along its whole length.
The top's run also gave the eight partitions no power at all: each ``u_part`` instance carried 0 W in the drop analysis, and the top's power figure (3.64 mW in run 032) is that of its own cells.
The 0.515% and 0.497% of run 032, which the old grid gives again below, are therefore the drop to an H-tree tap buffer from the top's own 3.3 mW, and not the drop from any supply to the partitions.

The top is now fed from flip-chip bumps over the whole die.
Each rail's 16 um pads form a square array at a pitch of 50 um, and the other rail's array is offset by 25 um in x and y, which gives 11 bump columns and 31 rows 25 um apart, with 90 bumps on VDD and 80 on VSS.
Every column has a band of eight M9 straps of its own net under it, and M8 straps alternate between the nets every 3.125 um, so that every pad covers six M9 straps and two M8 straps of its own net.
M7, the partitions' connections through it and the cut pitches of V6 and V8 are unchanged.
``scripts/top_bumps.py`` reads the straps from the top's DEF and writes the twelve crossings under each pad into ``[power] sources`` (1,080 points on VDD and 960 on VSS).
It refuses a grid that leaves a pad without four M9 straps and an M8 strap of its own net, and on the old grid's DEF it refused all 170 pads.
The M9 straps stay the top's supply pins, since the bumps land on them, but end at the core instead of the die edge.
``[power] macro_mw`` now gives each partition its own sign-off power, 170.27 mW at TT on the workload (run 031).

Results
-------

The comparison was built on the RTL of 77f25d1, before the tag-pipe slices, while the top of the slices did not build yet.
Both tops were built from the same partition (power 170.27 mW at TT, read again by sign-off on that partition), one with the old grid and one with the new, and the router reported no violations on either.
The top of 552919c, with the slices and the new grid, was built once they landed; the feed points written from its DEF equal the committed ones, its router reported no violations, and sign-off reads the same drop on it (``so_power_main_bumps_mw``, 4.641% and 4.220%).
The drop is sign-off's ``--only ir``, in the folders given, all under ``/var/cache/kaikoura``.

.. code-block:: text

   fail drop/VDD: 4.6406 % (at most 2.5), 32.5 mV at u_part3 (77.526, 112.437)
   fail drop/VSS: 4.2171 % (at most 2.5), 29.5 mV at u_part6 (220.338, 306.453)
   note: static, with ideal supplies: VDD at the 1080 points of power.sources; VSS at the 960 points of power.sources

.. list-table::
   :header-rows: 1

   * - grid and feed
     - partitions' power
     - VDD
     - VSS
     - run folder
   * - old grid, M9 pin shapes (before)
     - none
     - 0.515%, 3.61 mV
     - 0.497%, 3.48 mV
     - ``so_power_base77_pins``
   * - new grid, bumps
     - none
     - 0.471%, 3.29 mV
     - 0.496%, 3.47 mV
     - ``so_power_new77_bumps``
   * - old grid, M9 pin shapes
     - 170.27 mW each
     - 6.59%, 46.1 mV
     - 5.12%, 35.8 mV
     - ``so_power_base77_pins_mw``
   * - old grid, the same bumps on the one strap of their net under each pad
     - 170.27 mW each
     - 12.56%, 87.9 mV
     - 10.39%, 72.7 mV
     - ``so_power_base77_bumps_mw``
   * - new grid, bumps (after)
     - 170.27 mW each
     - 4.64%, 32.5 mV
     - 4.22%, 29.5 mV
     - ``so_power_new77_bumps_mw``

The new grid at the bumps drops less than the old grid did over ideal M9 straps, and about a third of what the old grid drops at the same bumps.
It still misses the top's 2.5% once the partitions draw their power.
Sign-off's solver draws each partition's current at one point on each of its M6 pins, in the middle of the partition (x = 77.526 um in the west column and 220.338 um in the east), and the nearest VDD M7 strap passes 4.1 to 4.2 um away from that point.
At ``u_part3`` about 5.3 mA a pin runs that far along the 0.288 um pin, which takes 29.9 mV of the 32.5 mV (read from ``ir/VDD.current.csv``).
The bumps, M9, M8 and M7 take the other 2.6 mV on VDD, and about 9.8 mV on VSS at ``u_part6``, where the current has to reach VSS bands 21 to 28 um from the partition's centre line.
In the chip the partition's cells draw their current over the whole width of its pins, which the top's M7 crosses every 10.8 um a net, so this part of the reading comes from the solver's model of a block and not from the grid.
The same solver, run outside sign-off on this layout, read 32.7 mV and 29.1 mV, and with two more M7 straps on each partition's centre line it read 12.4 mV on VDD and 22.5 mV on VSS.
Those straps were left out, because they would suit the grid to that point load rather than to the partitions' real current.

The router's own ``analyze_power_grid``, which spreads a block's current over the vias on its pins, was run with sign-off's sheet and via resistances as an estimate of the drop with the current spread out.
It is not a sign-off figure.

.. list-table::
   :header-rows: 1

   * - grid and feed, partitions at 170.27 mW
     - VDD
     - VSS
   * - old grid, M9 pin shapes
     - 1.93%, 13.5 mV
     - 1.57%, 11.0 mV
   * - old grid, the same bumps
     - 5.71%, 40.0 mV
     - 6.33%, 44.3 mV
   * - new grid, bumps
     - 1.56%, 10.9 mV
     - 1.43%, 10.0 mV

Unchecked
---------

The partition's power is taken from run 031 and was not read again on the RTL of the slices.
The macros' power is what their Liberty views give, as sign-off notes, so every figure here is an estimate.
Sign-off's DRC passed on the new grid (``so_power_new77_drc``, 83 minutes), on 486 of the die's 2,430 windows as it draws them, so the other windows of the new M8 and M9 are unchecked.
The top's ir check now fails at 4.64%, and nothing in ``signoff/pending`` covers it yet.
With the partitions counted, sign-off's power at the top reads 1,365.5 mW (``so_power_new77_powermw``) instead of 3.64 mW, so the top's power figure in ``runs/signoff.csv`` no longer holds.
