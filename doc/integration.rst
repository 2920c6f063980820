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

The table below is generated by ``scripts/flat_tables.py`` (``make flat``) from flat timing of the layouts built from a607787 in func.
Each figure is the worst slack in ps over the link's paths; a slice row takes the worst of its eight pipes and names it.

.. csv-table::
   :header-rows: 1

   link, kind, setup at SS, hold at SS, hold at FF, state
   "spine to partition 0", hop, 248.2, 272.4, 109.7, met
   "partition 0 to partition 1", hop, 264.0, 225.2, 102.0, met
   "partition 1 to partition 2", hop, 249.4, 220.7, 99.7, met
   "partition 2 to partition 3", hop, 263.5, 225.7, 103.0, met
   "partition 3 to spine", hop, 431.5, 49.3, 32.7, met
   "spine to partition 4", hop, 228.5, 290.9, 117.7, met
   "partition 4 to partition 5", hop, 264.1, 222.8, 100.7, met
   "partition 5 to partition 6", hop, 248.9, 219.2, 99.0, met
   "partition 6 to partition 7", hop, 263.6, 223.7, 101.9, met
   "partition 7 to spine", hop, 430.6, 53.6, 33.0, met
   "spine_walk, partition 0", spine, 298.3, 224.6, 72.3, met
   "spine_drops, partition 0", spine, 383.6, 73.8, 36.5, met
   "rst_n, partition 0", spine, 315.3, 203.8, 69.6, met
   "spine_walk, partition 1", spine, 314.7, 212.3, 59.1, met
   "spine_drops, partition 1", spine, 385.0, 51.0, 32.6, met
   "rst_n, partition 1", spine, 313.4, 202.4, 63.0, met
   "spine_walk, partition 2", spine, 287.7, 240.9, 67.0, met
   "spine_drops, partition 2", spine, 257.5, 66.7, 44.3, met
   "rst_n, partition 2", spine, 292.1, 225.6, 69.0, met
   "spine_walk, partition 3", spine, 292.9, 237.1, 67.4, met
   "spine_drops, partition 3", spine, 213.3, 202.8, 123.2, met
   "rst_n, partition 3", spine, 283.2, 236.5, 75.0, met
   "spine_walk, partition 4", spine, 282.1, 238.1, 78.2, met
   "spine_drops, partition 4", spine, 231.1, 108.4, 48.9, met
   "rst_n, partition 4", spine, 310.7, 207.9, 71.5, met
   "spine_walk, partition 5", spine, 294.4, 231.5, 66.3, met
   "spine_drops, partition 5", spine, 395.7, 56.9, 33.7, met
   "rst_n, partition 5", spine, 303.2, 211.3, 66.0, met
   "spine_walk, partition 6", spine, 314.7, 216.7, 57.6, met
   "spine_drops, partition 6", spine, 265.0, 68.0, 44.9, met
   "rst_n, partition 6", spine, 285.7, 230.2, 71.1, met
   "spine_walk, partition 7", spine, 281.1, 248.0, 70.7, met
   "spine_drops, partition 7", spine, 188.2, 61.9, 40.7, met
   "rst_n, partition 7", spine, 294.8, 224.4, 70.0, met
   "slices west reset", spine, 266.2, 96.6, 37.2, met
   "slices east reset", spine, 159.2, 123.9, 38.0, met
   "upd_valid, partition 0", slice, 145.1 (pipe 5), 236.5 (pipe 1), 102.7 (pipe 3), met
   "upd_data, partition 0", slice, 87.1 (pipe 0), 233.8 (pipe 3), 105.4 (pipe 1), met
   "upd_ready, partition 0", slice, 164.3 (pipe 2), 119.4 (pipe 1), 54.5 (pipe 5), met
   "flush_valid, partition 0", slice, 339.6 (pipe 1), 75.1 (pipe 3), 39.9 (pipe 3), met
   "flush_data, partition 0", slice, 403.1 (pipe 3), 48.4 (pipe 6), 23.5 (pipe 4), met
   "flush_ready, partition 0", slice, 103.2 (pipe 6), 268.9 (pipe 2), 126.3 (pipe 2), met
   "flush_empty, partition 0", slice, 119.3 (pipe 0), 253.3 (pipe 2), 118.9 (pipe 2), met
   "upd_valid, partition 1", slice, 145.2 (pipe 13), 236.3 (pipe 9), 105.9 (pipe 10), met
   "upd_data, partition 1", slice, 90.6 (pipe 8), 239.1 (pipe 13), 105.9 (pipe 10), met
   "upd_ready, partition 1", slice, 170.1 (pipe 8), 123.6 (pipe 13), 53.8 (pipe 13), met
   "flush_valid, partition 1", slice, 327.0 (pipe 8), 73.5 (pipe 14), 42.4 (pipe 11), met
   "flush_data, partition 1", slice, 396.7 (pipe 13), 45.1 (pipe 14), 25.3 (pipe 11), met
   "flush_ready, partition 1", slice, 114.0 (pipe 10), 270.6 (pipe 10), 125.9 (pipe 10), met
   "flush_empty, partition 1", slice, 124.2 (pipe 8), 255.7 (pipe 10), 119.4 (pipe 10), met
   "upd_valid, partition 2", slice, 139.9 (pipe 21), 220.0 (pipe 17), 92.8 (pipe 17), met
   "upd_data, partition 2", slice, 86.6 (pipe 16), 241.6 (pipe 19), 107.2 (pipe 18), met
   "upd_ready, partition 2", slice, 172.0 (pipe 16), 123.7 (pipe 21), 54.4 (pipe 21), met
   "flush_valid, partition 2", slice, 354.8 (pipe 16), 76.4 (pipe 22), 42.5 (pipe 22), met
   "flush_data, partition 2", slice, 391.0 (pipe 23), 44.3 (pipe 22), 24.1 (pipe 20), met
   "flush_ready, partition 2", slice, 104.6 (pipe 18), 266.1 (pipe 20), 124.2 (pipe 20), met
   "flush_empty, partition 2", slice, 125.3 (pipe 16), 256.0 (pipe 18), 120.4 (pipe 18), met
   "upd_valid, partition 3", slice, 156.0 (pipe 27), 237.8 (pipe 25), 106.9 (pipe 24), met
   "upd_data, partition 3", slice, 109.9 (pipe 24), 236.6 (pipe 28), 105.7 (pipe 25), met
   "upd_ready, partition 3", slice, 172.9 (pipe 26), 121.7 (pipe 30), 54.9 (pipe 29), met
   "flush_valid, partition 3", slice, 340.9 (pipe 25), 78.5 (pipe 27), 41.1 (pipe 29), met
   "flush_data, partition 3", slice, 390.7 (pipe 29), 44.4 (pipe 29), 22.7 (pipe 29), met
   "flush_ready, partition 3", slice, 120.6 (pipe 24), 240.5 (pipe 26), 110.3 (pipe 26), met
   "flush_empty, partition 3", slice, 124.6 (pipe 24), 254.9 (pipe 26), 119.6 (pipe 26), met
   "upd_valid, partition 4", slice, 150.2 (pipe 39), 230.3 (pipe 35), 99.5 (pipe 35), met
   "upd_data, partition 4", slice, 88.8 (pipe 32), 238.9 (pipe 37), 106.4 (pipe 34), met
   "upd_ready, partition 4", slice, 162.8 (pipe 32), 123.7 (pipe 37), 55.3 (pipe 37), met
   "flush_valid, partition 4", slice, 313.4 (pipe 32), 77.0 (pipe 38), 41.0 (pipe 35), met
   "flush_data, partition 4", slice, 400.6 (pipe 35), 46.4 (pipe 38), 25.6 (pipe 37), met
   "flush_ready, partition 4", slice, 117.2 (pipe 34), 265.8 (pipe 37), 125.4 (pipe 37), met
   "flush_empty, partition 4", slice, 121.5 (pipe 32), 253.6 (pipe 34), 119.2 (pipe 34), met
   "upd_valid, partition 5", slice, 139.6 (pipe 45), 219.6 (pipe 42), 91.1 (pipe 42), met
   "upd_data, partition 5", slice, 94.9 (pipe 41), 238.0 (pipe 45), 103.4 (pipe 41), met
   "upd_ready, partition 5", slice, 165.3 (pipe 41), 131.5 (pipe 43), 59.9 (pipe 44), met
   "flush_valid, partition 5", slice, 328.1 (pipe 42), 73.8 (pipe 46), 42.8 (pipe 43), met
   "flush_data, partition 5", slice, 398.1 (pipe 45), 48.4 (pipe 46), 21.5 (pipe 44), met
   "flush_ready, partition 5", slice, 127.2 (pipe 47), 239.2 (pipe 42), 108.9 (pipe 42), met
   "flush_empty, partition 5", slice, 158.1 (pipe 43), 254.7 (pipe 42), 118.4 (pipe 42), met
   "upd_valid, partition 6", slice, 157.6 (pipe 52), 236.5 (pipe 50), 106.0 (pipe 55), met
   "upd_data, partition 6", slice, 89.1 (pipe 49), 241.3 (pipe 52), 107.9 (pipe 49), met
   "upd_ready, partition 6", slice, 169.1 (pipe 49), 122.3 (pipe 54), 56.2 (pipe 53), met
   "flush_valid, partition 6", slice, 331.7 (pipe 48), 78.3 (pipe 51), 40.5 (pipe 51), met
   "flush_data, partition 6", slice, 401.6 (pipe 51), 44.1 (pipe 54), 23.2 (pipe 53), met
   "flush_ready, partition 6", slice, 110.8 (pipe 50), 244.7 (pipe 49), 117.8 (pipe 49), met
   "flush_empty, partition 6", slice, 114.3 (pipe 48), 254.1 (pipe 50), 120.3 (pipe 50), met
   "upd_valid, partition 7", slice, 150.8 (pipe 61), 218.4 (pipe 57), 91.4 (pipe 57), met
   "upd_data, partition 7", slice, 87.7 (pipe 56), 239.7 (pipe 59), 105.9 (pipe 57), met
   "upd_ready, partition 7", slice, 182.7 (pipe 56), 101.7 (pipe 60), 47.9 (pipe 60), met
   "flush_valid, partition 7", slice, 345.2 (pipe 56), 74.3 (pipe 61), 37.9 (pipe 61), met
   "flush_data, partition 7", slice, 408.6 (pipe 56), 44.8 (pipe 60), 21.1 (pipe 60), met
   "flush_ready, partition 7", slice, 116.0 (pipe 56), 260.2 (pipe 61), 122.4 (pipe 60), met
   "flush_empty, partition 7", slice, 117.2 (pipe 56), 252.2 (pipe 58), 119.0 (pipe 58), met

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

The partition passes the sign-off command (runs 070 and 076); the top does not, and every open item stands in ``signoff/pending`` with its figure and cause.
The top's whole run 081 (layout of a607787) meets setup and hold in both modes at every corner, hold at FF by only 0.27 ps, and leaves the supply drop open: the drop is read with each partition's current drawn at one point of each of its pins, which the sign-off solver does, so its figure is not the grid's alone (runs/060), and ``make ir-estimate``, with the current spread over the pins, stands in as an estimate (runs/074).
The project's own checks leave flat setup at the die pins and the flow check's readings on the router's extraction open; the top's hold-buffer share is met (6.77% against under 7%), and so is flat hold at the die pins.
The sign-off command does not judge flat timing, the views against their layouts, or whether the budgets of the two levels match, so those rest on ``make flat`` and its tables above, where every link is met and every budget row is confirmed, while flat setup on the die-pin inputs (-34.3 ps at SS) is open, counted from the mean of both levels, and flat hold on ``tp_flush_data`` is met by 0.1 ps in shift.
The figures of the Estimates section above are not signed off at any corner.
