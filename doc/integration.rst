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

The table below is generated by ``scripts/flat_tables.py`` (``make flat``) from flat timing of the layouts built from a45958e in func.
Each figure is the worst slack in ps over the link's paths; a slice row takes the worst of its eight pipes and names it.

.. csv-table::
   :header-rows: 1

   link, kind, setup at SS, hold at SS, hold at FF, state
   "spine to partition 0", hop, 212.1, 303.7, 125.4, met
   "partition 0 to partition 1", hop, 263.7, 225.0, 102.1, met
   "partition 1 to partition 2", hop, 251.0, 219.4, 98.4, met
   "partition 2 to partition 3", hop, 263.1, 226.1, 103.3, met
   "partition 3 to spine", hop, 429.3, 49.5, 31.1, met
   "spine to partition 4", hop, 194.3, 318.3, 131.0, met
   "partition 4 to partition 5", hop, 263.7, 223.6, 101.2, met
   "partition 5 to partition 6", hop, 250.8, 217.7, 97.5, met
   "partition 6 to partition 7", hop, 263.1, 224.2, 102.2, met
   "partition 7 to spine", hop, 427.7, 50.9, 31.8, met
   "spine_walk, partition 0", spine, 263.4, 252.1, 86.5, met
   "spine_drops, partition 0", spine, 384.5, 80.6, 40.7, met
   "rst_n, partition 0", spine, 298.1, 216.5, 75.0, met
   "spine_walk, partition 1", spine, 311.6, 213.8, 67.0, met
   "spine_drops, partition 1", spine, 379.7, 66.1, 33.3, met
   "rst_n, partition 1", spine, 307.3, 206.2, 71.8, met
   "spine_walk, partition 2", spine, 284.3, 243.3, 67.0, met
   "spine_drops, partition 2", spine, 307.4, 76.9, 42.6, met
   "rst_n, partition 2", spine, 290.5, 226.2, 68.4, met
   "spine_walk, partition 3", spine, 292.6, 236.0, 69.1, met
   "spine_drops, partition 3", spine, 223.7, 175.2, 101.0, met
   "rst_n, partition 3", spine, 274.6, 240.2, 80.2, met
   "spine_walk, partition 4", spine, 249.9, 262.8, 89.2, met
   "spine_drops, partition 4", spine, 233.8, 111.9, 52.0, met
   "rst_n, partition 4", spine, 297.5, 217.6, 75.8, met
   "spine_walk, partition 5", spine, 288.6, 235.3, 74.3, met
   "spine_drops, partition 5", spine, 392.5, 66.1, 32.9, met
   "rst_n, partition 5", spine, 305.3, 208.9, 71.8, met
   "spine_walk, partition 6", spine, 315.1, 215.0, 56.3, met
   "spine_drops, partition 6", spine, 291.2, 72.0, 40.5, met
   "rst_n, partition 6", spine, 288.6, 227.6, 69.0, met
   "spine_walk, partition 7", spine, 287.3, 240.8, 70.2, met
   "spine_drops, partition 7", spine, 208.2, 57.4, 34.8, met
   "rst_n, partition 7", spine, 289.3, 225.5, 74.3, met
   "slices west reset", spine, 254.6, 100.4, 45.6, met
   "slices east reset", spine, 225.8, 113.9, 32.0, met
   "upd_valid, partition 0", slice, 139.9 (pipe 7), 232.7 (pipe 3), 100.7 (pipe 3), met
   "upd_data, partition 0", slice, 57.3 (pipe 1), 237.8 (pipe 4), 104.9 (pipe 2), met
   "upd_ready, partition 0", slice, 193.2 (pipe 1), 124.1 (pipe 5), 54.1 (pipe 5), met
   "flush_valid, partition 0", slice, 339.6 (pipe 1), 74.7 (pipe 6), 42.0 (pipe 3), met
   "flush_data, partition 0", slice, 399.2 (pipe 5), 45.5 (pipe 6), 23.5 (pipe 5), met
   "flush_ready, partition 0", slice, 100.8 (pipe 6), 271.1 (pipe 2), 127.9 (pipe 2), met
   "flush_empty, partition 0", slice, 122.3 (pipe 6), 255.5 (pipe 2), 120.9 (pipe 2), met
   "upd_valid, partition 1", slice, 151.8 (pipe 12), 234.9 (pipe 10), 104.1 (pipe 10), met
   "upd_data, partition 1", slice, 100.6 (pipe 8), 237.3 (pipe 13), 104.4 (pipe 10), met
   "upd_ready, partition 1", slice, 201.4 (pipe 8), 124.2 (pipe 11), 57.2 (pipe 13), met
   "flush_valid, partition 1", slice, 325.0 (pipe 8), 75.3 (pipe 14), 39.1 (pipe 13), met
   "flush_data, partition 1", slice, 388.1 (pipe 15), 45.2 (pipe 14), 27.4 (pipe 11), met
   "flush_ready, partition 1", slice, 113.2 (pipe 10), 272.1 (pipe 10), 126.4 (pipe 10), met
   "flush_empty, partition 1", slice, 123.9 (pipe 8), 257.3 (pipe 10), 120.1 (pipe 10), met
   "upd_valid, partition 2", slice, 141.4 (pipe 23), 217.6 (pipe 17), 91.1 (pipe 17), met
   "upd_data, partition 2", slice, 88.9 (pipe 17), 236.7 (pipe 19), 105.0 (pipe 18), met
   "upd_ready, partition 2", slice, 175.6 (pipe 17), 127.0 (pipe 21), 56.5 (pipe 21), met
   "flush_valid, partition 2", slice, 356.9 (pipe 16), 74.8 (pipe 21), 37.0 (pipe 21), met
   "flush_data, partition 2", slice, 402.4 (pipe 17), 41.6 (pipe 22), 27.0 (pipe 19), met
   "flush_ready, partition 2", slice, 115.9 (pipe 22), 263.8 (pipe 18), 123.3 (pipe 20), met
   "flush_empty, partition 2", slice, 124.5 (pipe 16), 257.1 (pipe 18), 121.3 (pipe 18), met
   "upd_valid, partition 3", slice, 109.8 (pipe 29), 233.0 (pipe 26), 104.2 (pipe 24), met
   "upd_data, partition 3", slice, 57.7 (pipe 25), 240.3 (pipe 27), 106.0 (pipe 25), met
   "upd_ready, partition 3", slice, 190.3 (pipe 25), 104.4 (pipe 31), 47.0 (pipe 31), met
   "flush_valid, partition 3", slice, 339.8 (pipe 25), 73.2 (pipe 29), 36.0 (pipe 29), met
   "flush_data, partition 3", slice, 404.3 (pipe 25), 45.0 (pipe 29), 23.5 (pipe 29), met
   "flush_ready, partition 3", slice, 121.6 (pipe 24), 238.8 (pipe 26), 109.8 (pipe 26), met
   "flush_empty, partition 3", slice, 125.5 (pipe 24), 252.9 (pipe 26), 118.8 (pipe 26), met
   "upd_valid, partition 4", slice, 126.6 (pipe 37), 229.7 (pipe 35), 99.5 (pipe 35), met
   "upd_data, partition 4", slice, 87.5 (pipe 32), 239.1 (pipe 37), 106.2 (pipe 34), met
   "upd_ready, partition 4", slice, 196.1 (pipe 33), 123.3 (pipe 37), 55.3 (pipe 37), met
   "flush_valid, partition 4", slice, 333.3 (pipe 32), 74.6 (pipe 37), 37.2 (pipe 37), met
   "flush_data, partition 4", slice, 405.9 (pipe 33), 45.8 (pipe 38), 22.1 (pipe 37), met
   "flush_ready, partition 4", slice, 116.6 (pipe 34), 266.2 (pipe 37), 125.4 (pipe 37), met
   "flush_empty, partition 4", slice, 120.5 (pipe 32), 254.7 (pipe 34), 119.7 (pipe 34), met
   "upd_valid, partition 5", slice, 156.0 (pipe 45), 215.8 (pipe 42), 89.0 (pipe 42), met
   "upd_data, partition 5", slice, 99.7 (pipe 40), 236.3 (pipe 45), 106.1 (pipe 41), met
   "upd_ready, partition 5", slice, 184.0 (pipe 42), 128.0 (pipe 43), 56.5 (pipe 45), met
   "flush_valid, partition 5", slice, 335.3 (pipe 42), 73.3 (pipe 45), 36.3 (pipe 45), met
   "flush_data, partition 5", slice, 404.8 (pipe 41), 45.5 (pipe 46), 24.4 (pipe 45), met
   "flush_ready, partition 5", slice, 128.5 (pipe 47), 241.1 (pipe 42), 110.6 (pipe 42), met
   "flush_empty, partition 5", slice, 156.7 (pipe 43), 256.8 (pipe 42), 120.4 (pipe 42), met
   "upd_valid, partition 6", slice, 146.8 (pipe 52), 232.1 (pipe 49), 103.6 (pipe 55), met
   "upd_data, partition 6", slice, 102.4 (pipe 49), 237.5 (pipe 51), 107.2 (pipe 51), met
   "upd_ready, partition 6", slice, 196.8 (pipe 49), 120.8 (pipe 52), 55.8 (pipe 53), met
   "flush_valid, partition 6", slice, 332.0 (pipe 48), 72.3 (pipe 53), 36.2 (pipe 53), met
   "flush_data, partition 6", slice, 402.7 (pipe 55), 42.2 (pipe 54), 24.1 (pipe 53), met
   "flush_ready, partition 6", slice, 111.7 (pipe 50), 245.1 (pipe 49), 116.8 (pipe 49), met
   "flush_empty, partition 6", slice, 114.1 (pipe 48), 254.8 (pipe 50), 119.6 (pipe 50), met
   "upd_valid, partition 7", slice, 140.8 (pipe 63), 216.1 (pipe 57), 90.2 (pipe 57), met
   "upd_data, partition 7", slice, 58.5 (pipe 57), 237.0 (pipe 59), 104.4 (pipe 58), met
   "upd_ready, partition 7", slice, 180.1 (pipe 57), 116.5 (pipe 61), 52.4 (pipe 61), met
   "flush_valid, partition 7", slice, 358.3 (pipe 56), 70.1 (pipe 61), 36.1 (pipe 61), met
   "flush_data, partition 7", slice, 402.3 (pipe 63), 42.0 (pipe 62), 26.7 (pipe 59), met
   "flush_ready, partition 7", slice, 116.1 (pipe 58), 263.3 (pipe 61), 123.7 (pipe 60), met
   "flush_empty, partition 7", slice, 134.5 (pipe 56), 257.5 (pipe 58), 122.0 (pipe 58), met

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
At the top, hold on ``tp_flush_ready`` into the flush slices, setup on the update pins in the strips' rows 2 and 3, the hold-buffer share and the supply drop are open; the drop is read with each partition's current drawn at one point of each of its pins, which the sign-off solver does, so its figure is not the grid's alone (runs/060), and ``make ir-estimate``, with the current spread over the pins, stands in as an estimate (runs/074).
The sign-off command does not judge flat timing, the views against their layouts, or whether the budgets of the two levels match, so those rest on ``make flat`` and its tables above, where every link is met and the ``upd_data`` input budget is listed as a miss.
The figures of the Estimates section above are not signed off at any corner.
