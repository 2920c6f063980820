Integration notes
=================

``kaikoura_pst`` is delivered as one hardened top with eight placed copies of the hardened partition ``pst_partition``.
Its ports, registers and handshake rules are given in :doc:`interface`, and its sizes and budgets in :doc:`plan`.

Clocks
------

``clk`` enters on the north edge and is the only clock input.
It runs at 1.4 GHz in functional operation and at 100 MHz during scan shift.
The AXI4-Lite slave runs on ``axi_clk``, which the spine divides from ``clk`` by two and forwards on ``axi_clk_out``.
The bus master must take ``axi_clk_out`` as its clock, because the AXI budgets count from that pin.
The core handshake, the DRAM drain handshake and the tag-pipe ports are synchronous to ``clk``.

Resets and asynchronous inputs
------------------------------

``rst_n``, ``axi_rst_n`` and ``pwr_fail_warn`` are the only asynchronous inputs.
Each is synchronised inside the spine and is constrained only by a maximum delay of one ``clk`` period from its pin.

.. list-table::
   :header-rows: 1

   * - reset
     - resets
     - minimum low time
   * - ``rst_n``
     - both clock domains, the tracked state and every register
     - 8 ``clk`` cycles
   * - ``axi_rst_n``
     - the AXI slave's ``axi_clk`` logic, keeping every register
     - 4 ``axi_clk`` cycles

The LLC must be reset together with ``rst_n``, because a core reset clears the tracked dirty state.
``tp_upd_ready`` stays low after a core reset until every bank has cleared its macros, and the tag pipes must hold their updates until it rises.
``clk`` must keep running during both resets.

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
Their outer edges face the west and east die edges, where the tag-pipe pins of pipes 0 to 31 and 32 to 63 sit.
The spine runs between the columns, and its ports sit on the north and south edges.
The partition's clock pin is on its inner edge at mid-height, and the top's H-tree drives all eight.

Power
-----

The partition brings its supplies out as M6 straps, which the top's M7 straps cross and join.
The top carries power down to them on M7, M8 and M9, and is fed from flip-chip bumps over the whole die.
Each rail's 16 um pads form a square array at a pitch of 50 um, offset from the other rail's by 25 um in x and y, and land on bands of M9 straps of their own net, which are the top's supply pins.
The static IR drop is shared out between the levels as the specification gives.
The top's share runs from the bumps to the partition's pins, and the partition's from its pins to its cells.

Hand-off views
--------------

The Makefile builds the views of both levels from a clean checkout.

.. list-table::
   :header-rows: 1

   * - view
     - contents
   * - GDS
     - the partition and the top, each merged with the kit's cells and macros
   * - LEF
     - the partition's abstract for the top, and the top's abstract for the chip
   * - Liberty
     - timing models at the slow and fast corners
   * - netlist
     - the final Verilog of each level
   * - SPEF
     - extracted parasitics of each level at the slow and fast corners
   * - SDC
     - the constraints of each level for the func and shift modes

The top's clock-tree script, its tap report at SS and FF and the flat timing results across both levels come with the views.
