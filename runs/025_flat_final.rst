Flat timing of both levels on the final layouts
===============================================

``make flat`` timed the top's final netlist of b73c2e6 with its eight partitions elaborated from the partition's final netlist, on the extracted parasitics of both levels, one session for each corner and mode (about 3.5 minutes for the four).
The same figures came out of the fresh-clone CI run at 3f62a76.

.. list-table::
   :header-rows: 1

   * - session
     - setup WNS (ps)
     - hold WNS (ps)
     - run 020 (e129015 and c767a58)
   * - SS func
     - -20.8
     - -20.6
     - -105.4 / -57.8
   * - SS shift
     - 537.9
     - -18.6
     - 555.5 / -57.3
   * - FF func
     - 78.7
     - -30.2
     - 15.5 / -55.2
   * - FF shift
     - 620.7
     - -30.1
     - 633.7 / -55.4

The worst setup path runs from a skid buffer's flush data to the top's ``tp_flush_data`` ports, and the worst hold path from ``tp_flush_ready`` into the skid buffers.
Every hop link and every ``spine_walk``, ``rst_n`` and ``spine_drops`` link meets hold at both corners; the closest are ``u_part1/rst_n`` at 69.4 ps and ``u_part2/spine_drops`` at 69.8 ps at FF.

.. code-block:: text

   PASS budget update input max            507.5 <= 530 ps at u_part2/upd_valid[2] (16 ports)
   FAIL budget update output max           575.3 <= 530 ps at u_part5/upd_ready[6] (8 ports)
   PASS budget flush input max             503.4 <= 530 ps at u_part2/flush_ready[4] (8 ports)
   FAIL budget flush output max            570.7 <= 530 ps at u_part5/flush_data[96] (16 ports)
   FAIL budget spine output max            408.6 <= 400 ps at u_part7/spine_drops[3] (8 ports)
   FAIL budget hop output max              411.2 <= 400 ps at u_part3/hop_out[25] (8 ports)
   PASS budget update input min            3.9 >= -5 ps at u_part1/upd_data[65] (16 ports)
   PASS budget flush input min             4.5 >= -5 ps at u_part5/flush_ready[5] (8 ports)

Every input budget now holds at both corners.
The tag-pipe outputs still ask 571 to 575 ps outside against 530 ps, because the top keeps hold padding on them although the partition now holds them 25 ps past its mean clock, and the longest spine and hop outputs are 9 to 11 ps over their 400 ps.
