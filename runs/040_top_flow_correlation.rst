Top: the flow check against sign-off's timing
=============================================

The flow check of the top's final database read -49.1 ps of setup at SS where sign-off's timing read +9.0 ps on the same layout (run 032).
The top of 77f25d1, before the tag-pipe slices, was rebuilt on partition views from the same scripts, and both numbers came back exactly.
Each difference between the two sessions was then taken away alone, and the endpoints of both were compared one by one (sign-off's slack of every endpoint against the flow's, on the same parasitics where the extraction was not the point).

Causes
------

The flow check extracted the routed layout in its session and timed it at once.
The router's extraction reaches its timer only through a SPEF file, so the check timed every net without its wires: the north half buffer's stage read 17.8 ps where the extracted wire gives 72.2 ps, and the mean clock arrival at SS read 253 ps against 404 ps.
The check now writes the extraction as SPEF, reads it for each corner with ``read_spef -corner``, and reads the constraints after it, as sign-off does.

For an output timed against a register's clock pin (``set_output_delay -reference_pin``), the router's timer takes that pin's early clock arrival for setup and its late one for hold, with credit for the clock path that the pin shares with the launch.
Sign-off's timer takes the late arrival for setup and the early one for hold, with no credit.
On identical parasitics the flow read all 1,168 such outputs 50.8 ps worse at SS, setup and hold alike, and every other endpoint within 0.3 ps.
The layout constraints now lower the maximum and raise the minimum of those outputs by the reference pin's clock spread less the H-tree root's, setup's at the slow corner and hold's at the fast one.
Outputs timed against ``axi_clk_out``, a port, agree without it.

Loading both corners in one session moved the reference register and changed the worst ends by 0.3 to 0.4 ps.
The layout constraints (scan enable free, shift paths bounded) changed no end within 60 ps of the worst.
The partition's views are the same files in both sessions, and inputs into them agreed within 0.8 ps.
The router's extraction gives 5.9% more capacitance than sign-off's (22.14 pF against 20.90 pF over the top's nets) and the same resistance within 1%, with any setting of its model or version.
That is left as it is; it moves the clock's mean by about 4 ps at SS.

.. list-table::
   :header-rows: 1

   * - layout
     - check
     - setup at SS (ps)
     - hold at SS / FF (ps)
   * - 77f25d1, before the slices
     - flow check before
     - -49.1
     - -33.4 / -56.2
   * - 77f25d1, before the slices
     - flow check after
     - +7.2
     - -2.9 / -57.1
   * - 77f25d1, before the slices
     - sign-off
     - +9.0
     - -16.8 / -68.4

On the slices' layout of run 041 the two agree to within a few picoseconds (that record gives the figures).

.. code-block:: text

   SS output setup     n= 1168 min=   -0.2 med=    0.6   (flow minus sign-off, same SPEF, after)
   FF output hold      n= 1168 min=   -0.1 med=    0.1
   SS setup part       n= 1362 min=   -0.8 med=   -0.8
