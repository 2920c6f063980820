Partition port leaves at the mean arrival
=========================================

Five of the ten port leaves of the previous run arrived 30 to 50 ps after the tree's mean at SS, because no branch point within 60 um of the outer strip was early enough.
Branch points beyond that reach are now tried whenever none within it comes within 10 ps of the aim, for the port leaves and the macros alike.

.. code-block:: text

   tag_pipe_3: 36 sinks from clkbuf_2_1_0_clk/Y by BUFx6f_ASAP7_75t_L, arrival 319.2, aim 321.1 (slow)
   hop_north: 32 sinks from clkbuf_3_1__f_clk/Y by BUFx12f_ASAP7_75t_L, arrival 320.8, aim 321.1 (slow)
   mean arrival at the slow corner 321.1 after the port leaves, 321.1 before

Every port leaf came within 8 ps of the mean, and the port registers within 20 ps of it at SS after legalisation (signoff allows 30 ps).
The macros' clocks came 52 to 61 ps ahead of their bank's registers at FF, except one macro at 88 ps.
Without the late leaves the inputs needed fewer hold buffers, and setup at global route improved from -53.2 to -18.5 ps.

Hold at FF then fell to -57.5 ps.
The hold repair after the tree left 313 port inputs unpadded, because padding them broke setup and the repair takes such moves back.
This is the window of the previous record again: the ready decode of the skid buffer cannot meet FF hold and SS setup at once.
The next run lets hold repair take setup slack on those paths.

.. list-table::
   :header-rows: 1

   * - figure
     - previous run
     - this run
   * - port registers' clock against the mean at SS
     - -7 to +51 ps
     - -10 to +19 ps
   * - macro clock ahead of its bank's registers at FF
     - 28 to 85 ps (three macros outside 50 to 65 ps)
     - 52 to 61 ps, one at 88 ps
   * - setup WNS / TNS at SS, global route
     - -53.2 / -13,577 ps
     - -18.5 / -1,566 ps
   * - hold WNS / TNS at FF, global route
     - -30.9 / -3,856 ps
     - -57.5 / -10,145 ps
   * - global route overflow
     - 4 tracks
     - 2 tracks
   * - setup WNS / TNS at SS, final
     - -55.4 / -12,811 ps
     - -24.8 / -1,844 ps
   * - hold WNS at FF, final
     - -29.4 ps
     - -52.4 ps
   * - hold buffers (area share)
     - 2,588 (2.15%)
     - 2,067 (1.75%)
   * - detailed route DRC
     - 12
     - 12
   * - cells without taps and fill, utilization with macros
     - 72,001, 64.5%
     - 71,342, 64.3%

Final figures are the layout flow's report on extracted parasitics; the sign-off command was not run.
