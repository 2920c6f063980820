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

The table below is generated by ``scripts/flat_tables.py`` (``make flat``) from flat timing of the layouts built from c142394 with c582a31 merged in func.
Each figure is the worst slack in ps over the link's paths; a slice row takes the worst of its eight pipes and names it.

.. csv-table::
   :header-rows: 1

   link, kind, setup at SS, hold at SS, hold at FF, state
   "spine to partition 0", hop, 178.0, 334.7, 148.4, met
   "partition 0 to partition 1", hop, 263.8, 240.0, 108.6, met
   "partition 1 to partition 2", hop, 252.0, 233.6, 104.0, met
   "partition 2 to partition 3", hop, 261.1, 243.1, 111.6, met
   "partition 3 to spine", hop, 327.0, 181.0, 75.7, met
   "spine to partition 4", hop, 146.9, 362.0, 163.1, met
   "partition 4 to partition 5", hop, 264.4, 240.1, 108.6, met
   "partition 5 to partition 6", hop, 252.6, 233.4, 104.1, met
   "partition 6 to partition 7", hop, 261.8, 242.9, 111.5, met
   "partition 7 to spine", hop, 317.6, 182.2, 76.2, met
   "spine_walk, partition 0", spine, 254.9, 273.5, 119.6, met
   "spine_drops, partition 0", spine, 287.8, 104.3, 44.1, met
   "rst_n, partition 0", spine, 280.6, 243.6, 101.3, met
   "spine_walk, partition 1", spine, 292.1, 237.4, 106.6, met
   "spine_drops, partition 1", spine, 319.4, 183.3, 70.5, met
   "rst_n, partition 1", spine, 269.9, 252.5, 108.6, met
   "spine_walk, partition 2", spine, 278.7, 251.4, 111.8, met
   "spine_drops, partition 2", spine, 271.0, 126.5, 49.7, met
   "rst_n, partition 2", spine, 271.1, 252.5, 108.4, met
   "spine_walk, partition 3", spine, 289.5, 243.4, 105.6, met
   "spine_drops, partition 3", spine, 147.4, 198.5, 116.9, met
   "rst_n, partition 3", spine, 274.4, 251.5, 105.0, met
   "spine_walk, partition 4", spine, 258.2, 269.5, 119.4, met
   "spine_drops, partition 4", spine, 173.6, 155.9, 69.4, met
   "rst_n, partition 4", spine, 278.9, 244.8, 101.6, met
   "spine_walk, partition 5", spine, 279.5, 249.9, 111.0, met
   "spine_drops, partition 5", spine, 320.4, 178.3, 72.2, met
   "rst_n, partition 5", spine, 268.3, 253.7, 108.9, met
   "spine_walk, partition 6", spine, 280.1, 250.2, 111.2, met
   "spine_drops, partition 6", spine, 326.6, 104.2, 37.7, met
   "rst_n, partition 6", spine, 264.1, 258.7, 110.8, met
   "spine_walk, partition 7", spine, 288.0, 244.4, 105.9, met
   "spine_drops, partition 7", spine, 152.6, 106.1, 43.0, met
   "rst_n, partition 7", spine, 275.1, 250.4, 104.6, met
   "slices west reset", spine, 256.2, 87.9, 36.3, met
   "slices east reset", spine, 245.6, 118.2, 49.0, met
   "upd_valid, partition 0", slice, 315.1 (pipe 4), 92.5 (pipe 3), 31.7 (pipe 3), met
   "upd_data, partition 0", slice, 258.4 (pipe 5), 75.7 (pipe 3), 25.1 (pipe 3), met
   "upd_ready, partition 0", slice, 211.8 (pipe 4), 129.3 (pipe 3), 47.1 (pipe 6), met
   "flush_valid, partition 0", slice, 316.5 (pipe 6), 128.5 (pipe 3), 51.5 (pipe 2), met
   "flush_data, partition 0", slice, 302.7 (pipe 4), 91.5 (pipe 5), 34.2 (pipe 5), met
   "flush_ready, partition 0", slice, 299.0 (pipe 3), 164.4 (pipe 6), 82.7 (pipe 0), met
   "flush_empty, partition 0", slice, 132.6 (pipe 5), 174.1 (pipe 4), 82.5 (pipe 4), met
   "upd_valid, partition 1", slice, 271.9 (pipe 10), 103.0 (pipe 15), 42.6 (pipe 15), met
   "upd_data, partition 1", slice, 258.8 (pipe 10), 72.0 (pipe 11), 21.7 (pipe 11), met
   "upd_ready, partition 1", slice, 205.5 (pipe 15), 135.1 (pipe 14), 50.7 (pipe 14), met
   "flush_valid, partition 1", slice, 322.1 (pipe 15), 121.2 (pipe 11), 50.7 (pipe 13), met
   "flush_data, partition 1", slice, 306.9 (pipe 10), 106.0 (pipe 8), 40.5 (pipe 8), met
   "flush_ready, partition 1", slice, 284.1 (pipe 8), 164.7 (pipe 15), 85.7 (pipe 15), met
   "flush_empty, partition 1", slice, 201.8 (pipe 9), 150.7 (pipe 12), 67.7 (pipe 12), met
   "upd_valid, partition 2", slice, 269.6 (pipe 19), 88.2 (pipe 17), 33.7 (pipe 17), met
   "upd_data, partition 2", slice, 250.2 (pipe 19), 74.1 (pipe 22), 23.7 (pipe 19), met
   "upd_ready, partition 2", slice, 165.9 (pipe 18), 134.0 (pipe 16), 52.5 (pipe 22), met
   "flush_valid, partition 2", slice, 312.0 (pipe 20), 125.2 (pipe 18), 52.0 (pipe 18), met
   "flush_data, partition 2", slice, 310.3 (pipe 18), 109.9 (pipe 19), 39.1 (pipe 17), met
   "flush_ready, partition 2", slice, 280.8 (pipe 18), 139.1 (pipe 20), 71.0 (pipe 20), met
   "flush_empty, partition 2", slice, 147.0 (pipe 19), 172.4 (pipe 20), 76.3 (pipe 22), met
   "upd_valid, partition 3", slice, 281.1 (pipe 26), 106.4 (pipe 24), 41.2 (pipe 24), met
   "upd_data, partition 3", slice, 267.1 (pipe 26), 72.3 (pipe 27), 23.0 (pipe 27), met
   "upd_ready, partition 3", slice, 158.2 (pipe 31), 129.2 (pipe 24), 50.5 (pipe 30), met
   "flush_valid, partition 3", slice, 347.1 (pipe 27), 129.7 (pipe 27), 50.3 (pipe 31), met
   "flush_data, partition 3", slice, 321.8 (pipe 30), 106.3 (pipe 29), 37.8 (pipe 29), met
   "flush_ready, partition 3", slice, 280.9 (pipe 26), 143.0 (pipe 25), 79.4 (pipe 25), met
   "flush_empty, partition 3", slice, 148.9 (pipe 27), 169.8 (pipe 28), 79.6 (pipe 28), met
   "upd_valid, partition 4", slice, 280.3 (pipe 37), 77.0 (pipe 38), 28.7 (pipe 35), met
   "upd_data, partition 4", slice, 270.1 (pipe 34), 71.7 (pipe 38), 23.4 (pipe 35), met
   "upd_ready, partition 4", slice, 206.9 (pipe 37), 131.5 (pipe 38), 48.6 (pipe 38), met
   "flush_valid, partition 4", slice, 355.4 (pipe 38), 118.3 (pipe 37), 46.6 (pipe 37), met
   "flush_data, partition 4", slice, 333.1 (pipe 38), 104.9 (pipe 39), 34.4 (pipe 39), met
   "flush_ready, partition 4", slice, 264.5 (pipe 32), 149.3 (pipe 39), 82.3 (pipe 39), met
   "flush_empty, partition 4", slice, 189.3 (pipe 33), 172.5 (pipe 36), 80.9 (pipe 36), met
   "upd_valid, partition 5", slice, 315.2 (pipe 45), 96.5 (pipe 42), 39.9 (pipe 42), met
   "upd_data, partition 5", slice, 302.0 (pipe 45), 75.2 (pipe 47), 23.0 (pipe 43), met
   "upd_ready, partition 5", slice, 189.5 (pipe 47), 130.0 (pipe 46), 48.1 (pipe 46), met
   "flush_valid, partition 5", slice, 359.1 (pipe 40), 119.3 (pipe 43), 50.1 (pipe 46), met
   "flush_data, partition 5", slice, 330.3 (pipe 41), 104.3 (pipe 47), 33.9 (pipe 47), met
   "flush_ready, partition 5", slice, 277.7 (pipe 47), 157.9 (pipe 43), 76.5 (pipe 43), met
   "flush_empty, partition 5", slice, 147.5 (pipe 43), 170.8 (pipe 44), 78.6 (pipe 44), met
   "upd_valid, partition 6", slice, 279.5 (pipe 50), 75.1 (pipe 55), 30.0 (pipe 55), met
   "upd_data, partition 6", slice, 267.0 (pipe 50), 72.9 (pipe 51), 22.3 (pipe 51), met
   "upd_ready, partition 6", slice, 207.4 (pipe 55), 134.5 (pipe 54), 50.7 (pipe 54), met
   "flush_valid, partition 6", slice, 320.5 (pipe 54), 121.0 (pipe 51), 51.9 (pipe 48), met
   "flush_data, partition 6", slice, 328.2 (pipe 48), 91.2 (pipe 51), 34.7 (pipe 55), met
   "flush_ready, partition 6", slice, 279.9 (pipe 52), 169.5 (pipe 53), 81.0 (pipe 53), met
   "flush_empty, partition 6", slice, 185.9 (pipe 49), 173.0 (pipe 52), 78.0 (pipe 54), met
   "upd_valid, partition 7", slice, 308.1 (pipe 56), 84.3 (pipe 59), 26.6 (pipe 59), met
   "upd_data, partition 7", slice, 286.4 (pipe 56), 76.1 (pipe 59), 23.8 (pipe 59), met
   "upd_ready, partition 7", slice, 207.2 (pipe 57), 115.3 (pipe 59), 44.7 (pipe 59), met
   "flush_valid, partition 7", slice, 348.8 (pipe 60), 122.0 (pipe 58), 48.1 (pipe 58), met
   "flush_data, partition 7", slice, 313.4 (pipe 56), 87.2 (pipe 61), 31.4 (pipe 61), met
   "flush_ready, partition 7", slice, 278.9 (pipe 58), 169.4 (pipe 62), 88.6 (pipe 62), met
   "flush_empty, partition 7", slice, 183.9 (pipe 61), 166.1 (pipe 60), 77.5 (pipe 60), met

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

Neither level has passed the sign-off command, and every open item stands in ``signoff/pending`` with its figure and cause.
The sign-off command does not judge flat timing, the views against their layouts, or whether the budgets of the two levels match, so those rest on ``make flat`` and its tables above.
The top can pass its levels check only once the partition passes its own run on the same GDS.
The top's IR drop is fed from its M9 pin shapes, not from the chip's bumps, and the figures of the Estimates section above are not signed off at any corner.
