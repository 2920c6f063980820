Port window, clock insertion and macro pin access
=================================================

The first whole sign-off run (021) and the flat run (020) showed the cause of the tag-pipe misses at both levels.
The port budgets count from a reference register at the mean clock, and between that register and a port register the early and late arrivals differ by about 16% of the insertion delay, 53 ps at SS on the partition's 300 ps tree.
With 545 and -15 ps outside, a tag-pipe input had no delay inside the partition that met SS setup and FF hold at once.
The flat run also showed that the top delivers the tag-pipe inputs at most 528 ps and at least 6.5 ps after the partition's mean clock, and that the top padded the tag-pipe outputs for hold.

Changes, each run through the router and the final stage in a scratch copy of the repository before it was committed:

.. list-table::
   :header-rows: 1

   * - change
     - commit
     - effect
   * - clock trees, clock gates and H-tree buffers in SLVT
     - 1aa7586
     - partition mean register arrival at SS 299 to 215 ps
   * - clock port on the west edge at mid-height, feed along the row channel
     - 4c383d3
     - taps at SS 316 to 325 ps before, 186 to 201 ps after
   * - a buffer at every partition input but the clock
     - 1755eb2
     - sign-off's port check passes for all inputs
   * - tag-pipe budgets 530 / -5 ps in, 530 / -25 ps out, scan budgets with the lockup latch
     - c9121cc
     - partition flow check: setup -25.4 to -22.5 ps, hold at FF -24.9 to -26.4 ps
   * - macros placed so that an M5 track runs 18 nm inside their pin edge, M5 straps every 2.7 um
     - adf878b
     - router violations 3 (shorts at one macro column) to 0

The first try with input buffers also buffered the clock port, because the port's signal type is not CLOCK, and the partition's mean arrival went back to 315 ps; the clock sources of the constraints are now left out by name.
A strap clearance of 0.5 um at the macros' pin edges (c5c266e) did not stop the shorts, which came back with other placements; what decided was where the M5 tracks cross the 24 nm pin stubs.
Columns with a track 18 to 20 nm inside the macro's edge routed clean in every run, one with tracks 12 nm outside and 36 nm inside kept shorts to the macro's M4 supply rail at a few pins, and moving every macro to tracks 6 to 12 nm inside gave 6,127 violations.
A repair hook that stripped the nets of the router's report and routed them again with another seed made the count rise, and was dropped.

The partition's flow check at the end (layout constraints, scan enable free) read setup -10.5 ps and hold -21.9 ps at FF in one run and -22.5 and -26.4 ps in the final one, so the tag-pipe window is now within a few tens of picoseconds but not closed.
