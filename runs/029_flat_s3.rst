Flat timing of both levels on the layouts of da99a0c
=====================================================

``make flat`` timed the top's final netlist of da99a0c with its eight partitions elaborated from the partition's final netlist, on the extracted parasitics of both levels, one session for each corner and mode.

.. list-table::
   :header-rows: 1

   * - session
     - setup WNS (ps)
     - hold WNS (ps)
     - run 025 (b73c2e6)
   * - SS func
     - -26.5
     - -27.7
     - -20.8 / -20.6
   * - SS shift
     - 618.1
     - -27.5
     - 537.9 / -18.6
   * - FF func
     - 78.8
     - -31.1
     - 78.7 / -30.2
   * - FF shift
     - 665.4
     - -31.3
     - 620.7 / -30.1

The worst setup path still runs from a skid buffer to the top's ``tp_flush_data`` and ``tp_flush_valid`` ports.
The worst hold paths run from ``tp_flush_ready`` into the skid buffers' ``fire_q``, as in the partition's own run.
Every hop link and every ``spine_walk``, ``rst_n`` and ``spine_drops`` link meets hold at both corners.

.. code-block:: text

   PASS budget update input max            514.1 <= 530 ps at u_part3/upd_data[99] (16 ports)
   FAIL budget update output max           569.4 <= 530 ps at u_part3/upd_ready[6] (8 ports)
   PASS budget flush input max             492.7 <= 530 ps at u_part3/flush_ready[7] (8 ports)
   FAIL budget flush output max            577.3 <= 530 ps at u_part7/flush_data[116] (16 ports)
   FAIL budget spine output max            401.3 <= 400 ps at u_part7/spine_drops[1] (8 ports)
   FAIL budget hop output max              407.8 <= 400 ps at u_part3/hop_out[4] (8 ports)
   PASS budget update input min            6.5 >= -5 ps at u_part1/upd_valid[3] (16 ports)
   PASS budget flush input min             6.9 >= -5 ps at u_part1/flush_ready[5] (8 ports)

An earlier build of the same hooks (906616c, before the port nets were held) met the spine and hop outputs at 366.9 and 398.9 ps, so those two move by a few picoseconds with each placement and stay listed.
The tag-pipe outputs still ask 569 to 577 ps outside against 530 ps, for the top's hold padding on them.
