Protocol model check
====================

The tracker's protocol is checked by two explicit-state Murphi models in ``model/``, run by ``make model``
outside CI. ``pst_messages.m`` holds the messages between a tag pipe, its bank and the sequencer, and
``pst_bank_pipeline.m`` steps one bank clock edge by clock edge. Each verifier is generated with four threads,
compiled with ``-O2 -mcx16`` and stopped after five minutes. A run passes only with "No error found".
Fields of an empty stage or queue slot are undefined, so that they do not multiply the states.

Message model
-------------

The model holds one bank of two pairs with two lines each, one core, one DRAM channel and one column.
The tag pipe sends updates to the bank through a two-entry queue and takes flushes from the two-entry skid
buffer. A flushed dirty line is queued for DRAM before its clean update is sent. The bank keeps a tracked
bit for each line and a summary bit for each pair, and its walker reads one pair at a time. In scrub a clean
pair clears its summary bit, and in walk a dirty pair queues its dirty lines for the way search. The
sequencer runs IDLE, CORE_FLUSH, LLC_WALK, DRAM_DRAIN and DONE with four-phase core and drain handshakes.
The hop token is the bank's done, and the sequencer sees every fall of it.

The model checks the following:

* at DONE no line is dirty in the LLC and no write-back is still queued for DRAM
* a line's tracked bit equals its LLC state whenever no update for the line is queued or in the port stage
* every tracked line has its summary bit set
* a drain acknowledgement is high only in DRAM_DRAIN or DONE
* DONE can be reached from every state, and no state is without a move

Bank pipeline model
-------------------

The model holds one bank of two pairs with two ways each. One rule is one clock edge, with the update
input, ``flush_ready`` and the rise of the walk command chosen freely at each edge. The stages are those of
the specification:

.. list-table::
   :header-rows: 1

   * - path
     - edge and stage
   * - update
     - 0 port register, 1 write register with summary set or mark set, 2 macro write, 3 first read that sees it
   * - read
     - row register, macro read (old data on a same-edge write), read data register, result (summary clear or
       way-search queue), way-search register, skid buffer head
   * - walk command
     - 0 sequencer register, 3 bank start, 4 first read row, 8 first flush at the earliest

The tables are the summary, marked, frozen walk marks and pass-pending bits, a sticky flag in each read stage,
a two-entry way-search queue with its credit, and the two-entry skid buffer. The model checks the following:

* a summary bit is set whenever a line of its pair is dirty in the macro or in the write register
* the first flush is presented by cycle 11 when the bank held a dirty line at bank start that no later
  clean update has cleaned
* the way-search queue never overflows
* the bank can reach done (walking, summary zero, pipelines and skid buffer empty) from every state

The collision cases covered are a dirtying update on every edge around a read of its row (sticky flag),
stale and marked pairs ahead of the walk (marks and frozen marks), clean updates on the edges around the
walk command, and scrub reads still in flight when the bank starts walking.

What the models leave out
-------------------------

* reset, the initialization pass, ``scan_en`` and dropped updates
* the phase limits, the deadline timer and the final drain, because a time-out would reach DONE and hide a
  deadlock
* a second column, more cores, more DRAM channels and the hop count
* TOKEN_HOLD as a count. The column is taken as done only when the hop register, the walk command seen by
  the bank and the update port stage have settled, which is what a hold longer than the chain depth plus the
  update latency gives.
* the DRAM channel writes its queue only while a drain is requested, which is the latest that it may
* in the message model at most three core write-backs a sequence. In the pipeline model at most two dirtying
  updates a run, and clean updates only for lines that are dirty. Without these limits the message model passed
  250 million states and the pipeline model 24 million without ending within five minutes.
* in the pipeline model HOLDOFF is 1 cycle, not 64, and the walk command never falls once raised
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
       its handshake at the update port (``upd_valid`` and ``upd_ready`` high). An update waiting in the tag
       pipe is not delivered.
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
     - TOKEN_HOLD is longer than the hop chain's depth plus the update pipeline's latency.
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

Results
-------

The runs were made on four threads with the verifier's default hash table.

.. list-table::
   :header-rows: 1

   * - model
     - states
     - rules fired
     - time (s)
     - result
   * - ``pst_messages.m``
     - 5,973,489
     - 25,775,077
     - 32 to 160
     - no error
   * - ``pst_bank_pipeline.m``
     - 94,953
     - 332,536
     - 5 to 7
     - no error

The message model's time depends on the load of the machine. With the write-back limit at three it stays
under the five-minute limit, and a higher limit was not tried.

Counterexamples
---------------

Each counterexample below is one trace of the verifier. The testbench case named with it must repeat the
trace at the ports.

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
   * - early core ack (deliberate test bug)
     - The core writes back lines 0 and 3 and acknowledges while both dirtying updates wait in the tag pipe.
       The bank's summary is zero, the token rises, the drain completes and DONE is reached with two dirty
       lines in the LLC. MC-1 forbids the ack.
     - ``core_ack_with_update_pending``: hold a core's dirtying update before the update port while the core
       model acknowledges. The testbench must flag the ack as a protocol error, and with the update
       delivered during the drain, the token must fall and the walk resume.
   * - no sticky flag (deliberate test bug)
     - Pair 0's scrub read is registered at edge e and its macro read at e+1 finds the pair clean. A dirtying
       update to line 0 is accepted at e+1, sets the summary bit at e+2 and writes the macro at e+3, the edge
       at which the clean result clears the bit. The dirty line is left with no summary bit. MC-7 keeps it.
     - ``update_around_read_offsets``: accept a dirtying update to a row at every offset from three cycles
       before to three cycles after the edge at which the walker registers that row's read. The line must be
       flushed in every case.

The two deliberate test bugs are kept as patches in ``tests/cases/`` and applied to a copy by
``make model-broken``, which fails unless the verifier reports an error for each.

.. list-table::
   :header-rows: 1

   * - patch
     - error reported
     - states
     - rules fired
   * - ``model_messages_early_ack.patch``
     - assertion "dirty line left at done"
     - 441
     - 711
   * - ``model_pipeline_no_sticky.patch``
     - invariant "summary covers dirty lines"
     - 6,094
     - 13,621

The 11-cycle bound held at this size in every run. With two pairs at most one pair can be read ahead of a
dirty one, so the bound is not exercised for a bank with four or more stale or marked pairs ahead of its
only dirty pair. That case is left to the testbench run that dirties and cleans many pairs before the
warning.
