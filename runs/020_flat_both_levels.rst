Flat timing of both levels
==========================

This run times the top's final netlist at c767a58 with each of its eight partition instances elaborated from the partition's final netlist at e129015, on the extracted parasitics of both levels (``read_spef -path`` for each instance), with propagated clocks.
It was made with ``make flat`` on copies of the final results taken by ``make flat-inputs``, one session for each corner and mode.
Each session read the top's constraints, the register files' 10% derate from the partition's constraints, and the top's func cut of the scan links into the partitions as ``-through`` their ``scan_in`` pins, because those pins are not endpoints once the partition is elaborated.

.. list-table::
   :header-rows: 1

   * - session
     - setup WNS / TNS (ps)
     - hold WNS / TNS (ps)
     - worst link hold (ps)
     - run time, memory
   * - SS func
     - -105.4 / -9,387
     - -57.8 / -47,630
     - 177.1
     - 38 s, 2.8 GB
   * - SS shift
     - 555.5 / 0
     - -57.3 / -46,853
     - 177.1
     - 31 s, 2.6 GB
   * - FF func
     - 15.5 / 0
     - -55.2 / -63,921
     - 65.4
     - 35 s, 2.8 GB
   * - FF shift
     - 633.7 / 0
     - -55.4 / -64,744
     - 65.4
     - 30 s, 2.6 GB

Every hop link, every ``spine_walk``, ``rst_n`` and ``spine_drops`` link, and the spine's links to the head and tail of each column meet hold at both corners.
The closest hop link is ``u_part0`` to ``u_part1`` at 71.9 ps at FF, and the closest spine link is ``u_part6/spine_drops`` at 65.4 ps.

The worst setup at SS func is the end of each scan chain, the lockup latch of ``u_part3`` and ``u_part7``, into the top's ``scan_out`` ports, which the func constraints still time at 25% of the period although the latch launches half a period late.
Behind it, ``drain_req_q`` misses ``dram_drain_req`` by 47.4 ps, against 15.3 ps in the top's own final report, because the flat reference register is taken from the mean over both levels.
The hold misses at both corners are the tag-pipe inputs into the skid buffers, as in the partition's own report:

.. code-block:: text

   hold   -55.2 tp_flush_ready[10] -> u_part1/g_bank[2].u_bank.u_flush_skid.skid_valid_q$_SDFF_PP0_/D
   hold   -57.8 tp_flush_ready[13] -> u_part1/g_bank[5].u_bank.u_flush_skid.skid_valid_q$_SDFF_PP0_/D   (SS)

Port budgets
------------

Each figure counts from the partition's own mean register clock arrival at that corner, late for the latest arrival at SS and early for the earliest at FF.
An output's figure is the delay that the flat design asks of the outside.
The partitions' late means at SS lie between 615.5 and 624.3 ps, and their early means at FF between 333.7 and 340.6 ps.

.. list-table::
   :header-rows: 1

   * - group
     - input max at SS
     - input min at FF
     - output max at SS
     - output min at FF
   * - update
     - 527.8 (545)
     - 6.5 (-15)
     - 573.2 (545), fails
     - 45.2 (0)
   * - flush
     - 519.8 (545)
     - 7.2 (-15)
     - 577.6 (545), fails
     - 44.4 (0)
   * - spine
     - 161.2 (400)
     - 53.4 (-45)
     - 384.3 (400)
     - 79.9 (0)
   * - hop
     - 257.7 (400)
     - 36.9 (-45)
     - 408.8 (400), fails
     - 89.0 (0)
   * - scan (shift)
     - 5,287.6 (2,500), fails
     - 298.5 (0)
     - 2,600.3 (2,500), fails
     - 61.1 (0)

Every input budget of the functional groups holds, and the hold margin that the hop and spine inputs carry for a tap-launched input is not used: the earliest arrival stands 36.9 ps after the receiver's mean, where -45 ps was allowed.
The tag-pipe outputs ask 26 to 33 ps more of the outside than the 545 ps budget, because the top's hold buffers and port buffer on those outputs take about 130 ps at SS.
``hop_out`` of the last partition in a column asks 8.8 ps more than 400 ps of the spine's ``hop_right_q`` registers.
The scan budgets do not model the lockup latch, whose half-period launch puts ``scan_in`` of the next partition 5.3 ns after the mean, and the top's own ``scan_out`` budget leaves nothing for the wire from the last partition to the port.
These paths have more than 9 ns of setup slack in shift, so the scan budgets miss only as a description.

Not checked
-----------

The top's final database was written an hour before the partition's, so it was placed and routed against the views of an earlier build of the partition, and the two inputs are not from one build.
Their pin positions were not compared.
The flat session's figures were not compared with the sign-off command, and the scan budgets in func are skipped, because the top cuts the chain links there.
