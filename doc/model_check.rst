Protocol model check
====================

The tracker's protocol is checked by two explicit-state Murphi models in ``model/``, run by ``make model``
outside CI. ``pst_messages.m`` holds the messages between a tag pipe, its slices, its bank and the sequencer,
and ``pst_bank_pipeline.m`` steps one bank and its tag pipe's slices clock edge by clock edge. Each verifier is
generated with four threads, compiled with ``-O2 -mcx16`` and stopped after five minutes. A run passes only
with "No error found". Fields of an empty stage or queue slot are undefined, so that they do not multiply the
states.

Message model
-------------

The model holds one bank of two pairs with two lines each, one core, one DRAM channel and one column.
The tag pipe sends its updates through a two-entry queue to the update pins. An update taken at the pins
stays in one stage, which stands for the update slice and the partition's port register, until it reaches the
summary. The bank keeps a tracked bit for each line and a summary bit for each pair, and its walker reads one
pair at a time. In scrub a clean pair clears its summary bit, and in walk a dirty pair puts its dirty lines in
the way search, which stands for the way-search queue, the pick register and the skid buffer. From there a
flush enters the flush slice, and the tag pipe takes the slice's flushes in any order. A flushed dirty line is
queued for DRAM before its clean update is sent.

The bank sees the slice only through the partition's ``flush_empty`` register, which a rule of its own
samples, and a flag marks a handshake into the slice that the register does not show yet. The bank is done
when it walks, its summary and way search are empty, the register shows the slice empty and the flag is
clear. The hop token is the bank's done, and the sequencer sees every fall of it.

The sequencer runs IDLE, CORE_FLUSH, LLC_WALK, DRAM_DRAIN and DONE with four-phase core and drain handshakes.
In IDLE software can raise and clear ``sw_walk``, and the walk command follows it. A warning during a software
walk keeps the walk command high to DONE. Every fall of the walk command starts the walk rest, a flag that a
rule of its own clears, and no walk command rises during it. When the walk falls, a line in the way search is
either dropped, as in the queue, or still offered to the slice, as in the pick register and the skid buffer.

The model checks the following:

* at DONE no line is dirty in the LLC and no write-back is still queued for DRAM
* a line's tracked bit equals its LLC state whenever no update for the line is queued or in the port stage
* every tracked line has its summary bit set
* the bank is never done with a flush in the way search or the slice
* a drain acknowledgement is high only in DRAM_DRAIN or DONE
* DONE can be reached from every state, and no state is without a move

Bank pipeline model
-------------------

The model holds one bank of two pairs with two ways each, with the update capture register of its tag pipe's
slice and the two entries of its flush slice. One rule is one clock edge, with the update at the pins,
``tp_flush_ready`` and the rise or fall of the sequencer's walk command chosen freely at each edge. The tag
pipe answers the flushes taken at the pins in order, each with a clean update at the pins one to
``ROUND_TRIP`` cycles after its handshake. The stages are those of the specification:

.. list-table::
   :header-rows: 1

   * - path
     - edge and stage
   * - update
     - handshake at the pins into the slice, 0 port register, 1 write register with summary set or mark set,
       2 macro write, 3 first read that sees it
   * - read
     - row register, macro read (old data on a same-edge write), read data register, result (summary clear or
       way-search queue), way-search register, skid buffer head, slice head at the pins
   * - walk command
     - 0 sequencer register, 1 spine repeater, 2 partition input, 3 bank start, 4 first read row, 9 first flush
       at the pins at the earliest
   * - flush slice
     - handshake into the slice at edge ``e``, the bank's own handshake flag acting at ``e+1`` and the
       registered ``flush_empty`` at ``e+2``

The tables are the summary, marked, frozen walk marks and pass-pending bits, a sticky flag in each read stage,
a two-entry way-search queue with its credit, the pick register, the two-entry skid buffer and the hold-off.
The hold-off reloads after the bank's own flush handshake and while the registered ``flush_empty`` is low, and
a pass restarts only with the skid buffer empty, ``flush_empty`` high, the handshake flag clear and the hold-off
at zero. The done register waits for the same terms except the hold-off. The scrub reads the marked pairs. Once the walk falls, the
queue empties, no flush is picked, and the pick register, skid buffer and slice keep their flushes, at most
five. The walk command rises again only after the walk rest. The model checks the following:

* a summary bit is set whenever a line of its pair is dirty in the macro or in the write register
* the first flush is at the pins by cycle 11 when a line was dirty at the pins at cycle 0 and was not cleaned
  there before cycle 11
* the way-search queue never overflows
* the done register is never high with a flush in the pick register, skid buffer or slice
* the done register is never high while a line dirtied at the pins has had no flush taken there since,
  unless that dirtying update is still in the slice or the port register, which the token hold covers
* a pass restarts only with the slice empty and with the clean update of every flush taken at the pins in
  the write register or the macro, so the pass's first read sees it
* the done register can rise from every state

The collision cases covered are a dirtying update on every edge around a read of its row (sticky flag),
marked pairs ahead of the walk (marks and frozen marks), clean updates on the edges around the walk command,
scrub reads still in flight when the bank starts walking, clean answers on every edge around the end of the
hold-off, ``tp_flush_ready`` held low across a pass restart and across the walk's fall, and flushes held over
the walk rest into the next walk.

Two terms of the specification are not needed at this size. The pipeline model passes without the done
register's wait for the cycle after the bank's own handshake, because a flush that enters an empty slice was
picked two cycles before, and the summary bit of its pair cannot clear that soon. The message model, whose
steps have no timing, fails without it. The explicit ``flush_empty`` term of the pass restart is covered by
the hold-off, which reloads whenever the register shows a flush.

What the models leave out
-------------------------

* reset, the initialization pass, ``scan_en`` and dropped updates
* the phase limits, the deadline timer and the final drain, because a time-out would reach DONE and hide a
  deadlock
* a second column, more cores, more DRAM channels and the hop count
* TOKEN_HOLD as a count. The column is taken as done only when the hop register, the walk command seen by
  the bank, the update slice and the update port stage have settled, which is what a hold longer than the
  delay from the update pins to the spine gives.
* the DRAM channel writes its queue only while a drain is requested, which is the latest that it may
* in the message model at most two core write-backs a sequence. With three, the search passed 31 million states
  without ending within five minutes.
* in the message model one update past the pins at a time, the slice's order and depth (two flushes of one
  line in the slice are taken as one) and, after the walk's fall, the limit of five offered flushes
* in the pipeline model at most two dirtying updates a run, evictions only for lines dirty at the pins, and at
  most two walks, with the walk command falling only between them. A third walk gave 1.6 million states and
  125 seconds without finding more.
* in the pipeline model HOLDOFF is 3 cycles, not 64, ROUND_TRIP 2 and WALK_REST 4, not 130, which is the scrub
  of the two pairs and the two cycles of the walk command's way to the bank. The way-search queue holds two
  pairs, not three, because with two pairs a third entry is never needed.
* in the pipeline model the tag pipe answers its flushes in the order in which it took them
* in the pipeline model a pair that a dirtying update reaches during a pass, or whose read ends clean with the
  sticky flag, waits for the next pass instead of being made pending again, and a scrub read in flight at bank
  start leaves its pair pending. Both delay a flush and lose none.
* a new flush for a line that is already clean at the pins. The specification allows a stale flush, and the
  pipeline model makes one when an eviction reaches the pins between a read and the pick of its line, and
  when a flush held over the walk's fall is answered during the next walk's first pass. The pass restart check
  is the form that the hold-off guarantees.
* marks and pass order in the message model, whose walker may read any set pair that is not in flight

Rules the specification must hold
---------------------------------

Each rule below had to be decided to write the models, and both models pass with it.

.. list-table::
   :header-rows: 1

   * - id
     - rule
   * - MC-1
     - ``core_flush_ack`` is given only when every dirtying update from the core's write-backs has completed
       its handshake at the update pins (``tp_upd_valid`` and ``tp_upd_ready`` high). An update waiting in the
       tag pipe is not delivered.
   * - MC-2
     - The updates of one tag pipe reach the bank in the order in which the tag pipe changed the lines.
       The clean update that answers a flush follows every earlier dirtying update to that line.
   * - MC-3
     - A flush of a dirty line queues the write-back for DRAM before the clean update is sent. A flush of a
       clean line is answered with a clean update alone.
   * - MC-4
     - ``upd_ready`` never depends on the flush port or the skid buffer.
   * - MC-5
     - The drain acknowledgement covers every write-back queued before ``dram_drain_req`` rose. After a token
       falls in the drain, the sequencer waits for every acknowledgement to fall before it returns to LLC_WALK.
   * - MC-6
     - TOKEN_HOLD is longer than the hop chain's depth plus the update slice's and the update pipeline's
       latency.
   * - MC-7
     - The sticky flag of a read is set by a dirtying update to its row whose summary stage is at or after the
       edge of the read row register, up to and including the edge at which the result acts. A set and a clear
       of one summary bit on one edge leave it set.
   * - MC-8
     - A mark set and a read issued for the same row on one edge leave the mark set, because that read sees
       the macro before the clean write.
   * - MC-9
     - At bank start the frozen marks and the pass-pending bits take the values written on that same edge.
   * - MC-10
     - A result is judged by the mode at its result edge. A dirty result that arrives while the bank walks goes
       to the way search even when its read was issued in scrub.
   * - MC-11
     - The search never picks a pair whose read is in the read pipeline or the way-search queue, in scrub and
       in walk.
   * - MC-12
     - A pass ends when no pair is both pending and set in the summary, and the pipelines are empty. A pending
       bit whose summary bit has cleared does not hold the pass open.
   * - MC-13
     - A walk read is issued only while the way-search queue's entries plus the reads in flight are fewer
       than its depth.
   * - MC-14
     - The first-flush bound of 11 cycles counts the lines that are dirty at the tag-pipe pins when the
       sequencer's walk register rises (cycle 0) and are not cleaned at the pins before cycle 11.
   * - MC-15
     - A pass may restart on the edge at which the hold-off reaches zero, so the tag pipe's clean update must
       reach the pins within the hold-off less one cycle of the flush handshake at the pins.

Results
-------

The runs were made on four threads with the verifier's default hash table, on a machine with a load average
of about 24 on 15 cores.

.. list-table::
   :header-rows: 1

   * - model
     - states
     - rules fired
     - time (s)
     - result
   * - ``pst_messages.m``
     - 4,920,328
     - 31,521,568
     - 113 to 114
     - no error
   * - ``pst_bank_pipeline.m``
     - 242,841
     - 872,994
     - 19 to 20
     - no error

Most of each run is the liveness check that follows the search. The pipeline model's scrub
reads only marked pairs, as specified. While it read every set pair, the model held 3.1 million states and
took 290 seconds.

Counterexamples
---------------

Each counterexample below is one trace of the verifier. The testbench case named with it must repeat the
trace at the ports. Cycles count from the rise of the sequencer's walk register.

.. list-table::
   :header-rows: 1

   * - case
     - counterexample
     - testbench case
   * - pass end held open
     - A scrub read of pair 1 is issued on the bank-start edge, so the first pass marks pair 1 pending. The
       read finds pair 1 clean and clears its summary bit, but the pending bit stays set and the pass never
       ends. Pair 0 holds a dirty line that needs the next pass, and the bank never finishes. Fixed by MC-12.
     - ``walk_start_scrub_read_in_flight``: start the walk so that a scrub read of a clean, set pair is
       registered on the bank-start edge while another pair needs a second pass. The bank must reach done.
   * - first flush at cycle 12
     - Line 0 is evicted at the pins at cycle 0, which marks pair 0 at cycle 2, and dirtied again at the pins
       at cycle 1. The scrub reads marked pair 0 on the bank-start edge (cycle 3), the macro returns the old
       clean row at cycle 4, when the dirtying write lands, and the read is sticky. The clean result keeps the
       summary bit, pair 0 is read again at cycle 7 and its flush is at the pins at cycle 12. Without the
       slice the flush reached the partition's port at cycle 11. MC-14 leaves line 0 out of the bound. The
       bound also holds for lines dirtied at cycle 1 when no read is issued on the bank-start edge, and fails
       at cycle 2 even then.
     - ``walk_bound_line_dirtied_after_command``: evict a line of a pair that holds no other dirty line at
       cycle 0 and dirty it again at cycle 1. The line must be flushed, and the first-flush check must count
       only the lines dirty at cycle 0.
   * - round trip equal to the hold-off (model with ``ROUND_TRIP`` 3)
     - A flush is taken at the pins at edge ``h``. The registered ``flush_empty`` shows it until ``h+1``, the
       hold-off reaches zero at ``h+4`` and the pass restarts there. The clean update taken at the pins at
       ``h+3`` is then in the port register, and the pass's first read at ``h+5`` returns the line dirty.
       MC-15 bounds the round trip.
     - ``holdoff_round_trip_edge``: answer a bank's last flush 63 cycles after its handshake at the pins.
       The line must not be flushed a second time.
   * - early core ack (deliberate test bug)
     - The core writes back lines 0 and 3 and acknowledges while both dirtying updates wait in the tag pipe.
       The bank's summary is zero, the token rises, the drain completes and DONE is reached with two dirty
       lines in the LLC. MC-1 forbids the ack.
     - ``core_ack_with_update_pending``: hold a core's dirtying update before the update pins while the core
       model acknowledges. The testbench must flag the ack as a protocol error, and with the update
       delivered during the drain, the token must fall and the walk resume.
   * - no sticky flag (deliberate test bug)
     - Pair 0's scrub read is registered at edge e and its macro read at e+1 finds the pair clean. A dirtying
       update to line 0 reaches the port register at e+1, sets the summary bit at e+2 and writes the macro at
       e+3, the edge at which the clean result clears the bit. The dirty line is left with no summary bit.
       MC-7 keeps it.
     - ``update_around_read_offsets``: accept a dirtying update to a row at every offset from three cycles
       before to three cycles after the edge at which the walker registers that row's read. The line must be
       flushed in every case.
   * - done with the slice ignored, pipeline (deliberate test bug)
     - The walk command falls, and on the bank's last walking edge a flush of line 1 is picked. Line 1 is
       evicted, and a scrub read clears pair 0's summary bit. The flush enters the empty slice two cycles before the second bank
       start, with ``tp_flush_ready`` low, and the done register rises on the edge after the bank start with
       the flush still in the slice.
     - ``walk_fall_flush_held``: clear ``sw_walk`` while flushes are picked, hold ``tp_flush_ready`` low
       through the walk rest and raise the walk again. ``hop_out`` must not carry the token while a flush is
       offered.
   * - done with the slice ignored, messages (deliberate test bug)
     - Line 2 is dirty when pair 1 is read in the walk, and the line's eviction then reaches the tracker. The
       flush of line 2 enters the slice, a second read finds pair 1 clean and clears its bit, and the bank is
       done with the flush in the slice.
     - ``evict_while_flush_in_slice``: evict a line while its flush waits in the slice with
       ``tp_flush_ready`` low. The token must stay low until the flush is taken.
   * - restart with the slice ignored (deliberate test bug)
     - A flush waits in the slice with ``tp_flush_ready`` low. The hold-off runs from the bank's own handshake
       and reaches zero while the slice still holds the flush, and the pass restarts.
     - ``flush_ready_low_over_holdoff``: hold ``tp_flush_ready`` low for longer than the hold-off after a
       bank's last flush. No second flush of the line may be offered before the first is taken.

The deliberate test bugs are kept as patches in ``tests/cases/`` and applied to a copy by ``make
model-broken``, which fails unless the verifier reports an error for each. The states before the error vary
from run to run on four threads.

.. list-table::
   :header-rows: 1

   * - patch
     - error reported
     - states
   * - ``model_messages_early_ack.patch``
     - assertion "dirty line left at done"
     - 14,807
   * - ``model_messages_done_slice_ignored.patch``
     - invariant "done with a flush held"
     - 16,471
   * - ``model_pipeline_no_sticky.patch``
     - invariant "summary covers dirty lines"
     - 3,127
   * - ``model_pipeline_done_slice_ignored.patch``
     - invariant "done with a flush held"
     - 4,687
   * - ``model_pipeline_restart_slice_ignored.patch``
     - assertion "pass restarted before every flush was answered"
     - 5,273

The 11-cycle bound held at this size in every run, and it is met exactly: with the bound at 10 the pipeline
model fails on a scrub read of a marked pair that ends clean and sticky. With two pairs at most one pair can be
read ahead of a dirty one, so the bound is not exercised for a bank with three or more marked pairs ahead of
its only dirty pair, and the walk rest's part in clearing marks is not exercised either. That case is left to
the testbench run that dirties and cleans many pairs before the warning.
