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

The partition brings its supplies out as M6 straps.
The top carries power on M8 and M9 down to those pins and must be fed from pad-sized sources on M9.
The static IR drop is shared out between the levels as the specification gives, and both shares assume ideal sources at the top's M9.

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

The table below is generated by ``scripts/flat_tables.py`` (``make flat``) from flat timing of the top built from c582a31 with a changed flow configuration, on the partition built from dc38abe in func.
Each figure is the worst slack in ps over the link's paths; a slice row takes the worst of its eight pipes and names it.

.. csv-table::
   :header-rows: 1

   link, kind, setup at SS, hold at SS, hold at FF, state
   "spine to partition 0", hop, 179.2, 332.8, 146.1, met
   "partition 0 to partition 1", hop, 262.6, 240.9, 109.4, met
   "partition 1 to partition 2", hop, 249.2, 236.1, 105.7, met
   "partition 2 to partition 3", hop, 262.2, 242.1, 110.6, met
   "partition 3 to spine", hop, 316.2, 186.5, 78.6, met
   "spine to partition 4", hop, 155.1, 354.1, 158.5, met
   "partition 4 to partition 5", hop, 263.2, 241.2, 109.5, met
   "partition 5 to partition 6", hop, 249.9, 235.9, 105.7, met
   "partition 6 to partition 7", hop, 263.0, 241.9, 110.6, met
   "partition 7 to spine", hop, 314.5, 186.5, 77.7, met
   "spine_walk, partition 0", spine, 254.0, 273.9, 118.5, met
   "spine_drops, partition 0", spine, 279.5, 111.4, 48.6, met
   "rst_n, partition 0", spine, 278.5, 244.7, 100.7, met
   "spine_walk, partition 1", spine, 297.3, 232.0, 102.1, met
   "spine_drops, partition 1", spine, 293.1, 184.5, 76.6, met
   "rst_n, partition 1", spine, 276.4, 246.0, 103.7, met
   "spine_walk, partition 2", spine, 272.5, 256.9, 112.8, met
   "spine_drops, partition 2", spine, 272.2, 117.5, 49.5, met
   "rst_n, partition 2", spine, 269.7, 252.7, 107.3, met
   "spine_walk, partition 3", spine, 286.6, 246.3, 106.5, met
   "spine_drops, partition 3", spine, 119.3, 265.5, 131.3, met
   "rst_n, partition 3", spine, 264.9, 259.4, 108.0, met
   "spine_walk, partition 4", spine, 263.0, 267.4, 116.0, met
   "spine_drops, partition 4", spine, 181.7, 168.7, 78.0, met
   "rst_n, partition 4", spine, 275.7, 247.1, 101.4, met
   "spine_walk, partition 5", spine, 282.9, 246.1, 107.2, met
   "spine_drops, partition 5", spine, 293.1, 185.8, 77.6, met
   "rst_n, partition 5", spine, 274.3, 247.6, 104.2, met
   "spine_walk, partition 6", spine, 287.7, 243.3, 107.1, met
   "spine_drops, partition 6", spine, 318.7, 110.6, 44.4, met
   "rst_n, partition 6", spine, 263.2, 259.1, 109.6, met
   "spine_walk, partition 7", spine, 296.9, 235.3, 102.1, met
   "spine_drops, partition 7", spine, 129.5, 115.2, 45.7, met
   "rst_n, partition 7", spine, 272.4, 252.2, 105.1, met
   "slices west reset", spine, 298.9, 99.6, 43.8, met
   "slices east reset", spine, 248.1, 81.8, 30.1, met
   "upd_valid, partition 0", slice, 320.3 (pipe 4), 89.0 (pipe 3), 29.8 (pipe 3), met
   "upd_data, partition 0", slice, 289.0 (pipe 3), 75.5 (pipe 3), 24.5 (pipe 3), met
   "upd_ready, partition 0", slice, 176.2 (pipe 4), 133.0 (pipe 5), 49.1 (pipe 6), met
   "flush_valid, partition 0", slice, 354.3 (pipe 7), 127.5 (pipe 3), 51.1 (pipe 2), met
   "flush_data, partition 0", slice, 293.2 (pipe 0), 117.1 (pipe 0), 41.1 (pipe 0), met
   "flush_ready, partition 0", slice, 299.8 (pipe 3), 161.6 (pipe 6), 81.0 (pipe 0), met
   "flush_empty, partition 0", slice, 137.6 (pipe 5), 172.0 (pipe 4), 80.4 (pipe 4), met
   "upd_valid, partition 1", slice, 273.9 (pipe 10), 109.8 (pipe 15), 45.6 (pipe 11), met
   "upd_data, partition 1", slice, 261.5 (pipe 10), 74.5 (pipe 11), 23.3 (pipe 11), met
   "upd_ready, partition 1", slice, 215.8 (pipe 9), 122.6 (pipe 13), 49.6 (pipe 14), met
   "flush_valid, partition 1", slice, 340.0 (pipe 14), 117.0 (pipe 12), 47.3 (pipe 12), met
   "flush_data, partition 1", slice, 306.8 (pipe 10), 92.1 (pipe 12), 33.3 (pipe 12), met
   "flush_ready, partition 1", slice, 291.7 (pipe 12), 159.6 (pipe 14), 77.9 (pipe 8), met
   "flush_empty, partition 1", slice, 139.9 (pipe 13), 162.1 (pipe 12), 73.2 (pipe 12), met
   "upd_valid, partition 2", slice, 257.2 (pipe 19), 89.7 (pipe 17), 35.6 (pipe 17), met
   "upd_data, partition 2", slice, 237.5 (pipe 19), 74.3 (pipe 22), 26.5 (pipe 19), met
   "upd_ready, partition 2", slice, 207.4 (pipe 20), 129.6 (pipe 22), 47.2 (pipe 22), met
   "flush_valid, partition 2", slice, 298.0 (pipe 22), 131.4 (pipe 20), 49.7 (pipe 22), met
   "flush_data, partition 2", slice, 314.1 (pipe 23), 112.7 (pipe 21), 42.4 (pipe 20), met
   "flush_ready, partition 2", slice, 281.0 (pipe 18), 141.0 (pipe 20), 72.8 (pipe 20), met
   "flush_empty, partition 2", slice, 184.4 (pipe 21), 173.7 (pipe 20), 81.5 (pipe 20), met
   "upd_valid, partition 3", slice, 282.0 (pipe 26), 106.6 (pipe 24), 41.9 (pipe 24), met
   "upd_data, partition 3", slice, 267.5 (pipe 26), 74.3 (pipe 27), 24.2 (pipe 27), met
   "upd_ready, partition 3", slice, 162.0 (pipe 27), 128.3 (pipe 30), 45.2 (pipe 30), met
   "flush_valid, partition 3", slice, 317.9 (pipe 25), 129.0 (pipe 26), 50.4 (pipe 29), met
   "flush_data, partition 3", slice, 304.8 (pipe 31), 109.9 (pipe 28), 35.9 (pipe 25), met
   "flush_ready, partition 3", slice, 280.1 (pipe 26), 142.6 (pipe 25), 79.3 (pipe 25), met
   "flush_empty, partition 3", slice, 165.8 (pipe 31), 166.1 (pipe 28), 78.5 (pipe 28), met
   "upd_valid, partition 4", slice, 285.7 (pipe 34), 74.4 (pipe 38), 26.3 (pipe 35), met
   "upd_data, partition 4", slice, 272.9 (pipe 34), 70.4 (pipe 38), 22.0 (pipe 35), met
   "upd_ready, partition 4", slice, 183.3 (pipe 37), 133.8 (pipe 32), 56.3 (pipe 32), met
   "flush_valid, partition 4", slice, 347.0 (pipe 38), 121.8 (pipe 33), 49.1 (pipe 38), met
   "flush_data, partition 4", slice, 316.3 (pipe 39), 116.6 (pipe 37), 46.3 (pipe 37), met
   "flush_ready, partition 4", slice, 271.0 (pipe 32), 147.2 (pipe 39), 80.6 (pipe 39), met
   "flush_empty, partition 4", slice, 154.2 (pipe 35), 171.7 (pipe 36), 75.8 (pipe 38), met
   "upd_valid, partition 5", slice, 313.9 (pipe 45), 95.0 (pipe 42), 39.1 (pipe 42), met
   "upd_data, partition 5", slice, 299.9 (pipe 45), 75.3 (pipe 46), 24.7 (pipe 43), met
   "upd_ready, partition 5", slice, 189.1 (pipe 47), 130.9 (pipe 46), 48.1 (pipe 46), met
   "flush_valid, partition 5", slice, 348.1 (pipe 47), 120.2 (pipe 43), 47.9 (pipe 47), met
   "flush_data, partition 5", slice, 309.8 (pipe 40), 114.9 (pipe 45), 46.2 (pipe 45), met
   "flush_ready, partition 5", slice, 270.6 (pipe 40), 158.9 (pipe 43), 77.5 (pipe 43), met
   "flush_empty, partition 5", slice, 130.3 (pipe 43), 171.2 (pipe 44), 79.0 (pipe 44), met
   "upd_valid, partition 6", slice, 280.5 (pipe 50), 79.8 (pipe 55), 32.2 (pipe 55), met
   "upd_data, partition 6", slice, 267.4 (pipe 50), 75.8 (pipe 51), 24.1 (pipe 51), met
   "upd_ready, partition 6", slice, 206.7 (pipe 55), 128.4 (pipe 49), 50.5 (pipe 54), met
   "flush_valid, partition 6", slice, 356.6 (pipe 48), 119.9 (pipe 51), 49.1 (pipe 55), met
   "flush_data, partition 6", slice, 321.1 (pipe 48), 116.5 (pipe 51), 45.0 (pipe 54), met
   "flush_ready, partition 6", slice, 282.4 (pipe 49), 170.5 (pipe 53), 82.1 (pipe 53), met
   "flush_empty, partition 6", slice, 146.9 (pipe 51), 172.3 (pipe 52), 79.4 (pipe 54), met
   "upd_valid, partition 7", slice, 309.2 (pipe 56), 85.8 (pipe 59), 27.4 (pipe 59), met
   "upd_data, partition 7", slice, 287.4 (pipe 56), 73.0 (pipe 59), 23.3 (pipe 59), met
   "upd_ready, partition 7", slice, 207.8 (pipe 60), 137.5 (pipe 58), 54.6 (pipe 58), met
   "flush_valid, partition 7", slice, 350.6 (pipe 62), 123.8 (pipe 59), 50.2 (pipe 58), met
   "flush_data, partition 7", slice, 321.1 (pipe 63), 122.5 (pipe 59), 47.4 (pipe 57), met
   "flush_ready, partition 7", slice, 278.1 (pipe 58), 169.6 (pipe 56), 83.7 (pipe 56), met
   "flush_empty, partition 7", slice, 164.1 (pipe 63), 162.7 (pipe 60), 75.6 (pipe 60), met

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
