Flat timing of both levels on the layouts of f8fa628
=====================================================

``make flat`` timed the top's final netlist (built on the partition views of f8fa628) with its eight partitions elaborated from the partition's final netlist of f8fa628, on the extracted parasitics of both levels, one session for each corner and mode.

.. list-table::
   :header-rows: 1

   * - session
     - setup WNS (ps)
     - hold WNS (ps)
     - run 029 (da99a0c)
   * - SS func
     - -26.5
     - -17.1
     - -26.5 / -27.7
   * - SS shift
     - 592.5
     - -17.5
     - 618.1 / -27.5
   * - FF func
     - 72.2
     - -29.2
     - 78.8 / -31.1
   * - FF shift
     - 651.0
     - -29.3
     - 665.4 / -31.3

The worst setup path still runs from a skid buffer to the top's ``tp_flush_data`` ports.
The worst hold paths run from ``tp_flush_ready`` into the skid buffers' ``head_data_q``, as in the partition's own run (031); with the partition's tag-pipe paths in SLVT and padded in SLVT (run 030) they are 10 ps better at SS and 2 ps at FF.
Every hop link and every ``spine_walk``, ``rst_n`` and ``spine_drops`` link meets hold at both corners.

.. code-block:: text

   PASS budget update input max            494.2 <= 530 ps at u_part7/upd_data[11] (16 ports)
   FAIL budget update output max           564.1 <= 530 ps at u_part7/upd_ready[7] (8 ports)
   PASS budget flush input max             493.9 <= 530 ps at u_part3/flush_ready[7] (8 ports)
   FAIL budget flush output max            564.0 <= 530 ps at u_part2/flush_data[82] (16 ports)
   PASS budget spine output max            383.1 <= 400 ps at u_part3/spine_drops[9] (8 ports)
   FAIL budget hop output max              428.7 <= 400 ps at u_part7/hop_out[12] (8 ports)
   PASS budget update input min            5.3 >= -5 ps at u_part5/upd_data[98] (16 ports)
   PASS budget flush input min             5.9 >= -5 ps at u_part1/flush_ready[1] (8 ports)

The spine outputs meet their budget again (401.3 ps in run 029), and the hop output, at 428.7 ps, is 21 ps further over; both move with each placement of the partition, which the budgets of 400 ps do not leave room for.
The tag-pipe outputs ask 564 ps outside against 530 ps, for the top's hold padding on them.
