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

The table below is generated by ``scripts/flat_tables.py`` (``make flat``) from flat timing of the layouts built from 666c2fd in func.
Each figure is the worst slack in ps over the link's paths; a slice row takes the worst of its eight pipes and names it.

.. csv-table::
   :header-rows: 1

   link, kind, setup at SS, hold at SS, hold at FF, state
   "spine to partition 0", hop, 227.6, 287.3, 108.7, met
   "partition 0 to partition 1", hop, 263.6, 225.2, 102.2, met
   "partition 1 to partition 2", hop, 249.5, 220.5, 99.3, met
   "partition 2 to partition 3", hop, 263.7, 225.4, 102.7, met
   "partition 3 to spine", hop, 417.3, 68.0, 36.3, met
   "spine to partition 4", hop, 241.7, 272.8, 102.3, met
   "partition 4 to partition 5", hop, 263.3, 223.7, 101.4, met
   "partition 5 to partition 6", hop, 249.7, 218.3, 98.1, met
   "partition 6 to partition 7", hop, 263.7, 223.4, 101.5, met
   "partition 7 to spine", hop, 415.8, 69.0, 36.6, met
   "spine_walk, partition 0", spine, 285.5, 235.3, 68.5, met
   "spine_drops, partition 0", spine, 235.5, 93.4, 53.4, met
   "rst_n, partition 0", spine, 313.5, 202.4, 61.4, met
   "spine_walk, partition 1", spine, 319.0, 209.4, 54.2, met
   "spine_drops, partition 1", spine, 372.6, 49.9, 34.4, met
   "rst_n, partition 1", spine, 323.4, 192.9, 55.6, met
   "spine_walk, partition 2", spine, 324.9, 206.5, 58.3, met
   "spine_drops, partition 2", spine, 267.6, 143.5, 85.6, met
   "rst_n, partition 2", spine, 324.5, 194.8, 61.6, met
   "spine_walk, partition 3", spine, 269.1, 255.9, 80.4, met
   "spine_drops, partition 3", spine, 209.4, 230.1, 125.9, met
   "rst_n, partition 3", spine, 270.4, 244.9, 83.7, met
   "spine_walk, partition 4", spine, 295.5, 224.7, 64.3, met
   "spine_drops, partition 4", spine, 224.8, 168.3, 89.0, met
   "rst_n, partition 4", spine, 313.3, 202.1, 61.2, met
   "spine_walk, partition 5", spine, 303.0, 223.7, 60.0, met
   "spine_drops, partition 5", spine, 324.4, 54.9, 37.5, met
   "rst_n, partition 5", spine, 316.8, 199.7, 58.2, met
   "spine_walk, partition 6", spine, 335.6, 195.5, 54.2, met
   "spine_drops, partition 6", spine, 252.6, 88.8, 45.6, met
   "rst_n, partition 6", spine, 325.0, 195.1, 61.6, met
   "spine_walk, partition 7", spine, 288.2, 238.8, 72.8, met
   "spine_drops, partition 7", spine, 208.5, 139.0, 74.2, met
   "rst_n, partition 7", spine, 284.0, 232.0, 78.0, met
   "slices west reset", spine, 145.1, 128.2, 40.2, met
   "slices east reset", spine, 218.2, 103.5, 36.3, met
   "upd_valid, partition 0", slice, 152.6 (pipe 5), 210.2 (pipe 2), 85.6 (pipe 2), met
   "upd_data, partition 0", slice, 90.9 (pipe 0), 232.0 (pipe 5), 102.3 (pipe 1), met
   "upd_ready, partition 0", slice, 163.1 (pipe 1), 136.0 (pipe 5), 62.7 (pipe 5), met
   "flush_valid, partition 0", slice, 335.3 (pipe 2), 79.8 (pipe 5), 41.9 (pipe 5), met
   "flush_data, partition 0", slice, 402.1 (pipe 1), 48.7 (pipe 4), 25.1 (pipe 4), met
   "flush_ready, partition 0", slice, 114.5 (pipe 2), 269.7 (pipe 2), 122.4 (pipe 2), met
   "flush_empty, partition 0", slice, 137.5 (pipe 0), 242.6 (pipe 2), 111.9 (pipe 2), met
   "upd_valid, partition 1", slice, 146.2 (pipe 13), 230.3 (pipe 9), 103.5 (pipe 9), met
   "upd_data, partition 1", slice, 99.9 (pipe 8), 240.2 (pipe 13), 104.9 (pipe 9), met
   "upd_ready, partition 1", slice, 156.5 (pipe 9), 124.1 (pipe 11), 55.9 (pipe 13), met
   "flush_valid, partition 1", slice, 359.7 (pipe 10), 71.4 (pipe 14), 39.3 (pipe 13), met
   "flush_data, partition 1", slice, 411.9 (pipe 9), 42.6 (pipe 14), 24.4 (pipe 12), met
   "flush_ready, partition 1", slice, 113.8 (pipe 10), 263.6 (pipe 12), 122.7 (pipe 12), met
   "flush_empty, partition 1", slice, 118.4 (pipe 8), 258.3 (pipe 10), 120.7 (pipe 10), met
   "upd_valid, partition 2", slice, 154.8 (pipe 21), 221.0 (pipe 17), 97.8 (pipe 18), met
   "upd_data, partition 2", slice, 100.2 (pipe 16), 227.6 (pipe 21), 99.8 (pipe 18), met
   "upd_ready, partition 2", slice, 163.3 (pipe 17), 132.7 (pipe 21), 60.9 (pipe 21), met
   "flush_valid, partition 2", slice, 354.4 (pipe 17), 89.6 (pipe 22), 45.7 (pipe 21), met
   "flush_data, partition 2", slice, 389.0 (pipe 18), 49.1 (pipe 20), 25.3 (pipe 20), met
   "flush_ready, partition 2", slice, 112.0 (pipe 22), 269.8 (pipe 18), 122.2 (pipe 18), met
   "flush_empty, partition 2", slice, 131.5 (pipe 22), 246.6 (pipe 18), 114.2 (pipe 18), met
   "upd_valid, partition 3", slice, 153.4 (pipe 29), 222.1 (pipe 25), 97.8 (pipe 25), met
   "upd_data, partition 3", slice, 97.1 (pipe 24), 232.3 (pipe 29), 100.4 (pipe 26), met
   "upd_ready, partition 3", slice, 160.8 (pipe 25), 131.1 (pipe 29), 62.6 (pipe 29), met
   "flush_valid, partition 3", slice, 348.7 (pipe 24), 84.7 (pipe 29), 43.3 (pipe 29), met
   "flush_data, partition 3", slice, 389.8 (pipe 26), 48.7 (pipe 28), 27.3 (pipe 28), met
   "flush_ready, partition 3", slice, 114.2 (pipe 26), 234.6 (pipe 25), 110.9 (pipe 25), met
   "flush_empty, partition 3", slice, 137.7 (pipe 24), 247.3 (pipe 26), 113.6 (pipe 26), met
   "upd_valid, partition 4", slice, 171.4 (pipe 35), 208.0 (pipe 34), 82.8 (pipe 34), met
   "upd_data, partition 4", slice, 100.7 (pipe 32), 222.1 (pipe 36), 100.1 (pipe 36), met
   "upd_ready, partition 4", slice, 170.1 (pipe 36), 138.3 (pipe 37), 64.2 (pipe 37), met
   "flush_valid, partition 4", slice, 348.0 (pipe 34), 87.5 (pipe 37), 46.6 (pipe 37), met
   "flush_data, partition 4", slice, 400.3 (pipe 33), 53.3 (pipe 36), 29.4 (pipe 36), met
   "flush_ready, partition 4", slice, 122.0 (pipe 34), 249.7 (pipe 36), 113.2 (pipe 36), met
   "flush_empty, partition 4", slice, 148.1 (pipe 38), 243.2 (pipe 34), 112.4 (pipe 34), met
   "upd_valid, partition 5", slice, 142.4 (pipe 45), 220.5 (pipe 41), 92.7 (pipe 41), met
   "upd_data, partition 5", slice, 96.5 (pipe 41), 236.0 (pipe 45), 106.7 (pipe 41), met
   "upd_ready, partition 5", slice, 171.3 (pipe 42), 124.0 (pipe 45), 55.6 (pipe 45), met
   "flush_valid, partition 5", slice, 371.9 (pipe 40), 72.6 (pipe 45), 37.6 (pipe 45), met
   "flush_data, partition 5", slice, 414.1 (pipe 47), 44.0 (pipe 46), 24.3 (pipe 45), met
   "flush_ready, partition 5", slice, 111.3 (pipe 46), 268.0 (pipe 42), 125.8 (pipe 42), met
   "flush_empty, partition 5", slice, 133.0 (pipe 46), 256.4 (pipe 42), 119.3 (pipe 42), met
   "upd_valid, partition 6", slice, 149.8 (pipe 53), 221.5 (pipe 49), 93.4 (pipe 54), met
   "upd_data, partition 6", slice, 98.2 (pipe 49), 226.7 (pipe 51), 98.7 (pipe 51), met
   "upd_ready, partition 6", slice, 168.2 (pipe 49), 135.6 (pipe 53), 63.0 (pipe 53), met
   "flush_valid, partition 6", slice, 352.5 (pipe 50), 90.3 (pipe 53), 47.0 (pipe 53), met
   "flush_data, partition 6", slice, 389.1 (pipe 54), 49.7 (pipe 54), 28.2 (pipe 52), met
   "flush_ready, partition 6", slice, 118.2 (pipe 50), 266.8 (pipe 50), 118.7 (pipe 50), met
   "flush_empty, partition 6", slice, 143.8 (pipe 54), 259.9 (pipe 50), 117.8 (pipe 50), met
   "upd_valid, partition 7", slice, 140.0 (pipe 61), 222.7 (pipe 58), 91.7 (pipe 58), met
   "upd_data, partition 7", slice, 80.7 (pipe 56), 241.7 (pipe 59), 106.5 (pipe 60), met
   "upd_ready, partition 7", slice, 170.1 (pipe 57), 105.1 (pipe 62), 54.6 (pipe 62), met
   "flush_valid, partition 7", slice, 352.7 (pipe 56), 80.0 (pipe 61), 40.6 (pipe 61), met
   "flush_data, partition 7", slice, 404.9 (pipe 57), 47.5 (pipe 62), 24.8 (pipe 60), met
   "flush_ready, partition 7", slice, 108.6 (pipe 62), 263.7 (pipe 58), 122.2 (pipe 58), met
   "flush_empty, partition 7", slice, 121.8 (pipe 56), 250.1 (pipe 58), 116.8 (pipe 58), met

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

The partition passes the sign-off command (runs 070, 076, 082 and 086); the top does not, and every open item stands in ``signoff/pending`` with its figure and cause.
The top's whole run 085 (layout of 666c2fd) meets setup and hold in both modes at every corner, setup at SS by only 0.71 ps and hold at FF by 1.98 ps, and leaves the supply drop open: the drop is read with each partition's current drawn at one point of each of its pins, which the sign-off solver does, so its figure is not the grid's alone (runs/060), and ``make ir-estimate``, with the current spread over the pins, stands in as an estimate (runs/074).
The project's own checks leave flat setup at the die pins and the flow check's readings on the router's extraction open; flat hold at the die pins and the top's hold-buffer share are met (6.92% against under 7%).
The sign-off command does not judge flat timing, the views against their layouts, or whether the budgets of the two levels match, so those rest on ``make flat`` and its tables above, where every link is met and every budget row is confirmed, while flat setup on the die-pin inputs (-34.3 ps at SS, on ``tp_flush_ready``) is open and flat hold at the die pins is met by 2.0 ps at FF in func and 1.3 ps in shift, both counted from the mean of both levels.
The figures of the Estimates section above are not signed off at any corner.
