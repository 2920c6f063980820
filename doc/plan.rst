Kaikoura-PST specification
==========================

Kaikoura-PST keeps track of every dirty line of the 32-slice last-level cache (LLC) of the server processor.
On a power-fail warning its sequencer has every one of those lines written back to DRAM before the hold-up energy runs out.
The LLC holds 60 MB in 64-byte lines, and each slice has 2,048 sets of 15 ways served by two tag pipes.
Each tag pipe reports every change of a line's dirty state on an update port, and on the walk command it receives a flush request for each line that is still dirty on its flush port.

The design is one hardened partition, ``pst_partition``, placed eight times as ``u_part0`` to ``u_part7``, and a top level, ``kaikoura_pst``, which holds the spine ``u_spine`` (``pst_spine``) and the wiring between them.
A partition tracks four slices through eight tag pipes.
The spine holds the power-fail sequencer, the deadline timer, the AXI4-Lite registers, the clock divider and the reset synchronisers.
The kit is ASAP7 and the core clock runs at 1.4 GHz.
Ports and registers are specified in :doc:`interface`.

.. list-table::
   :header-rows: 1

   * - level
     - module
     - instances
     - cells (estimate)
   * - partition
     - ``pst_partition``
     - ``u_part0`` to ``u_part7``
     - 35,000 each
   * - top
     - ``kaikoura_pst``, holding ``u_spine``
     - one
     - 25,000 of its own

Figures marked as estimates rest on the plan, on the typical-only Liberty of the SRAM macro or on its abstract power model.
They are replaced by measured figures as the runs report them.


Sets, ways and banks
--------------------

The partition's package sets the bank count ``BANKS`` to 8, the value that the RTL builds, and its elaboration check rejects every other value.
At 8, bank ``p`` serves tag pipe ``p`` of the partition.
Tag pipe ``n`` of the top is pipe ``p = n mod 8`` of partition ``k = n / 8``, which serves slice ``4k + p/2`` and the sets of that slice whose set bit 0 equals ``p mod 2``.
A bank therefore tracks 1,024 sets of 15 ways (15,360 lines) in two ``fakeregfile_128x64`` macros of 128 rows by 64 bits.
The update word is decoded as follows.

.. list-table::
   :header-rows: 1

   * - field
     - bits
     - use
   * - set
     - ``[10:0]``
     - bit 0 must equal ``p mod 2``, bit 1 selects the macro, bits 3:2 select the field ``f`` of the word, bits 10:4 select the row
   * - way
     - ``[14:11]``
     - way ``w`` from 0 to 14 is bit ``16f + w`` of the word, and 15 is not a way
   * - dirty
     - ``[15]``
     - 1 for a dirtying update, 0 for a cleaning one

Each 64-bit word holds the dirty vectors of four sets in 16-bit fields.
Bit 15 of every field has no line and is masked wherever a field is tested.
A dirtying update writes ones under a one-hot mask on its way's bit, and a clean update writes zeros under the same mask, so no update needs a read of the old contents.
An update whose way is 15 or whose set bit 0 is wrong completes its handshake, writes nothing and is counted on ``spine_drops``.

The rows at one address in both macros of a bank form a pair, which covers eight sets and 120 lines.
Each bank keeps two 128-bit registers indexed by pair.
The summary bit of a pair is set by every dirtying update to it and cleared only when a read finds both rows clean.
The mark of a pair is set by every clean update to it and cleared when a read of the pair is issued.

The plan also allows ``BANKS = 16``, should trial synthesis call for it. Each bank would then hold one macro, its summary bit would cover two consecutive rows and two banks would share the flush port of one tag pipe.
Both values keep 16 macros and 1,024 summary bits in a partition.
Four banks are not accepted, because two tag pipes would then compete for one macro write port and a single walker would miss the first-flush bound.


Update pipeline
---------------

Cycle 0 is the clock edge at which the handshake completes at the partition's pin.
The port register runs on the ungated clock.

.. list-table::
   :header-rows: 1

   * - cycle
     - stage
     - action
   * - 0
     - port register
     - takes the update when ``upd_valid`` and ``upd_ready`` are both high
   * - 1
     - write register
     - holds macro, row, mask and data, sets the summary bit (dirty) or the mark (clean), counts a drop
   * - 2
     - macro write
     - the masked write reaches the macro
   * - 3
     - macro read
     - the first read that returns the new contents
   * - 4
     - read data register
     - the walker holds the updated row

An update is therefore visible to the walker by cycle 4, which is the bound of the specification.
The pipeline never stalls, and ``upd_ready`` is low only in reset and during the initialization pass, so a tag pipe can issue one update every cycle.


Walker
------

Each bank's walker issues at most one pair read a cycle.
It scrubs while the walk command is low and walks while it is high.
A read passes through the following stages, where cycle ``r`` is the edge at which the search result is registered as the read row.

.. list-table::
   :header-rows: 1

   * - cycle
     - stage
   * - ``r``
     - read row register (the read is issued)
   * - ``r+1``
     - macro read of both rows
   * - ``r+2``
     - read data register, where the result is judged
   * - ``r+3``
     - way-search queue (a dirty result while walking)

A result is clean when neither row has a dirty bit outside bit 15 of each field.

Summary clear and the sticky flag
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every read in flight carries a sticky flag.
The flag is set by any dirtying update to the same pair whose cycle 1 falls at or after cycle ``r`` of the read.
A clean result without the sticky flag clears the summary bit, and any other result leaves it set.
A set and a clear of one summary bit on the same edge leave it set.
An update whose write reaches the macro on the edge of the read (update cycle 1 equal to ``r``) is thus caught, and so is one that arrives while a clean result waits to be judged.

Scrub and the marked-pair register
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A summary bit stays set after evictions have cleaned its pair until a read finds the pair clean.
Stale bits would delay the first flush of a walk, so the walker scrubs between walks.
The scrub reads the marked pairs one a cycle, because a summary bit turns stale only through a clean update, which marks its pair.
The scrub's results only clear summary bits.
It never issues a flush.
A mark set and cleared on the same edge stays set, because a read issued on the edge of the clean update's cycle 1 cannot see its write.

A set pair that has no mark and no read in flight has had no clean update since its last read was issued, so it holds a dirty line.
The walk's search relies on this when it takes unmarked pairs first.

Walk passes
~~~~~~~~~~~

When the bank's walk register rises, the walker freezes a copy of the marks (``walk_marks``) and starts a pass by loading ``pass_pending`` from the summary.
The search then takes pending pairs that are not marked in ``walk_marks`` first and the marked ones after them.
It never picks a pair whose read is in the read pipeline or in the way-search queue.
Issuing a read clears the pair's pending bit.
Marks that change after the walk started do not change the order of that walk.

A clean result is dropped.
A dirty result enters the way-search queue, which holds three pairs of 120 bits with their row (``QUEUE_DEPTH``).
The way search takes its next pair from the queue's head, or straight from the read data register when the queue is empty, and holds the pair that it is searching in a register of its own.
The way search emits one flush a cycle into the flush port's skid buffer, and the order of the flushes of a bank is free.
The search issues a read only while the queue has room for it and for every read already in flight.
A scrub read that is still in flight when the walk starts is left out of the first pass's pending bits and ends like a walk read, so a dirty result is queued for flushing.
A dirtying update that reaches a pair during a pass makes the pair pending again, and so does a read that ends clean with its sticky flag set, so such a line is flushed in the same pass.

A pass ends when ``pass_pending`` is zero and the read pipeline and the queue are empty.
The next pass starts over the summary bits still set once the skid buffer and the pipe's slice are empty and 64 cycles (the pass hold-off) have passed since the bank's last flush handshake and since the slice was last seen holding a flush.
The hold-off therefore counts from the last flush's handshake at the die pins, and the tag pipe's round trip from that handshake to the handshake of the line's clean update at the die pins must be at most 63 cycles, the hold-off less one, because a clean update taken at the pins in the cycle of the restart is still in the slice and the port register when the pass's first read issues.
The partition registers the slice's ``flush_empty`` and sees it one cycle late, so the bank also waits for the cycle after its own flush handshake, in which the register cannot yet show the flush in the slice.
A line whose clean update has not arrived by then is flushed again, and the tag pipe must answer a repeated flush like the first.
A slower round trip costs repeated flushes, never a lost line.
In a walk without dirtying updates whose clean updates all arrive within 63 cycles of their flushes, the sequencer leaves LLC_WALK at most 224 cycles after the last flush handshake at the die pins.
The bound adds the hold-off with the cycle of the registered ``flush_empty`` (65), the restart and the load of ``pass_pending`` (2), one pass of 128 reads, the macro read, the read data register, the summary clear and the bank's done (4), ``hop_out`` (1), two cycles for each of three further partitions (6), the spine's input register (1), ``TOKEN_HOLD`` (16) and the sequencer's state register (1).
A fully dirty walk with 63-cycle round trips takes exactly that long, because the last flushes of every bank, those of partitions 0 and 4 among them, come on one edge.

A bank is done when it is walking, its summary is zero and its read pipeline, queue, skid buffer and slice are empty.
The partition is done when its eight banks are done.
The walker keeps walking while the command is high, so a dirtying update that arrives between passes starts a new pass after the hold-off.
Such a pass loads ``pass_pending`` two cycles after the update sets the summary bit and issues its first read in the next cycle, so an update that arrives after the hold-off has run out has its line at the die pins by cycle 10 after its handshake there.

Walk command to first flush
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Cycle 0 is the edge at which the sequencer's walk register rises.

.. list-table::
   :header-rows: 1

   * - cycle
     - stage
   * - 0
     - sequencer walk register
   * - 1
     - spine repeater register of the partition
   * - 2
     - partition input register (``walk_q``)
   * - 3
     - bank walk register, ``walk_marks`` and ``pass_pending`` loaded
   * - 4
     - search result registered as read row
   * - 5
     - macro read
   * - 6
     - read data register
   * - 7
     - way search
   * - 8
     - partition's flush port register (head of the skid buffer)
   * - 9
     - slice head register, ``tp_flush_valid`` at the die pins

The specification requires the first flush on every tag-pipe flush port of a bank with dirty lines by cycle 11 at the die pins, and the pipeline reaches it at cycle 9.
The bound counts the lines that are dirty at the die pins by cycle 0; a line dirtied later is flushed in the same pass but may come later.
No read issues on the edge at which the bank's walk register rises, so a scrub read cannot take the first read slot of the walk.
The first read is of a dirty pair whenever the bank has a set pair that is not marked in ``walk_marks``, and the two spare cycles allow two clean marked pairs to be read first.
Between walks the scrub reads one marked pair a cycle while a tag pipe makes at most one clean update a cycle, so marked pairs do not pile up.
A walk that ends and starts again at once would find the marks of the earlier walk still set, so the walk command stays low for ``WALK_REST`` (130) cycles after every fall (see Walk rest), which lets the scrub read all 128 pairs of a bank and clear their marks.

A fully dirty partition walks at one flush a cycle on every port.
With ``flush_ready`` high throughout, the last of the 15,360 flush handshakes of each bank completes at the die pins at cycle 15,369, within the specification's limit of 15,370 cycles from the walk command.
The confirming pass follows after the hold-off and clears the bits of lines whose clean updates have returned.

Initialization pass
-------------------

Macro contents are undefined after power-up and after scan shift.
When its reset pipeline releases, each bank therefore writes zero under a full mask into all 128 rows of both macros, one row a cycle (128 cycles), and only then raises ``upd_ready``.
A core reset that arrives during the pass restarts it.
Macro write enables are held off while ``scan_en`` is high, so a functional run after scan shift must begin with a core reset.
``upd_ready`` rises within 140 clock cycles of the rise of ``rst_n`` at the top's pin.

Hop word
--------

Each column of partitions forms one chain.
The spine drives ``hop_in`` of the northmost partition (0 or 4) with the walk-done token set while the column's walk command is high and a zero count.
Every partition registers ``hop_in`` and drives ``hop_out`` to its southern neighbour from a register, and ``hop_out`` of partition 3 or 7 returns to the spine.

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - value driven by a partition
   * - 31
     - token
     - incoming token AND the partition's done
   * - 30:0
     - count
     - incoming count plus the partition's own count, saturating

The own count is the saturating number of flush handshakes of the partition since ``spine_walk`` rose, and it is cleared while ``spine_walk`` is low.
A partition is never done while ``spine_walk`` is low.

A column is done when its token has been high at the spine for 16 consecutive cycles (``TOKEN_HOLD``).
The hold count runs while the walk command is high and is held at zero during CORE_FLUSH, so that no token seen before the cores have acknowledged can end the walk.
The hold must exceed the delay from a tag-pipe update pin to the token at the spine, which is at most 12 cycles: 1 in the slice and 1 more for an update held in its second entry, 1 to the summary, 1 to the bank's done, 1 to ``hop_out``, 2 for each of three further partitions and 1 for the spine's input register.

Sequencer
---------

The sequencer runs on ``clk`` and has five states.
``pwr_fail_warn`` passes through a two-stage synchroniser, and the synchronised warning's rising edge starts a sequence.
A warning that is high when reset ends also starts one, so a warning that is high at the pin on the second edge that samples ``rst_n`` high starts a sequence on the fourth such edge.
The sequence starts at most 4 cycles after the warning rises at the pin.

.. list-table::
   :header-rows: 1

   * - state
     - code
     - drives
     - next state
   * - IDLE
     - 0
     - walk command from ``CTRL.sw_walk``
     - CORE_FLUSH when the synchronised warning rises
   * - CORE_FLUSH
     - 1
     - ``core_flush_req`` for every core in ``CORE_MASK``, walk command from ``CTRL.sw_walk``
     - LLC_WALK when every masked core has acknowledged or ``CORE_LIMIT`` expires
   * - LLC_WALK
     - 2
     - walk command
     - DRAM_DRAIN when both columns are done or ``WALK_LIMIT`` expires
   * - DRAM_DRAIN
     - 3
     - walk command, ``dram_drain_req`` on all eight channels during a request
     - DONE when the drain completes or ``DRAIN_LIMIT`` expires, LLC_WALK after a token falls
   * - DONE
     - 4
     - ``pf_done``
     - IDLE when the synchronised warning and every acknowledge are low

``pf_active`` is high in codes 1 to 3.

Core flush
~~~~~~~~~~

Each masked core takes a four-phase handshake on ``core_flush_req`` and ``core_flush_ack``.
A core has acknowledged when its ack is high while its request is high.
Its ack means that every write-back of that core has reached the tracker's update ports.
Each core's request falls once its ack has been seen, and any request still high falls when the sequencer leaves CORE_FLUSH.
The sequencer registers every ack, so a request falls on the second edge that samples its ack high.
The return of the acks to zero completes in the background.
At ``CORE_LIMIT`` the cores that have not acknowledged are recorded in ``CORE_MISS``.

Walk and drain
~~~~~~~~~~~~~~

The walk command rises on entry to LLC_WALK and stays high until DONE, through every drain.
At ``WALK_LIMIT`` the columns that are not done are recorded, and the drain that follows is final.

On entry to DRAM_DRAIN all eight ``dram_drain_req`` rise.
A channel's ack must mean that its write queue has written to DRAM every write-back whose clean update reached the tracker before ``dram_drain_req`` rose, including write-backs still in transit to the channel.
A normal drain completes when all eight acks are high and both tokens have stayed high since the requests rose.
If a token falls first, the sequencer drops the requests, waits in DRAM_DRAIN for every ack to fall and returns to LLC_WALK.
The sequencer takes every ack through a register of its own, so it returns on the edge after the requests fall when every ack is already low, and otherwise on the second edge after the last ack falls at the pin.
A final drain ignores the tokens and completes on the acks alone.
At ``DRAIN_LIMIT`` the channels without a high ack to a high request are recorded, and the sequencer goes to DONE.

After the core flush, dirtying updates can come only from cores that missed ``CORE_LIMIT`` or are outside ``CORE_MASK``.
The token check catches such an update when its handshake at the die pins comes 12 or more cycles, the hop delay (see Hop word), before the edge at which the drain completes.

Limits, deadline and DONE
~~~~~~~~~~~~~~~~~~~~~~~~~

Each phase has a timer, loaded with its limit when the sequence starts, that counts the cycles spent in the phase.
The timers are not reloaded when the sequencer returns to a phase, so the time in each phase is bounded by its limit and every sequence reaches DONE.
The wait for the acks to fall after a token fall counts as drain time.
A started sequence always runs to DONE, also when the warning falls during it, and only a core reset ends it early.

The deadline timer (``ELAPSED``) counts the cycles from the start of the sequence to DONE, holds its value in DONE and saturates at its full 32-bit count.
``pf_miss`` rises two cycles after ``ELAPSED`` first equals or exceeds ``DEADLINE`` at an edge from the start of the sequence to DONE, the DONE edge included, because the compare is registered in halves ahead of the miss register, and it stays high until the next sequence starts.
A ``DEADLINE`` of 0 therefore gives ``pf_miss`` two cycles after the start, and a ``DEADLINE`` written after DONE changes nothing.
The deadline does not change the course of the sequence.

DONE returns to IDLE when the synchronised warning is low and every ``core_flush_ack`` and ``dram_drain_ack`` is low.
It returns on the later of the second edge that samples every acknowledge low and the third that samples the warning low.
A later warning then starts a full new sequence, which clears the status and miss registers.

Software walk
~~~~~~~~~~~~~

``CTRL.sw_walk`` raises the walk command while the sequencer is in IDLE, and clearing it in IDLE ends the software walk.
A warning during a software walk starts the normal sequence, and the walk command stays high from the software walk through to DONE, so the partitions' flush counts include the flushes of the software walk.
Once the walk command is high outside IDLE, it stays high until DONE.

Walk rest
~~~~~~~~~

After the walk command falls it stays low for at least ``WALK_REST`` (130) cycles, counted by a timer in the sequencer that a core reset clears.
The walk command rises again on the 131st edge after its fall at the earliest (``WALK_REST`` + 1).
A software walk requested during the rest starts then, and so does the walk command of LLC_WALK, whose phase timer runs meanwhile.
The rest covers the scrub of all 128 pairs of a bank at one a cycle and the two cycles of the walk command's way to the banks.


Tag-pipe slices
---------------

Each tag pipe meets the die pins through ``pst_tag_stage``, which stands in the top's west or east strip beside the pipe's pins and holds an update slice and a flush slice.
Each slice holds two entries and has registered ready and valid on both sides, so it passes one transfer a cycle and adds one cycle of latency in each direction.

.. list-table::
   :header-rows: 1

   * - register
     - slice
     - takes
     - drives
   * - ``upd_capture_valid_q``, ``upd_capture_data_q``
     - update
     - ``tp_upd_valid`` and ``tp_upd_data`` when ``tp_upd_ready`` was high, else its own value
     - the partition's ``upd_valid`` and ``upd_data`` when the second entry is empty
   * - ``upd_held_valid_q``, ``upd_held_data_q``
     - update
     - the capture entry when the partition's ``upd_ready`` is low
     - the partition's port, ahead of the capture entry
   * - ``upd_ready_q``
     - update
     - room for two entries after the edge and the partition's ``upd_ready``
     - ``tp_upd_ready``
   * - skid buffer head
     - flush
     - the partition's flush, selected by ``tp_flush_ready``
     - ``tp_flush_valid`` and ``tp_flush_data``
   * - skid buffer second entry
     - flush
     - the partition's flush while the head waits
     - the partition's ``flush_ready`` (low when full) and, with the head, ``flush_empty``

``tp_flush_ready`` only selects between terms that the slice prepares a cycle ahead, as in the partition's skid buffer.
The update slice captures the pins under the registered ready alone, so an update pin reaches its register through one multiplexer.
An update in the capture entry that the partition does not take moves to the second entry, and ``tp_upd_ready`` is low while both entries are full.
The partition's ``upd_ready`` is low only in reset and during the initialization pass, so the second entry fills only then.

Each slice takes the synchronised core reset through a repeater register of its side in the spine and a two-stage reset pipeline of its own, the same depth as a partition's.
``upd_ready_q`` is cleared from the first stage and the entries from the second, so ``tp_upd_ready`` is low before the slice's logic resets.
An update held in a slice at a reset is lost like one in the partition's port register.

Clocks, modes and resets
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - period
     - modes
   * - ``clk``
     - port ``clk``
     - 714 ps in func, 10 ns in shift
     - func, shift
   * - ``axi_clk``
     - ``pst_clock_divider``, a clock gate on ``clk`` whose enable ``phase_q`` toggles every cycle
     - 1,428 ps
     - func
   * - ``axi_clk_out``
     - output port forwarding ``axi_clk`` to the AXI master
     - 1,428 ps
     - func

The mode func has ``scan_en`` low.
The mode shift has ``scan_en`` high, which opens every bank clock gate and the divider's gate and holds every macro write enable off.
In func, each bank's clock gate is open only while the bank has work: in reset and during the initialization pass, while an update is in its port or write register, while the walk command is high at the bank's input or its walk register, while a mark waits for the scrub, while a read is in flight or a pair waits in the pick register, while the hold-off runs, in the cycle after a flush handshake, and while the pipe's slice holds a flush.
In every other cycle the bank's gated clock has no edge.
Every flop is a scan flop except the two kit stages of each reset synchroniser, and no scan chain ends on the first stage of a synchroniser.
Every reset is synchronous behind the synchronisers.
The AXI registers sit on ``clk`` and are written from the ``axi_clk`` domain, which is the same clock gated, so those paths are timed as synchronous.

Resets
~~~~~~

``rst_n`` is the core reset and resets both domains.
``pst_reset_sync`` on ``clk`` clears two kit flops at once (``rst_async_n``) and releases them after two edges.
A third, ordinary flop gives ``rst_sync_n``, so every flop behind it sees the assertion on the same edge, and ``rst_async_n`` of ``clk`` drives nothing else.
Each partition, and each side's tag-pipe slices, receives ``rst_sync_n`` through one repeater register in the spine and passes it through a two-stage reset pipeline.
``upd_ready`` is cleared from the first stage and the bank logic from the second, so the port refuses updates before the logic behind it is reset.
The divider forces ``phase_q`` to 0 in the first cycle of reset and again in the first cycle after it, which gives a known phase even from an unknown power-up state.
``axi_clk`` keeps running through the reset, so the synchronous resets of the ``axi_clk`` domain act.
A core reset clears the tracked state, returns the sequencer to IDLE, restores every register's reset value and starts the initialization pass.
The LLC must be reset with it.

``axi_rst_n`` resets the AXI slave's ``axi_clk`` logic alone.
The ``axi_clk`` domain's synchroniser takes ``rst_n`` AND ``axi_rst_n`` and is built like the one on ``clk``.
The AXI valid outputs (``s_axi_bvalid``, ``s_axi_rvalid``) are gated by ``axi_rst_async_n`` and fall as soon as either reset is asserted.
The ready outputs follow the synchronous reset and are low from the first ``axi_clk`` edge that samples the reset low, so the slave's flops and the master see the same handshake on every edge.
Beyond the synchroniser's own third flop, ``axi_rst_async_n`` reaches only the two valid outputs and no flop's data or enable input, so an AXI reset can drop a write but never tear one.
An AXI reset alone aborts the transfer in progress without a response and keeps every register, the sequencer, the partitions and the initialization pass as they are, except for a write whose address and data have both been accepted (see the interface's Where requests meet).
There is no reset of the ``clk`` domain alone.

.. _reset-lengths:

Reset lengths
~~~~~~~~~~~~~

``rst_n`` must stay low for at least 8 ``clk`` cycles, and ``axi_rst_n`` for at least 4 ``axi_clk`` cycles (8 ``clk`` cycles).
Each length is the depth of the reset's longest path counted at one cycle a stage, plus the phase of its slowest clock.

.. list-table::
   :header-rows: 1

   * - path element
     - ``rst_n`` (``clk`` cycles)
     - ``axi_rst_n`` (``axi_clk`` cycles)
   * - two synchroniser stages
     - 2
     - 2
   * - synchronised-assertion stage
     - 1
     - 1
   * - spine repeater register
     - 1
     -
   * - partition reset stages
     - 2
     -
   * - clock phase (divider, or the pin against ``axi_clk``)
     - 2
     - 1
   * - minimum length
     - 8
     - 4

The two kit stages clear at once, so the count is pessimistic by two cycles.
A reset of this length is still low at the pin when the last flop of both domains has been reset on an edge of its own clock.
Every flop is therefore in reset at one time, and a flop that is released first never takes a transfer from one that still holds state from before the reset, such as an AXI write held in the ``axi_clk`` domain for a register on ``clk``.
The pipelines, skid buffers and handshakes are cleared by the same synchronous reset and need no further length.
The initialization pass starts when the partition's reset pipeline releases, whatever the length of the reset.


Floorplan
---------

Partition
~~~~~~~~~

The data flow sets the plan.
Tag-pipe pins on the outer edge feed the port registers and bank logic, the macros take the writes, and the flush requests return to the same edge.
The spine interface and the clock pin are on the inner edge, and the hop pins on the top and bottom edges near the inner corner.
The master has its outer edge on the west, and the right column uses it mirrored (MY).

.. list-table::
   :header-rows: 1

   * - quantity
     - derivation
     - value
   * - macro area
     - 16 macros of 8.36 by 33.6 um
     - 4,494 um2
   * - cell area (estimate)
     - 35,000 cells with scan at about 0.13 um2 each
     - 4,500 um2
   * - core area (estimate)
     - macros and cells at the starting utilization of 62%
     - 14,500 um2
   * - outline (estimate)
     - 1:1.5 tall
     - about 98 by 147 um
   * - macro band
     - MY, channel, R0, MY, channel, R0 with channels of 14 to 18 um (4 x 8.36 + 2 x 14 = 61.4 um)
     - 62 to 70 um wide
   * - outer-edge strip
     - port registers and skid buffers within 20 um of their pins
     - at least 15 um
   * - inner strip (estimate)
     - outline width less the band and the outer strip
     - 13 to 21 um
   * - bank pair quarter
     - one row of four upright macros (33.6 um) and the rows between quarters
     - a quarter of the height, about 37 um

Each pair of banks owns a quarter of the height, with the pins of its two tag pipes (70 pins) in that quarter.
Its four macros stand in one row, so that each bank's two macros face their own channel with their pins and the next bank's macros stand back to back with them.
Stacking two macros instead would need 67.2 um in a 37 um quarter.
The channels are at least 14 um wide because narrower rows beside a macro get no well taps.
Each bank's write registers, read data register and way search sit in its channel, and its summary and walker beside them.
The spine interface, hop registers and flush counting run along the inner edge.
The outer strip is only lightly filled by the port registers and skid buffers, and the rest of it takes the hold padding of the tag-pipe inputs.
Every input but the clock meets a buffer at its pin.
The macros' M4 pins are 24 nm stubs at their edge, in line with the macros' own M4 supply rails, and the router reaches them cleanly only where an M5 track runs 18 nm inside the edge.
Each macro is therefore moved by whole sites, away from its back-to-back neighbour, until such a track stands there, which moves a macro by at most 0.27 um.
The cell grid's M5 strap pairs stand every 2.7 um, so that the rails beside the macros' clock buffers reach a strap within 1.35 um.
The partition is wider than its area alone would give, and its width and height are set from the first synthesis with this band.

Top
~~~

The top is a 2 by 4 array of partitions, 0 to 3 in the left column and 4 to 7 in the right from north to south, with the spine between the columns.

.. list-table::
   :header-rows: 1

   * - quantity
     - derivation
     - value
   * - row channels
     - hop wiring and fill between partition rows
     - at most 12 um
   * - column height (estimate)
     - 4 x 147 um + 3 x 12 um
     - 624 um
   * - spine (estimate)
     - sequencer, registers, repeaters and the trunks of the clock tree along the column height
     - about 20 um wide
   * - west and east strips
     - 32 tag-pipe slices a side with their 1,120 port buffers, in rows wide enough for well taps
     - at least 14 um (15 um with the 1 um halo)
   * - north and south margins (estimate)
     - buffers of the spine's ports and the hop wiring to partitions 0, 3, 4 and 7
     - about 20 um
   * - die (estimate)
     - 14 + 98 + 20 + 98 + 14 um by 20 + 624 + 20 um
     - about 244 by 664 um

Signals route up to M7, the clock tree's trunks use M6 and M7, and M8 and M9 carry power to the partitions' M6 pins.
The tag-pipe pins on the die's west and east edges face the partitions' outer-edge pins of the same signals.
Each slice is placed in a region of its strip that spans the height of its pipe's pins, so that it stands between the die pins and the partition pins it joins.
A lane of 7 um along the die edge is left outside the regions for the port buffers, padding and repair buffers, because the placer keeps every other cell out of a region.
The spine's hop registers are placed in the end margin under the hop outputs of partitions 3 and 7.

Clock tree
----------

The top's own script builds an H-tree.
Its root is at the die centre, a trunk runs north and south to the centre of each half and then of each row, and branches run east and west to the eight partition clock pins, which sit on the inner edges at mid-height.
The eight tap buffers have identical wiring, and their arrivals must lie within 20 ps of each other at SS.
The tap spread is reported at SS and FF.
The spine's registers hang on a separate branch from the root whose delay matches a tap plus the partition's mean register arrival, as the partition's routed database gives it, less the strips' lead below.
The divider's clock gate stands beside that branch's buffer and takes the same clock, so that the ``axi_clk`` registers arrive level with the ``clk`` registers.

Each half buffer also drives a branch for each of its two rows to each strip, along the row channel beside it and then up or down the strip to the row's middle, with a repeater at least every 100 um so that the branch's delay is mostly in cells and scales with the partitions' trees between corners.
The branch ends in two leaves.
The early leaf clocks the update slice's two entries, which capture the die pins, and the late leaf clocks every other slice register, including the flush slice, which launches the flush pins.
The late leaf comes 22 ps after the early one at FF (about 35 ps at SS), because every register on a port path must stay within 5% of the period (35.7 ps) of the mean at every corner.
Each branch's mean arrival, and the spine's, are set 20 ps ahead of the partitions' mean at SS after the tree, and come about 25 ps ahead after routing.
The partitions hold their flush outputs only 25 ps past their own mean, so a late leaf behind the partitions' mean would need padding on every flush input of the slices.
The lead is limited by the skew over both levels and by the update pins, whose window between setup at SS and hold at FF is about zero.
``tp_flush_ready`` selects the flush slice's next head on the late leaf.
Every cell between a tag-pipe input pin and its registers, and the registers themselves, are SLVT cells, whose delay grows about 1.7 times from FF to SS against up to 2.2 times in RVT, and whose scan flops need about 13 ps less setup at SS.
After the tree, each leg of the ready select that misses hold gets padding cells ahead of its fanout, as many as its own hold needs and its setup allows, and the repairs that follow may size the select's gates but not pad them.
In the repair rounds after routing, a leg whose setup can't take the padding that its hold needs first gives the cells of its worst hold path their SLVT twins, which give setup at SS two and a half to five times the hold that they take at FF, and is then padded (runs/046).
Flat timing counts the die pins from the mean of both levels, which comes about 55 ps after the top's own mean at FF, so after those rounds every tag-pipe output with less than 58 ps of hold at FF at the top gives the cells of its path, its launching register included, their twins of higher threshold, which its setup at SS allows, so that some of the flush slices' head registers are no longer SLVT (runs/047).
Sign-off extracts the north half of the H-tree, which feeds rows 0 and 1 of the partitions and strips, about 12 ps slower at SS than the router does, so after routing those rows' strip registers stand 16 ps behind rows 2 and 3.
The ready select then misses hold in rows 0 and 1 and the update pins miss setup in rows 2 and 3 (runs/042).

The clock enters on the west edge at mid-height, in the row channel between the second and third rows of partitions, which is the edge point nearest the root.
One repeater stands just inside the die and the feed runs along the channel to the root, and the feed and the trunks route on M6 and M7.
The trees of both levels, their clock gates and the H-tree's buffers are SLVT cells, because the on-chip variation that a port path carries grows with the insertion delay.

.. list-table::
   :header-rows: 1

   * - quantity
     - budget
   * - clock port to partition tap (estimate)
     - about 250 ps
   * - partition pin to flop (estimate)
     - about 350 ps
   * - insertion, root to flop
     - at most 646 ps (46 ps above the estimate)
   * - skew over every flop of both levels
     - at most 120 ps, split as 20 ps between taps, 80 ps in a partition and 20 ps for the spine branch (estimate)

Timing is signed off at SS (0.63 V, 100 C) with 5% OCV, early and late, and hold also at FF.
Setup uncertainty is 21 ps and hold uncertainty 10 ps.

The macros need 50 ps of hold on every input (typical-only Liberty, estimate).
Their clock pins therefore hang on a branch that arrives 50 to 60 ps before the bank's flops at FF, because hold padding on every macro input would break the hold-buffer budget.
This offset is intended and the macros' clock pins are left out of the skew figure.

The branches to the taps split near the root, so about 500 ps of each path's clock (estimate) is not shared between two partitions.
A path between taps loses 25 ps of hold to 5% OCV on that unshared clock, and up to 20 ps to the tap spread.
Inputs launched from another tap (``hop_in``, ``spine_walk`` and ``rst_n``) therefore get 45 ps of hold margin in their budgets and are padded in the receiving partition.
Flat timing across both levels on extracted parasitics at SS and FF confirms it.

Port budgets
------------

Each partition port has its own budget, counted from the partition's mean clock arrival.
Port registers sit on ungated leaves within 30 ps of that mean.
Every port path runs from a register on one side to a register on the other, so each budget divides the period less the setup uncertainty, 693 ps, into the sender's share, the wire between the two sides, the on-chip variation of the clock that the two ends do not share and the receiver's share.
The branches to the taps split near the root, which costs a path 25 ps of OCV and up to 20 ps of tap spread (see Clock tree).

A path between partitions, or between the spine and a partition, gives each end 400 ps outside and 293 ps inside.
The sender's 293 ps, 20 ps of wire (estimate) and 45 ps of OCV and tap spread add up to 358 ps, so each budget keeps 42 ps in hand.

The tag-pipe ports face the slices in the top's strips (see Tag-pipe slices).
The strips' registers are aimed at the partitions' mean, and their branch leaves the tree near the root like a tap's, so a tag-pipe path carries the same 45 ps.
A slice sends through one register and one gate and receives through at most four gates, about 110 ps at SS either way, so its share is 150 ps on both sides.
The update slice's two entries stand on a leaf 30 to 40 ps ahead of the reference at FF, and about 75 ps ahead at SS (estimate), as the clock buffers' delay grows from FF to SS.
The inputs' hold margin is therefore 25 ps of OCV, 20 ps of spread and 40 ps of lead, 85 ps in all, and the same margin is kept on ``flush_ready`` and ``flush_empty``, which come from the flush slice on the later leaf, so that either leaf may take the flush slice.
Their early launch also helps setup, and that gain is left in hand.
An input's maximum is the slice's 150 ps, 20 ps of wire (estimate) and 45 ps, 215 ps in all, so the partition keeps 478 ps inside for its port buffer, the hold padding and the logic to its register.
The padding for 85 ps at FF costs about twice that at SS, which this leaves room for.
The same entries also take every tag-pipe output, and their lead at SS shortens the slice's time to receive.
An output's maximum is therefore 150 ps, 20 ps of wire, 45 ps and 75 ps of lead, 290 ps in all, and the partition keeps 403 ps inside.
The launching registers (``upd_ready_q`` and the skid buffers' heads) stand at or slightly after the reference, and the top pads its own inputs behind them, so the outputs keep a minimum of 0.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - other end
     - max / min (ps)
   * - ``upd_valid``
     - in
     - slice's held or capture valid, through an OR gate
     - 215 / -85
   * - ``upd_data``
     - in
     - slice's held or capture entry, through a multiplexer
     - 215 / -85
   * - ``flush_ready``
     - in
     - slice's ``skid_valid_q``, through an inverter
     - 215 / -85
   * - ``flush_empty``
     - in
     - slice's ``head_valid_q`` and ``skid_valid_q``, through a NOR gate
     - 215 / -85
   * - ``upd_ready``
     - out
     - slice's ``upd_ready_q``, held entry and ``upd_capture_valid_q``, through up to four gates
     - 290 / 0
   * - ``flush_valid``
     - out
     - slice's ``head_valid_q`` and ``skid_valid_q``, through up to three gates
     - 290 / 0
   * - ``flush_data``
     - out
     - slice's ``head_data_q`` through two multiplexers, ``skid_data_q`` through one
     - 290 / 0
   * - ``spine_walk``
     - in
     - spine's walk repeater register
     - 400 / -45
   * - ``rst_n``
     - in
     - spine's reset repeater register
     - 400 / -45
   * - ``spine_drops``
     - out
     - spine's ``drops_q``
     - 400 / 0
   * - ``hop_in``
     - in
     - northern neighbour's or the spine's hop register
     - 400 / -45
   * - ``hop_out``
     - out
     - southern neighbour's or the spine's hop register
     - 400 / 0
   * - ``scan_in``
     - in
     - previous chain segment's lockup latch (shift, 10 ns period)
     - 6,000 / 0
   * - ``scan_out``
     - out
     - next chain segment (shift, 10 ns period)
     - 3,000 / 0

A negative minimum makes the partition hold its input that much beyond its own mean clock.
The receiving side pads, so the inputs carry the hold margin and the outputs keep a minimum of 0.
``scan_en`` is constant in each mode and has no budget.
Every scan segment ends in a lockup latch that launches half a period late, which gives the hold between segments half a period of margin.
The next segment's input therefore arrives after half a period, and its budget is 60% of the period.

.. generated by scripts/flat_tables.py: budget table

The budgets below are read from the partition's constraints, and the flat figures come from flat timing of the layouts built from 666c2fd, generated by ``scripts/flat_tables.py`` (``make flat``).
A flat figure is the delay that the top and the wire take outside the partition, counted from the partition's mean clock arrival, at the worst bit of all eight partitions.
The maximum is confirmed at SS and the minimum at SS and FF, in func, and the scan ports in shift.

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - bits
     - max / min budget (ps)
     - flat max at SS (ps)
     - flat min (ps)
     - state
   * - ``upd_valid``
     - input
     - 8
     - 215 / -85
     - 196.2 at ``u_part7/upd_valid[3]``
     - -0.2 at FF at ``u_part4/upd_valid[2]``
     - confirmed
   * - ``upd_data``
     - input
     - 128
     - 215 / -85
     - 212.8 at ``u_part7/upd_data[95]``
     - 7.4 at FF at ``u_part7/upd_data[73]``
     - confirmed
   * - ``upd_ready``
     - output
     - 8
     - 290 / 0
     - 151.0 at ``u_part4/upd_ready[0]``
     - 44.4 at FF at ``u_part7/upd_ready[1]``
     - confirmed
   * - ``flush_valid``
     - output
     - 8
     - 290 / 0
     - 148.1 at ``u_part0/flush_valid[4]``
     - 45.9 at FF at ``u_part1/flush_valid[0]``
     - confirmed
   * - ``flush_data``
     - output
     - 120
     - 290 / 0
     - 140.9 at ``u_part7/flush_data[69]``
     - 41.3 at FF at ``u_part1/flush_data[29]``
     - confirmed
   * - ``flush_ready``
     - input
     - 8
     - 215 / -85
     - 126.4 at ``u_part5/flush_ready[7]``
     - 11.9 at FF at ``u_part4/flush_ready[4]``
     - confirmed
   * - ``flush_empty``
     - input
     - 8
     - 215 / -85
     - 187.6 at ``u_part5/flush_empty[7]``
     - 27.0 at FF at ``u_part4/flush_empty[3]``
     - confirmed
   * - ``spine_walk``
     - input
     - 1
     - 400 / -45
     - 124.0 at ``u_part3/spine_walk``
     - 13.1 at FF at ``u_part6/spine_walk``
     - confirmed
   * - ``rst_n``
     - input
     - 1
     - 400 / -45
     - 118.1 at ``u_part3/rst_n``
     - 10.0 at FF at ``u_part1/rst_n``
     - confirmed
   * - ``spine_drops``
     - output
     - 16
     - 400 / 0
     - 313.8 at ``u_part3/spine_drops[8]``
     - 41.7 at SS at ``u_part5/spine_drops[0]``
     - confirmed
   * - ``hop_in``
     - input
     - 32
     - 400 / -45
     - 182.1 at ``u_part0/hop_in[31]``
     - 42.3 at FF at ``u_part1/hop_in[2]``
     - confirmed
   * - ``hop_out``
     - output
     - 32
     - 400 / 0
     - 244.1 at ``u_part1/hop_out[2]``
     - 44.3 at FF at ``u_part7/hop_out[29]``
     - confirmed
   * - ``scan_in``
     - input
     - 1
     - 6000 / 0
     - 5182.2 at ``u_part3/scan_in``
     - 232.5 at FF at ``u_part0/scan_in``
     - confirmed
   * - ``scan_out``
     - output
     - 1
     - 3000 / 0
     - 217.3 at ``u_part2/scan_out``
     - 71.9 at FF at ``u_part7/scan_out``
     - confirmed

.. end of the generated budget table

Power, threshold voltages and hold buffers
------------------------------------------

The static IR drop may reach 3% per rail across both levels, because the drops of the levels add.
The partition takes 0.5%, since its drop from its M6 pins is small, and the top takes 2.5%, measured from the bumps to the partitions' pins.
A partition draws 170 mW at TT on the workload, 142 mW of it in its sixteen macros by their Liberty views, which is about 7.5 W/mm2 over the partition and 1.37 W, or 1.95 A a rail, over the die.
The top is therefore fed from flip-chip bumps over the whole die rather than from its edge.

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - VDD bumps
     - a square array at a pitch of 50 um, on even columns and odd rows
   * - VSS bumps
     - the same array offset by 25 um in x and y, on odd columns and even rows
   * - columns and rows
     - 11 and 31, 25 um apart and centred on the die, with bump centres at least 20 um from its edge
   * - bumps
     - 90 on VDD and 80 on VSS
   * - pad
     - 16 um square

Every bump column has a band of eight M9 straps of its own net under it, 1.6 um wide at a pitch of 2.8 um, which runs the height of the core.
M8 straps, also 1.6 um wide, alternate between VDD and VSS every 3.125 um, so that each net's M8 pitch of 6.25 um divides the bump pitch and M7 runs at most about 3 um to an M8 strap of its net.
Every pad therefore covers six M9 straps of its own net and none of the other, and two M8 straps of its own net.
A pad's current enters the grid at the V8 arrays where these straps cross, twelve a pad, and those crossings are the feed points of the sign-off drop analysis.
``scripts/top_bumps.py`` writes them from the top's DEF.
The M9 straps are also the top's supply pins, where the bumps land in its abstract.
In the partition, M1 and M2 carry the rails, M5 straps cross the macros to reach their M4 pins, and M6 straps are the partition's supply pins.

SLVT cells may make up at most 35% of the cells, and LVT cells are free.
Hold buffers must stay under 7% of the cell area at each level.
At the top, the repairs from the clock tree on may also take the kit's hold cells (HB1xp67 to HB4xp67), which give more delay at FF for their area than BUFx2 chains and which the platform sets aside with every ``xp`` cell; placement keeps them out (runs/046).
Insertion, skew, tap spread, hold-buffer area, the SLVT share and utilization are measured by the project's own scripts after clock tree synthesis and after routing.
