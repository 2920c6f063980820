Partition to GDS with fenced port registers
===========================================

This run took the fixes of the previous record through detailed routing and GDS.
The port registers stood within 30 um of their pins, the macros' clocks came within 15 ps of their aim for 14 of 16, and hold at FF improved from -53.5 to -30.9 ps at global route.
Setup at SS did not improve, because the failing paths are bound by the width of the input window, not by the wire.

.. code-block:: text

   stage 5_1_grt
   wns slow setup -53.2 hold -35.5
   wns fast setup 34.7 hold -30.9
   worst -53.2 4 flush_ready[6] g_bank[6].u_bank.u_flush_skid.head_data_q[2]$_DFFE_PP_/D

Diagnosis
---------

At the tree stage the worst path reads:

.. code-block:: text

   348.05  348.05   clock network delay (propagated)
   545.00  893.05 v input external delay
    12.07  905.13 v flush_ready[7] (in)
    56.31  961.43 v _099069_/Y (OR4x1_ASAP7_75t_SL)
    20.21  981.64 ^ _099070_/Y (INVx1_ASAP7_75t_SL)
    31.14 1012.78 ^ hold9815/Y (BUFx2_ASAP7_75t_R)
    32.57 1045.35 ^ hold9816/Y (BUFx4_ASAP7_75t_R)
   318.74 1032.74   clock network delay (propagated)
   -20.08  991.66   library setup time
                    -53.72   slack (VIOLATED)

The reference register and the port register take 5% OCV each way on about 330 ps of clock with no common path credited, which costs 33 ps at SS and 18 ps at FF.
With the 545 ps and -15 ps budgets, the input may take at most about 105 ps at SS and must take at least about 51 ps at FF.
Hold buffers take roughly 1.9 times as long at SS as at FF (estimate), so an input with no logic (``upd_data``) fits with about 9 ps to spare.
The skid buffer's ready decode takes 85 ps at SS and only 27 ps at FF, so its padding for FF hold overruns the SS setup limit by about 25 ps whatever the clock tree does.
A later port-register clock (useful skew) moves both limits together and gains nothing, since the clock path scales between the corners as the padding does.

The probe of the tree also showed that five of the ten port leaves arrived 30 to 50 ps after the mean at SS.
No branch point within 60 um of them was early enough, and every late leaf adds the same amount of hold padding on its inputs (four or five buffers on each ``upd_data`` input, six on each ``hop_in``).

Fix
---

Branch points beyond the reach are now tried for a port leaf when none within reach comes within 10 ps of the mean; the next record shows the result.
The skid buffer's decode is an open item: the window needs the ready registered in a plain flop ahead of the decode, which is an interface-timing change for the design review.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - before (previous record)
     - this run
   * - setup WNS / TNS at SS, global route
     - -39.6 / -8,485 ps
     - -53.2 / -13,577 ps
   * - hold WNS / TNS at FF, global route
     - -53.5 / -11,429 ps
     - -30.9 / -3,856 ps
   * - setup WNS / TNS at SS, final
     - not run
     - -55.4 / -12,811 ps
   * - hold WNS at FF, final
     - not run
     - -29.4 ps
   * - hold buffers (area share)
     - 2,933
     - 2,588 (2.15%)
   * - global route overflow
     - not read
     - 4 tracks after the first pass
   * - detailed route DRC
     - not run
     - 12
   * - cells without taps and fill, utilization with macros
     - 70,926 at the tree, 64.1%
     - 72,001, 64.5%

The final figures are the layout flow's own report on extracted parasitics; the sign-off command was not run on this layout.
