RTL: the deadline miss at DONE and the AXI reset's sampling window
=================================================================

Two faults of the RTL after the layouts of runs 076 and 081, mended at 4912587, with a bench case for each that fails on the RTL of 90706b6 and passes on the mended RTL.
The tests are in 27255e9 (the sign-off bench) and 4b498a0 (the reset-window bench).

The deadline miss
-----------------

Cause: ``pst_deadline_timer`` set the miss register only while ``run`` was high, but ``reached`` is the registered compare of the count of two edges before, and ``run`` falls on the DONE edge.
The compares of the last count before DONE and of the DONE edge's count were dropped, so a ``DEADLINE`` reached on either edge gave no ``pf_miss``.
The testbench's DONE check allowed exactly that: it failed only with ELAPSED two or more beyond ``DEADLINE``.

Mend: the miss is set while ``run`` or either of two delayed copies of it is high.

Test: the run ``deadline`` sweeps ``DEADLINE`` from 18 to 24 around a sequence of 23 cycles (``CORE_MASK`` 1 with core 0 silent, ``CORE_LIMIT`` 10, ``WALK_LIMIT`` 5, drain acks 7 cycles after their requests) and checks the edge at which ``pf_miss`` rises, STATUS bit 3, and ELAPSED in DONE and IDLE.
The DONE check is strict again for every run: ELAPSED at or above ``DEADLINE`` in DONE needs ``pf_miss`` and STATUS bit 3.
On a copy of the tree with the deadline timer of 90706b6 (``signoff run ... --only design,bench``) only that run failed:

.. code-block:: text

   ERROR cycle 1131: DEADLINE 22: pf_miss never rose, expected at S+24 with ELAPSED 23 at DONE
   ERROR cycle 1142: DEADLINE 22: register 0x008 reads 0x00000234, expected 0x0000023c
   ERROR cycle 1172: DEADLINE 22: pf_miss 0 in DONE with ELAPSED 23 and DEADLINE 22
   ERROR cycle 1247: DEADLINE 23: pf_miss never rose, expected at S+25 with ELAPSED 23 at DONE
   ERROR cycle 1288: DEADLINE 23: pf_miss 0 in DONE with ELAPSED 23 and DEADLINE 23

The run ``deadline_long`` covers the upper half of the count, whose coverage exclusion is removed: a sequence of 65,805 cycles (``CORE_LIMIT`` 0x10100), a ``DEADLINE`` of 0x1010E that must not be reached through the carry, then 0x10080 written at S+0x10040, with ``pf_miss`` at S+0x10082 and ELAPSED 0x1010D in DONE and IDLE.
Not checked: the unreached ``DEADLINE`` with the same upper half is replaced 64 cycles after the carry, so it is not held through DONE (a second long sequence would add about 18 s).

Bench time on the mended RTL, with all ten runs passing:

.. list-table::
   :header-rows: 1

   * - run
     - seconds
   * - workload
     - 41.2
   * - deadline_long
     - 17.8
   * - review_walk
     - 7.2
   * - reset_length
     - 5.0
   * - warning
     - 3.6
   * - review_sequence
     - 3.3
   * - random
     - 3.2
   * - reset_traffic
     - 2.4
   * - drops
     - 2.0
   * - deadline
     - 0.7
   * - total
     - 86.2 (81 s for the eight earlier runs in one sign-off run at 90706b6)

The sign-off command notes runs over 40 s in all; the bench was already over it.

Gate simulation in the first whole sign-off run of the rebuilt top failed both new runs from random and all-ones starts: the first sequence's drain ended at S+32 instead of S+23, with the channels' acks spread from S+22 to S+30.
The same failure showed on the RTL with ``+verilator+rand+reset+2`` for seeds 1, 3, 5 and 6.
The bench's handshake model cleared a channel's countdown only while some request or ack was high, so a count started by the random outputs before reset stayed behind (7, 9, 12 and 15 cycles at the drain's start).
It now clears every count whenever no request or ack is high (2a26138); the ten runs then pass from zero, random (seeds 1 to 6) and all-ones starts on the RTL.

The AXI reset's sampling window
-------------------------------

Cause: ``pst_axi_regs`` gated its three readies with ``axi_rst_async_n``, which the reset synchroniser's kit flops clear at once, and the readies are the load enables of the held address, data and read select, which have no asynchronous reset.
An AXI reset falling at the pin inside the sampling window of a handshake edge lets each of those flops resolve alone, and the held flags then commit a torn word or a write to an address that the pins never accepted.
Zero-delay simulation has no window, so no bench showed it.

Mend: the readies follow the synchronous reset alone; ``axi_rst_async_n`` reaches only ``s_axi_bvalid`` and ``s_axi_rvalid``.

Test: ``make axi-reset-window`` runs two copies of the spine whose AXI reset pins fall 3 ps before and 3 ps after a handshake edge, and 7 ps after the edge sets every flop of the second copy's AXI slave and reset synchroniser, bit by bit, to either copy's value; every writable register is then read back.
Each of 600 random trials (address first, data first, both at the edge, or a read address at the edge) is run in 12 draws of the flops' resolution.

.. code-block:: text

   mended RTL:   PASS 600 trials of 12 draws (rst_sync_q is the only flop that differs between the copies, in 7,200 of 7,200 draws)
   90706b6:      FAIL 388 of 600 trials (1485 of 7200 draws) left a register torn, misplaced or wrongly written
                 FAIL trial 6 draw 4 copy B: WALK_LIMIT reads 0xfe563c1f, before 0xe8563c68 (data first: write of 0xfe53311f, strobes 0x9, to CORE_LIMIT)

``make axi-reset-window-refuses`` applies ``tests/cases/axi_reset_live_gating.patch`` (the gating of 90706b6) and passes only when the bench fails this way.
The method's limits: the list of flops is written in the bench, so a flop added to the slave later is not disturbed; a flop resolves at once to a clean value; only the reset's assertion is modelled, not its release; and on the mended RTL every write whose halves were accepted completes, so no draw there drops a write.
