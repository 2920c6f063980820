Integration notes
=================

``kaikoura_pst`` is delivered as one hardened top with eight placed copies of the hardened partition ``pst_partition`` and 64 tag-pipe slices (``pst_tag_stage``) along its west and east edges.
Its ports, registers and handshake rules are given in the *Kaikoura-PST interface*, and its sizes and budgets in the *Kaikoura-PST specification*.
Sections named below without a document are those of the specification.

Clocks
------

``clk`` is the only clock input.
It runs at 1.4 GHz (714 ps) in functional operation and at 100 MHz during scan shift, and must keep running through both resets.

.. list-table::
   :header-rows: 1

   * - point
     - place
     - role
   * - root pin ``clk``
     - west die edge at mid-height, on M4, in the row channel between the second and third rows of partitions
     - one repeater inside the die, then a feed along the channel to the H-tree's root at the die centre
   * - H-tree taps
     - eight tap buffers in the spine, each beside the clock pin of its partition on the partition's inner edge at mid-height
     - identical wiring, arrivals within 20 ps of each other at SS (Clock tree)
   * - spine branch
     - a separate branch from the root
     - delay matched to a tap plus the partition's mean register arrival, so that the spine's and the slices' registers and the partitions' registers share one mean
   * - ``axi_clk``
     - the divider's clock gate beside the spine branch's buffer
     - ``clk`` divided by two (edges 1, 2 and 5 of ``clk``), for the AXI4-Lite slave
   * - ``axi_clk_out``
     - output on the north edge
     - ``axi_clk`` forwarded to the bus master

The bus master must take ``axi_clk_out`` as its clock, because the AXI budgets count from that pin.
The core handshake, the DRAM drain handshake and the tag-pipe ports are synchronous to ``clk``.
Insertion from the root to any register of either level may reach 646 ps and the skew over both levels 120 ps (Clock tree).
The partition's views carry its own insertion, and the top's tree allows for it.

Resets
------

``rst_n``, ``axi_rst_n`` and ``pwr_fail_warn`` are the only asynchronous inputs.
Each is synchronised inside the spine and is constrained only by a maximum delay of one ``clk`` period from its pin.

.. list-table::
   :header-rows: 1

   * - reset
     - resets
     - minimum low time
   * - ``rst_n``
     - both clock domains, the tracked state, the slices and every register
     - 8 ``clk`` cycles
   * - ``axi_rst_n``
     - the AXI slave's ``axi_clk`` logic, keeping every register
     - 4 ``axi_clk`` cycles (8 ``clk`` cycles)

The lengths are derived under Reset lengths.
The synchronised core reset reaches each partition through its own repeater register in the spine, and the slices of each side through one more, and each then passes a two-stage reset pipeline.
``tp_upd_ready`` falls from the slice's first reset stage, before the slice's entries are cleared.
An update held in a slice when the reset arrives is lost with the tracked state, so the LLC must be reset together with ``rst_n``.
``tp_upd_ready`` stays low after a core reset until every bank has cleared its macros, and the tag pipes must hold their updates until it rises.
The partition's ``upd_ready`` rises within 140 cycles of the rise of ``rst_n`` at the pin (Initialization pass), and ``tp_upd_ready`` one cycle later.

Port budgets at the die pins
----------------------------

Every budget is an input or output delay counted from the mean clock arrival at the top's registers, which the slices' registers mostly set.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - max (share of the period)
     - min
   * - ``tp_upd_valid``, ``tp_upd_data``, ``tp_flush_ready`` in, ``tp_upd_ready``, ``tp_flush_valid``, ``tp_flush_data`` out
     - ``clk``
     - 464.1 ps (65%)
     - 0
   * - ``core_flush_ack`` in, ``core_flush_req`` out
     - ``clk``
     - 392.7 ps (55%)
     - 0
   * - ``dram_drain_ack`` in, ``dram_drain_req`` out
     - ``clk``
     - 357 ps (50%)
     - 0
   * - ``pf_active``, ``pf_done``, ``pf_miss`` out
     - ``clk``
     - 357 ps (50%)
     - 0
   * - ``s_axi_*``
     - ``axi_clk_out``
     - 571.2 ps (40% of 1,428 ps)
     - 0
   * - ``scan_in`` in, ``scan_out`` out (shift only)
     - ``clk``
     - 2,500 ps (25% of 10 ns)
     - 0
   * - ``rst_n``, ``axi_rst_n``, ``pwr_fail_warn``
     - none
     - 714 ps from the pin, without clock latency
     - no hold check

The budgets assume that the partner's registers are clocked at the die's mean clock arrival, that each input is driven as by a ``BUFx4_ASAP7_75t_R`` and that each output drives 4 fF.
Inside the die they count 21 ps of setup and 10 ps of hold uncertainty and 5% on-chip variation, early and late.
Every tag-pipe input reaches its slice register through one multiplexer, and every tag-pipe output leaves a slice register, so these budgets do not depend on the partitions.

Tag-pipe slices
---------------

Each tag pipe meets the die through its own slice in a 15 um strip along the west (pipes 0 to 31) or east edge (32 to 63), between its pins and the partition's outer edge.
A slice holds two updates and two flushes with registered ready and valid on both sides, and adds one cycle of latency in each direction (Tag-pipe slices).

.. list-table::
   :header-rows: 1

   * - event
     - latency
   * - update handshake at the pins to the partition's ``upd_valid``
     - 1 cycle
   * - flush leaving the partition to ``tp_flush_valid``
     - 1 cycle
   * - partition's ``upd_ready`` to ``tp_upd_ready``
     - 1 cycle
   * - walk command to the first flush at the pins
     - 9 cycles, against the specification's 11 (Walk command to first flush)

A pipe can take one update and offer one flush every cycle.
The tag pipe must answer a flush with the line's clean update at the pins within 63 cycles of the flush's handshake (Walk passes), or the line is flushed again, since the bank's hold-off counts from that handshake.
Up to five flushes of a pipe stay offered after the walk command falls, two of them in the slice, and the tag pipe answers them like repeated flushes.
The walk command stays low for 130 cycles after each fall (Walk rest).
Each slice tells its partition through ``flush_empty`` whether it still holds a flush, and a bank is neither done nor restarts a pass until its slice is empty.

Scan
----

Two scan chains enter on ``scan_in[1:0]`` and leave on ``scan_out[1:0]`` on the south edge, with ``scan_en`` beside them.
Chain 0 runs through partitions 0 to 3 and then through the spine, and chain 1 through partitions 4 to 7.
Every segment ends in a lockup latch, so the chains can be joined to others on any clock tap.
``scan_en`` must be low in functional operation.
While it is high, every clock gate is open and the macros are not written, and a core reset must follow shift before functional use.

Placement
---------

The partitions form two columns of four, 0 to 3 on the left from north to south in orientation R0 and 4 to 7 on the right in orientation MY.
Their outer edges face the west and east die edges, where the tag-pipe pins of pipes 0 to 31 and 32 to 63 sit behind the slices.
The spine runs between the columns, and its ports sit on the north and south edges.
The die is 297.8 by 809.5 um and each partition 122.8 by 183.6 um.

Power
-----

The partition brings its supplies out as M6 straps, which the top's M7 straps cross and join.
The top carries power down to them on M7, M8 and M9, and is fed from flip-chip bumps over the whole die.
Each rail's 16 um pads form a square array at a pitch of 50 um, offset from the other rail's by 25 um in x and y, and land on bands of M9 straps of their own net, which are the top's supply pins.
The static IR drop is shared out between the levels as the specification gives.
The top's share runs from the bumps to the partition's pins, and the partition's from its pins to its cells.

Abstracts
---------

The top is built and signed off on the partition's abstract: its LEF and one Liberty view at each of SS, TT and FF.
Each view is written by ``write_timing_model`` in a session with only its own corner loaded, because a session with several corners gives every view the slow corner's clock-to-output.
The views are written from the partition's constraints without their driving cells, so that the clock port's driver is not counted into every arc, and with no source latency.
The top's timing then counts the partition by these arcs alone and leaves out the paths inside it, so the paths between the levels are confirmed by flat timing of both layouts (``make flat``), whose results follow.
The top's own abstract for the chip is written the same way from the top's constraints.
It leaves out the exceptions that the top's constraints give with ``-to`` (the func cut of the scan links), so it may be tighter than the top itself.

Links between the levels
------------------------

Every hop link, every link between the spine and a partition or the slices, and every path between a slice and its partition is timed flat on the extracted parasitics of both levels, with one session for each corner.
A link counts as met only with setup met at SS and hold met at SS and FF, and ``make flat`` fails on any link that is not.
The partition's own budgets are checked against the same timing in the table under Port budgets.

.. generated by scripts/flat_tables.py: link table

The table below is generated by ``scripts/flat_tables.py`` (``make flat``) from flat timing of the layouts built from 334a38b in func.
Each figure is the worst slack in ps over the link's paths; a slice row takes the worst of its eight pipes and names it.

.. csv-table::
   :header-rows: 1

   link, kind, setup at SS, hold at SS, hold at FF, state
   "spine to partition 0", hop, 214.5, 301.2, 124.8, met
   "partition 0 to partition 1", hop, 263.9, 225.0, 102.1, met
   "partition 1 to partition 2", hop, 252.8, 216.8, 95.8, met
   "partition 2 to partition 3", hop, 262.9, 226.2, 103.4, met
   "partition 3 to spine", hop, 420.7, 54.3, 35.5, met
   "spine to partition 4", hop, 206.0, 308.2, 126.5, met
   "partition 4 to partition 5", hop, 263.7, 223.6, 101.3, met
   "partition 5 to partition 6", hop, 252.6, 215.0, 94.9, met
   "partition 6 to partition 7", hop, 262.9, 224.2, 102.3, met
   "partition 7 to spine", hop, 420.9, 57.1, 36.5, met
   "spine_walk, partition 0", spine, 266.9, 249.2, 84.7, met
   "spine_drops, partition 0", spine, 381.6, 83.4, 41.0, met
   "rst_n, partition 0", spine, 299.8, 214.4, 73.7, met
   "spine_walk, partition 1", spine, 312.0, 213.1, 65.7, met
   "spine_drops, partition 1", spine, 377.7, 68.5, 35.7, met
   "rst_n, partition 1", spine, 307.7, 205.3, 70.6, met
   "spine_walk, partition 2", spine, 290.1, 237.0, 62.0, met
   "spine_drops, partition 2", spine, 305.2, 86.0, 49.2, met
   "rst_n, partition 2", spine, 300.9, 215.8, 61.8, met
   "spine_walk, partition 3", spine, 299.2, 228.9, 63.6, met
   "spine_drops, partition 3", spine, 206.6, 198.9, 121.9, met
   "rst_n, partition 3", spine, 283.4, 231.5, 73.8, met
   "spine_walk, partition 4", spine, 268.4, 247.8, 82.0, met
   "spine_drops, partition 4", spine, 233.6, 98.9, 46.0, met
   "rst_n, partition 4", spine, 299.0, 215.6, 74.6, met
   "spine_walk, partition 5", spine, 287.3, 235.7, 73.7, met
   "spine_drops, partition 5", spine, 386.1, 87.0, 47.0, met
   "rst_n, partition 5", spine, 307.3, 206.5, 70.0, met
   "spine_walk, partition 6", spine, 320.5, 208.9, 51.3, met
   "spine_drops, partition 6", spine, 298.9, 82.4, 47.6, met
   "rst_n, partition 6", spine, 290.7, 224.3, 65.2, met
   "spine_walk, partition 7", spine, 311.3, 218.1, 58.7, met
   "spine_drops, partition 7", spine, 224.4, 66.8, 40.9, met
   "rst_n, partition 7", spine, 298.3, 216.6, 67.9, met
   "slices west reset", spine, 247.2, 106.6, 39.2, met
   "slices east reset", spine, 146.2, 161.4, 47.7, met
   "upd_valid, partition 0", slice, 148.4 (pipe 7), 260.7 (pipe 3), 106.2 (pipe 3), met
   "upd_data, partition 0", slice, 79.3 (pipe 1), 248.6 (pipe 5), 101.1 (pipe 2), met
   "upd_ready, partition 0", slice, 181.4 (pipe 2), 137.5 (pipe 0), 56.1 (pipe 5), met
   "flush_valid, partition 0", slice, 336.5 (pipe 0), 86.6 (pipe 6), 42.4 (pipe 6), met
   "flush_data, partition 0", slice, 367.2 (pipe 7), 49.7 (pipe 1), 23.1 (pipe 4), met
   "flush_ready, partition 0", slice, 56.3 (pipe 2), 316.1 (pipe 2), 151.2 (pipe 2), met
   "flush_empty, partition 0", slice, 81.9 (pipe 6), 301.0 (pipe 2), 144.5 (pipe 2), met
   "upd_valid, partition 1", slice, 159.1 (pipe 12), 260.5 (pipe 10), 108.3 (pipe 10), met
   "upd_data, partition 1", slice, 122.3 (pipe 8), 249.6 (pipe 13), 100.1 (pipe 10), met
   "upd_ready, partition 1", slice, 188.6 (pipe 9), 99.7 (pipe 10), 48.0 (pipe 10), met
   "flush_valid, partition 1", slice, 313.2 (pipe 8), 84.6 (pipe 13), 36.1 (pipe 13), met
   "flush_data, partition 1", slice, 361.3 (pipe 15), 48.6 (pipe 9), 25.7 (pipe 9), met
   "flush_ready, partition 1", slice, 68.6 (pipe 10), 308.8 (pipe 10), 147.2 (pipe 10), met
   "flush_empty, partition 1", slice, 89.2 (pipe 8), 303.5 (pipe 10), 144.1 (pipe 10), met
   "upd_valid, partition 2", slice, 147.4 (pipe 23), 245.6 (pipe 17), 96.6 (pipe 17), met
   "upd_data, partition 2", slice, 82.9 (pipe 17), 245.8 (pipe 21), 102.2 (pipe 18), met
   "upd_ready, partition 2", slice, 154.3 (pipe 17), 129.4 (pipe 18), 57.9 (pipe 21), met
   "flush_valid, partition 2", slice, 339.6 (pipe 16), 94.7 (pipe 22), 44.5 (pipe 20), met
   "flush_data, partition 2", slice, 367.3 (pipe 23), 43.0 (pipe 22), 23.5 (pipe 20), met
   "flush_ready, partition 2", slice, 61.5 (pipe 22), 307.0 (pipe 18), 146.6 (pipe 18), met
   "flush_empty, partition 2", slice, 83.1 (pipe 22), 305.8 (pipe 18), 147.0 (pipe 18), met
   "upd_valid, partition 3", slice, 131.8 (pipe 29), 258.1 (pipe 26), 109.3 (pipe 26), met
   "upd_data, partition 3", slice, 68.6 (pipe 24), 251.7 (pipe 29), 103.8 (pipe 25), met
   "upd_ready, partition 3", slice, 185.4 (pipe 25), 121.1 (pipe 30), 50.2 (pipe 28), met
   "flush_valid, partition 3", slice, 321.5 (pipe 25), 89.3 (pipe 27), 38.4 (pipe 27), met
   "flush_data, partition 3", slice, 363.7 (pipe 31), 51.5 (pipe 25), 24.2 (pipe 28), met
   "flush_ready, partition 3", slice, 79.7 (pipe 30), 290.1 (pipe 26), 135.7 (pipe 26), met
   "flush_empty, partition 3", slice, 89.1 (pipe 24), 299.0 (pipe 26), 143.6 (pipe 26), met
   "upd_valid, partition 4", slice, 132.6 (pipe 37), 256.7 (pipe 33), 105.0 (pipe 38), met
   "upd_data, partition 4", slice, 101.9 (pipe 38), 250.1 (pipe 37), 103.7 (pipe 33), met
   "upd_ready, partition 4", slice, 174.9 (pipe 32), 139.8 (pipe 37), 55.7 (pipe 37), met
   "flush_valid, partition 4", slice, 324.6 (pipe 32), 100.1 (pipe 38), 45.3 (pipe 37), met
   "flush_data, partition 4", slice, 349.0 (pipe 39), 44.3 (pipe 38), 22.8 (pipe 36), met
   "flush_ready, partition 4", slice, 61.2 (pipe 34), 314.0 (pipe 34), 150.9 (pipe 34), met
   "flush_empty, partition 4", slice, 83.8 (pipe 32), 301.1 (pipe 34), 145.0 (pipe 34), met
   "upd_valid, partition 5", slice, 190.6 (pipe 40), 244.1 (pipe 42), 94.9 (pipe 42), met
   "upd_data, partition 5", slice, 117.2 (pipe 41), 246.8 (pipe 45), 104.0 (pipe 42), met
   "upd_ready, partition 5", slice, 168.6 (pipe 42), 115.0 (pipe 45), 42.5 (pipe 45), met
   "flush_valid, partition 5", slice, 335.1 (pipe 41), 86.7 (pipe 46), 41.6 (pipe 46), met
   "flush_data, partition 5", slice, 366.8 (pipe 47), 43.7 (pipe 46), 24.2 (pipe 40), met
   "flush_ready, partition 5", slice, 78.6 (pipe 46), 298.8 (pipe 42), 139.9 (pipe 42), met
   "flush_empty, partition 5", slice, 97.6 (pipe 46), 315.4 (pipe 42), 151.5 (pipe 42), met
   "upd_valid, partition 6", slice, 137.4 (pipe 48), 258.1 (pipe 49), 107.7 (pipe 55), met
   "upd_data, partition 6", slice, 65.3 (pipe 48), 251.1 (pipe 53), 103.7 (pipe 51), met
   "upd_ready, partition 6", slice, 179.0 (pipe 49), 101.9 (pipe 50), 47.2 (pipe 51), met
   "flush_valid, partition 6", slice, 318.6 (pipe 48), 87.1 (pipe 54), 44.1 (pipe 54), met
   "flush_data, partition 6", slice, 373.3 (pipe 55), 48.4 (pipe 50), 25.4 (pipe 50), met
   "flush_ready, partition 6", slice, 70.6 (pipe 50), 299.9 (pipe 49), 142.4 (pipe 49), met
   "flush_empty, partition 6", slice, 81.9 (pipe 48), 302.1 (pipe 50), 144.2 (pipe 50), met
   "upd_valid, partition 7", slice, 134.9 (pipe 61), 244.1 (pipe 57), 95.3 (pipe 57), met
   "upd_data, partition 7", slice, 82.4 (pipe 57), 251.8 (pipe 61), 104.1 (pipe 57), met
   "upd_ready, partition 7", slice, 161.1 (pipe 57), 109.1 (pipe 61), 42.8 (pipe 61), met
   "flush_valid, partition 7", slice, 337.6 (pipe 56), 68.1 (pipe 59), 30.8 (pipe 59), met
   "flush_data, partition 7", slice, 369.2 (pipe 63), 44.8 (pipe 58), 22.4 (pipe 56), met
   "flush_ready, partition 7", slice, 60.7 (pipe 58), 316.3 (pipe 58), 149.1 (pipe 60), met
   "flush_empty, partition 7", slice, 83.4 (pipe 56), 303.4 (pipe 58), 146.0 (pipe 58), met

.. end of the generated link table

Estimates
---------

The register file ``fakeregfile_128x64`` has a typical Liberty view only, which serves at SS and FF with a 10% derate, early and late.
Every figure that rests on it is an estimate: the timing of each path into and out of a macro at every corner, the 50 ps of hold that its inputs need, the clock advance of 50 to 60 ps that the macros' branch gets for it, the 1.2 mW of each macro, and the power density and IR drop that follow from them.
The macro's view stands in the partition's views and in flat timing in the same way.

Hand-off views
--------------

``make handoff`` builds both levels from a clean checkout to their final stage and views, and collects the views in ``build/handoff/pst_partition`` and ``build/handoff/kaikoura_pst`` with a manifest of hashes and the commit they were built from.
None of them is committed.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - contents
     - made by
   * - GDS
     - ``NAME.gds``
     - the level's layout merged with the kit's cells, and at the top with the partition's GDS (the register file stays an empty cell, since the kit has no layout for it)
     - the final stage of the level's flow (``make part-final``, ``make top-final``)
   * - LEF
     - ``NAME.lef``
     - the level's abstract with its occupied layers blocked, the partition's for the top and the top's for the chip
     - the slow view's session (``make part-views``, ``make top-views``) on the final database
   * - Liberty
     - ``NAME_slow.lib``, ``NAME_typical.lib``, ``NAME_fast.lib``
     - timing models at SS, TT and FF, on the final database and its parasitics
     - one session a corner with only that corner loaded (``make part-views``, ``make top-views``)
   * - netlist
     - ``NAME.v``
     - the final Verilog of the level, without fill, tap and decap cells
     - the final stage of the level's flow
   * - SPEF
     - ``NAME.spef``
     - the parasitics extracted from the final layout, one set for every corner since the kit has one
     - the final stage of the level's flow
   * - SDC
     - ``NAME.sdc``
     - the level's constraints for func and shift (``SIGNOFF_MODE``), which source the sign-off command's ``sdc.tcl`` for the mean clock arrival
     - committed in ``constraints``

The tap report of the top's H-tree (``make top-taps``) and the flat timing reports (``make flat``) are made by their own targets and stay in ``build``.

Not signed off
--------------

The partition passes the sign-off command (run 070); the top does not, and every open item stands in ``signoff/pending`` with its figure and cause.
At the top, hold on ``tp_flush_ready`` into the flush slices, the strips' port-register skew, the hold-buffer share and the supply drop are open; the drop is read with each partition's current drawn at one point of each of its pins, which the sign-off solver does, so its figure is not the grid's alone (runs/060).
The sign-off command does not judge flat timing, the views against their layouts, or whether the budgets of the two levels match, so those rest on ``make flat`` and its tables above, where every link is met and the ``flush_empty`` budget is listed as a miss.
The figures of the Estimates section above are not signed off at any corner.
