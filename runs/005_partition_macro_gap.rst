Partition macro gap and router DRC
==================================

Every routed run so far ended with 12 router violations, all of one kind: metal spacing between the obstructions of two back-to-back macros, on M1 to M3 along their common edge.

.. code-block:: text

   violation type: Metal Spacing
   	srcs: inst:g_bank\[6\].g_macro\[1\].u_regfile.u_macro inst:g_bank\[7\].g_macro\[0\].u_regfile.u_macro
   	bbox = (51.7760, 7.0560) - (51.7860, 40.6560) on Layer M1

The macro is 8.36 um wide, which is no multiple of the 0.054 um site, so the floorplan script's rounding to the site grid leaves the back-to-back pairs 10 nm apart.

The first fix stepped the pair one site apart (64 nm) and set the channels by rounding up.
That moved the pins of two macro columns off the vertical routing tracks, and the router ended with 1,309 violations (end-of-line spacing and corner spacing at the macro pins on M4).

The second fix left the two inner columns where they were and moved the two outer ones by 0.432 um, the least common multiple of the site and of the M1 to M6 track pitches across x (0.036 and 0.048 um), so that every pin keeps its place on the tracks.
The spacing violations were gone, and three violations remained at one pin of a macro that had not moved (a short to a VDD strap, with its spacing and end-of-line marks).
Extraction refuses a layout with a short, so the final stage stopped.

.. code-block:: text

   violation type: Short
   	srcs: net:_010827_ net:VDD
   	bbox = (43.4640, 98.9760) - (43.5000, 99.0000) on Layer M4

The gap change is not kept in the floorplan, because the last routed and streamed database comes from the previous floorplan.
It is the next step, with the pin access of that macro, whose pin lies next to a strap of the power grid.

.. list-table::
   :header-rows: 1

   * - floorplan
     - router violations
     - final stage
   * - pairs 10 nm apart (previous runs)
     - 12 (metal spacing between macros)
     - reached, GDS written
   * - pairs one site apart, channels rounded up
     - 1,309 (pins off the tracks)
     - reached, setup -32.0 ps, hold -35.2 ps
   * - outer columns moved by 0.432 um
     - 3 (one short at a macro pin)
     - stopped by extraction
