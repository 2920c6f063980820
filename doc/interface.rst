Kaikoura-PST interface
======================

The top level ``kaikoura_pst`` meets four neighbours.
The 64 LLC tag pipes send updates and take flush requests, the 32 cores and the eight DRAM channels take the four-phase requests of the power-fail sequence, and a bus master reaches the registers over AXI4-Lite.
The pipelines, the walk and the sequencer behind these ports are described in :doc:`plan`.
Every port is active high unless its name ends in ``_n``.

Top-level ports
---------------

Budgets are input and output delays as a share of the period of the port's clock, counted from the mean clock arrival at the registers.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - edge
     - clock, budget
     - meaning
   * - ``clk``
     - in
     - 1
     - west, mid-height
     -
     - core clock
   * - ``rst_n``
     - in
     - 1
     - north
     - asynchronous
     - core reset, both domains
   * - ``axi_rst_n``
     - in
     - 1
     - north
     - asynchronous
     - reset of the AXI slave's ``axi_clk`` logic
   * - ``pwr_fail_warn``
     - in
     - 1
     - north
     - asynchronous
     - power-fail warning, a level
   * - ``tp_upd_valid``
     - in
     - 64
     - west (pipes 0 to 31), east (32 to 63)
     - ``clk``, 65%
     - update valid, bit ``n`` for pipe ``n``
   * - ``tp_upd_ready``
     - out
     - 64
     - west, east
     - ``clk``, 65%
     - update ready
   * - ``tp_upd_data``
     - in
     - 1024
     - west, east
     - ``clk``, 65%
     - pipe ``n`` at ``[16n+15:16n]`` as set ``[10:0]``, way ``[14:11]``, dirty ``[15]``
   * - ``tp_flush_valid``
     - out
     - 64
     - west, east
     - ``clk``, 65%
     - flush valid
   * - ``tp_flush_ready``
     - in
     - 64
     - west, east
     - ``clk``, 65%
     - flush ready
   * - ``tp_flush_data``
     - out
     - 960
     - west, east
     - ``clk``, 65%
     - pipe ``n`` at ``[15n+14:15n]`` as set ``[10:0]``, way ``[14:11]``
   * - ``core_flush_req``
     - out
     - 32
     - north
     - ``clk``, 55%
     - flush request, bit ``i`` for core ``i``
   * - ``core_flush_ack``
     - in
     - 32
     - north
     - ``clk``, 55%
     - flush acknowledge
   * - ``dram_drain_req``
     - out
     - 8
     - south
     - ``clk``, 50%
     - drain request, bit ``j`` for channel ``j``
   * - ``dram_drain_ack``
     - in
     - 8
     - south
     - ``clk``, 50%
     - drain acknowledge
   * - ``pf_active``
     - out
     - 1
     - north
     - ``clk``, 50%
     - a sequence is running (STATUS state 1 to 3)
   * - ``pf_done``
     - out
     - 1
     - north
     - ``clk``, 50%
     - the sequencer is in DONE
   * - ``pf_miss``
     - out
     - 1
     - north
     - ``clk``, 50%
     - the deadline was missed in this sequence
   * - ``axi_clk_out``
     - out
     - 1
     - north
     -
     - ``axi_clk`` forwarded to the bus master
   * - ``s_axi_*``
     -
     -
     - north
     - ``axi_clk_out``, 40%
     - AXI4-Lite slave, listed below
   * - ``scan_en``
     - in
     - 1
     - south
     - shift
     - scan shift enable, low in functional operation
   * - ``scan_in``
     - in
     - 2
     - south
     - shift
     - chain 0 through partitions 0 to 3 and then the spine, chain 1 through partitions 4 to 7
   * - ``scan_out``
     - out
     - 2
     - south
     - shift
     - chain outputs (0 in RTL, stitched in layout)

.. list-table::
   :header-rows: 1

   * - AXI4-Lite port
     - dir
     - width
   * - ``s_axi_awvalid``, ``s_axi_wvalid``, ``s_axi_bready``, ``s_axi_arvalid``, ``s_axi_rready``
     - in
     - 1 each
   * - ``s_axi_awaddr``, ``s_axi_araddr``
     - in
     - 12 each
   * - ``s_axi_wdata``
     - in
     - 32
   * - ``s_axi_wstrb``
     - in
     - 4
   * - ``s_axi_awready``, ``s_axi_wready``, ``s_axi_bvalid``, ``s_axi_arready``, ``s_axi_rvalid``
     - out
     - 1 each
   * - ``s_axi_bresp``, ``s_axi_rresp``
     - out
     - 2 each
   * - ``s_axi_rdata``
     - out
     - 32

Tag-pipe ports
--------------

Pipe ``n`` is served by bank ``n mod 8`` of partition ``n / 8``, through a register slice at the die edge that holds up to two updates and two flushes of the pipe (see Tag-pipe slices in :doc:`plan`).
Both ports of a pipe use the valid and ready handshake, and a transfer takes place at an edge where both are high.
Every tag-pipe output is driven by a register of the slice, and every input goes straight into the slice's registers.

``tp_upd_ready`` is registered.
It is high while the slice has room for two updates after the edge and the partition's ``upd_ready`` was high one cycle before, so it rises one cycle after the end of the initialization pass and then stays high until the next core reset, and a tag pipe can send one update every cycle.
An update reaches the partition's port one cycle after its handshake at the pins.
An update whose way is 15 or whose set bit 0 differs from ``n mod 2`` is accepted, ignored and counted in the partition's ``DROPS`` register.
Every other update takes effect as described under Sets, ways and banks in :doc:`plan`.

While the walk command is high, the tracker offers one flush request for every line it holds as dirty.
``tp_flush_valid`` stays high and ``tp_flush_data`` stays stable until the transfer, and a pipe can take one flush every cycle.
A flush is offered at the pins one cycle after it leaves the partition.
No new flush is picked while the walk command is low.
A flush picked before the walk command falls stays offered until it is taken, so a pipe can still offer up to five flushes after the fall (one in the bank's pick register, two in its skid buffer and two in the slice).
The tag pipe answers them like repeated flushes.
The order of the flushes of one pipe is free.
The tag pipe must answer each flush by writing the line back if it is dirty and sending a clean update for it.
A line whose clean update arrives later than the pass hold-off is flushed again, and a flush of a line that is already clean must be answered without a write-back.

Core and DRAM handshakes
------------------------

Both handshakes are four-phase: the request rises, the acknowledge rises, the request falls and the acknowledge falls.
A request rises for every core in ``CORE_MASK`` when the sequence starts and for every channel when a drain starts.

* ``core_flush_ack`` must rise only when every write-back of that core has reached the tag pipes' update ports.
* ``dram_drain_ack`` must rise only when the channel's write queue has written to DRAM every write-back whose clean update reached the tracker before ``dram_drain_req`` rose, including write-backs still in transit to the channel.
* Each acknowledge must fall after its request falls.

The sequencer counts an acknowledge that is high while its request is high, and a core's request falls once its acknowledge has been counted.
After a token fall it drops the drain requests and raises them again only after every drain acknowledge has fallen.
The sequencer leaves DONE only when every acknowledge is low.

Registers
---------

The AXI4-Lite slave decodes a 12-bit byte address and ignores address bits 1:0.
It holds at most one write and one read at a time, and every response is OKAY.
Address and write data may arrive in either order or together, and the write is performed when both have been accepted.
Byte lanes whose ``s_axi_wstrb`` bit is low are not written.
A read of an address outside the map returns 0, and a write to it or to a read-only register is ignored.
A read that is accepted after the response of a write has been given returns the written value.

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - reset
     - contents
   * - 0x000
     - ID
     - RO
     - 0x5053_5401
     - identification
   * - 0x004
     - CTRL
     - RW
     - 0
     - bit 0 ``sw_walk`` requests a software walk, which the walk command follows in IDLE, other bits read 0
   * - 0x008
     - STATUS
     - RO
     - 0
     - sequencer status, below
   * - 0x00C
     - CORE_MASK
     - RW
     - 0xFFFF_FFFF
     - bit ``i`` set for each core that takes part in the core flush
   * - 0x010
     - CORE_LIMIT
     - RW
     - 0x0000_4000
     - cycles allowed in CORE_FLUSH
   * - 0x014
     - WALK_LIMIT
     - RW
     - 0x0010_0000
     - cycles allowed in LLC_WALK, summed over returns
   * - 0x018
     - DRAIN_LIMIT
     - RW
     - 0x0000_4000
     - cycles allowed in DRAM_DRAIN, summed over returns
   * - 0x01C
     - DEADLINE
     - RW
     - 0x0020_0000
     - cycles from the start of the sequence after which ``pf_miss`` rises
   * - 0x020
     - ELAPSED
     - RO
     - 0
     - deadline timer
   * - 0x024
     - CORE_MISS
     - RO
     - 0
     - bit ``i`` set for each masked core that had not acknowledged at ``CORE_LIMIT``
   * - 0x028
     - DRAIN_MISS
     - RO
     - 0
     - bits 7:0 for channels without a high ack to a high request at ``DRAIN_LIMIT``, bit 8 left and bit 9 right column not done at ``WALK_LIMIT``
   * - 0x02C
     - FLUSH_LEFT
     - RO
     - 0
     - bits 30:0 left column flush count, bit 31 reads 0
   * - 0x030
     - FLUSH_RIGHT
     - RO
     - 0
     - bits 30:0 right column flush count, bit 31 reads 0
   * - 0x040 + 4k
     - DROPS0 to DROPS7
     - RO
     - 0
     - bits 15:0 dropped updates of partition ``k``, saturating, bits 31:16 read 0

.. list-table::
   :header-rows: 1

   * - STATUS bits
     - contents
   * - 2:0
     - state (0 IDLE, 1 CORE_FLUSH, 2 LLC_WALK, 3 DRAM_DRAIN, 4 DONE)
   * - 3
     - deadline missed, equal to ``pf_miss``
   * - 4
     - ``CORE_LIMIT`` expired
   * - 5
     - ``WALK_LIMIT`` expired
   * - 6
     - ``DRAIN_LIMIT`` expired
   * - 7
     - left column done
   * - 8
     - right column done
   * - 9
     - the drain is or was a final drain
   * - 31:10
     - 0

Bits 3 to 6 and 9 of STATUS, CORE_MISS, DRAIN_MISS and ELAPSED clear when a sequence starts and otherwise keep their value until a core reset.
Bits 7 and 8 are live and show whether the column's token has been high for ``TOKEN_HOLD`` cycles while the walk command was high outside CORE_FLUSH.
FLUSH_LEFT and FLUSH_RIGHT follow the count arriving from their column while the walk command is high and keep the last such value while it is low.
DROPS registers clear only on a core reset.
A dropped update is counted from the fifth edge after its handshake at the die pins.
``CORE_MASK`` and the three limits are taken when a sequence starts, so a write during a sequence applies to the next one.
A phase that reaches its limit ends after exactly that many cycles, and a limit of 0 acts as 1.
A phase that completes on the edge at which its limit runs out completes normally and records nothing.
``DEADLINE`` is compared in every cycle of a sequence, so a write during a sequence applies at once.

Partition ports
---------------

The partition ``pst_partition`` is hardened once and placed eight times.
Its budgets are given under Port budgets in :doc:`plan`.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - edge
     - meaning
   * - ``clk``
     - in
     - 1
     - inner
     - core clock from the tap
   * - ``rst_n``
     - in
     - 1
     - inner
     - synchronised core reset from the spine's repeater register
   * - ``upd_valid``
     - in
     - 8
     - outer
     - update valid of pipe ``p``, from the slice's registers
   * - ``upd_ready``
     - out
     - 8
     - outer
     - registered, low in reset and during the initialization pass
   * - ``upd_data``
     - in
     - 128
     - outer
     - pipe ``p`` at ``[16p+15:16p]``
   * - ``flush_valid``
     - out
     - 8
     - outer
     - registered
   * - ``flush_ready``
     - in
     - 8
     - outer
     - the slice's registered ready, reaches only the enables of the skid buffer's head and skid registers
   * - ``flush_empty``
     - in
     - 8
     - outer
     - the pipe's slice holds no flush, from the slice's registers
   * - ``flush_data``
     - out
     - 120
     - outer
     - pipe ``p`` at ``[15p+14:15p]``, registered
   * - ``spine_walk``
     - in
     - 1
     - inner
     - walk command from the spine's repeater register
   * - ``spine_drops``
     - out
     - 16
     - inner
     - saturating count of dropped updates over all pipes, registered, cleared by reset only
   * - ``hop_in``
     - in
     - 32
     - north, near the inner corner
     - hop word from the northern neighbour or the spine
   * - ``hop_out``
     - out
     - 32
     - south, near the inner corner
     - registered hop word to the southern neighbour or the spine
   * - ``scan_en``
     - in
     - 1
     - inner
     - opens the bank clock gates and holds the macro write enables off
   * - ``scan_in``
     - in
     - 1
     - inner
     - chain input (unconnected in RTL)
   * - ``scan_out``
     - out
     - 1
     - inner
     - chain output (0 in RTL), ending in a lockup latch in layout

Partition ``k`` connects its pipe ``p`` to the slice of top pipe ``8k + p``.
The spine drives ``hop_in`` of partitions 0 and 4, partition ``k`` drives ``hop_in`` of partition ``k + 1`` within a column, and ``hop_out`` of partitions 3 and 7 returns to the spine.

Ports in reset
--------------

No port accepts a transfer while the logic behind it is in reset.

.. list-table::
   :header-rows: 1

   * - ports
     - while ``rst_n`` is low
     - while ``axi_rst_n`` alone is low
     - after the reset
   * - ``tp_upd_ready``
     - low from the fourth edge that samples ``rst_n`` low (the slice's first reset stage)
     - unchanged
     - rises one cycle after the partition's ``upd_ready``, when the initialization pass ends
   * - ``tp_flush_valid``
     - low from the fifth edge that samples ``rst_n`` low
     - unchanged
     - low until the walk command rises
   * - ``core_flush_req``, ``dram_drain_req``, ``pf_*``
     - low from the second edge that samples ``rst_n`` low
     - unchanged
     - low until a warning
   * - ``s_axi_bvalid``, ``s_axi_rvalid``
     - low at once
     - low at once
     - may rise once the ``axi_clk`` domain's synchroniser releases
   * - ``s_axi_awready``, ``s_axi_wready``, ``s_axi_arready``
     - low from the first ``axi_clk`` edge that samples the reset low
     - low from the first ``axi_clk`` edge that samples the reset low
     - may rise once the ``axi_clk`` domain's synchroniser releases
   * - ``axi_clk_out``
     - keeps running, with one period stretched by a ``clk`` cycle where the divider takes its phase at the start and at the end of the reset
     - keeps running
     - keeps running

A master can present an access or an update in the first cycle after a reset ends.
It is accepted when the ready rises, and the master keeps it presented until then.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - An update and the walker's read of the same pair
     - With the update's handshake at cycle ``t``, a read issued at ``t+2`` or later returns the new contents. A read issued at ``t+1`` or earlier that is still in flight at ``t+1`` carries the sticky flag, so it cannot clear the summary bit, and a later read flushes the line or clears the bit. No dirty line is lost.
   * - An update and a summary clear of the same pair on one edge
     - The summary bit stays set.
   * - A clean update and the issue of a read of the same pair on one edge
     - The mark stays set.
   * - Two updates to one set
     - Two in one cycle are impossible, because a set belongs to one pipe and a pipe takes one update a cycle. Successive updates to one line take effect in order and the last one wins. Updates to different ways of a set are independent.
   * - A repeated or stale flush
     - Allowed and answered like the first. A stale flush names a line that was dirty at the die pins at some time from the cycle before the sequencer's walk register rose, or, for a flush held over a fall of the walk command, during the walk that picked it. A flush of a line that is already clean gets no write-back. A clean update that the tag pipe sends for it again is harmless.
   * - An AXI write and a sequencer update of one register
     - Cannot meet, because the registers that the sequencer updates are read-only and writes to them are ignored. A write to CTRL during a sequence changes only ``sw_walk``.
   * - A warning during a software walk
     - The sequence starts and the walk command stays high from the software walk to DONE. Flush counts run on from the software walk.
   * - A warning that falls during a sequence
     - The sequence runs on to DONE. A warning that rises again before the return to IDLE starts nothing.
   * - A dirtying update during a drain
     - If its token falls before the drain completes, the sequencer returns to LLC_WALK and drains again. A final drain ignores the tokens.
   * - A flush port that stays not ready
     - The bank's flushes wait, its column never becomes done, and ``WALK_LIMIT`` leads to a final drain.
   * - A reset during an AXI transfer
     - The transfer is aborted without a response. Under ``axi_rst_n`` alone a write whose address and data have both been accepted, at the latest on the first ``axi_clk`` edge that samples the reset low, takes effect whole, any other write takes no effect, and every other register keeps its value.
   * - A core reset during tag-pipe traffic
     - Updates accepted before the reset, also those held in a slice, are lost with the tracked state. A flush still offered at the fifth edge that samples ``rst_n`` low is withdrawn without a transfer, and one may be taken before it. The LLC must be reset with the tracker.
   * - A software walk cleared and requested again
     - The walk command rises again only after it has been low for ``WALK_REST`` (130) cycles, so that the scrub clears every mark first. A request that ends earlier is not seen.
   * - A walk command that falls while flushes are held
     - Each held flush stays offered until it is taken, up to five a pipe, and no new flush is picked.
   * - A flush still held in a slice when a pass could restart
     - The bank's hold-off restarts when the slice empties, no pass restarts before the slice is empty, and the bank is not done while the slice holds a flush.
   * - A core reset during a core or drain handshake
     - The requests fall. The partner must still drop its acknowledge, and one that is still high when the next sequence raises its request counts as an acknowledge.
   * - Address and write data of one write
     - The order is free, and both may arrive in the same cycle.
   * - A read and a write in the same cycle
     - Both are served. A read of the register being written returns its value from before or after the write, and the order is free.
