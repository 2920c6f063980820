Top level with axi_clk's tree started beside the spine branch
=============================================================

The ``axi_clk`` registers set the top's insertion: 760 ps at SS after extraction, 114 ps over the limit of 646 ps, while every ``clk`` register and every partition met it.
The tree builder had hung the divider's clock gate on a leaf of the spine branch, so ``axi_clk`` took the gate and a second tree after the ``clk`` registers' whole tree.
The earlier attempt to reconnect the gate higher in the branch after the tree left the gate where it stood and lost the gain in the new wire.

The H-tree script now places the gate beside the spine branch's buffer at the die centre and feeds it from the root, and the repeaters that set the spine branch's delay go in front of both.
The tree builder then builds ``axi_clk``'s tree from the centre, level with ``clk``'s.

.. code-block:: text

   stage 6_final
   wns slow setup -40.3 hold -20.8
   wns fast setup 646.4 hold -27.0
   spread slow 5.3 mean 320.9
   spread fast 3.9 mean 197.7
   spine slow registers 589.3 taps 320.9 difference 268.4 aim 300.0
   insertion slow spine 539.7 to 643.7, both levels 406.3 to 643.7, skew 237.4
   insertion fast spine 344.2 to 410.8, both levels 273.2 to 410.8, skew 137.6

.. list-table::
   :header-rows: 1

   * - figure (final, extracted)
     - gate on a leaf
     - gate beside the branch
   * - latest register at SS, both levels
     - 760.2 ps
     - 643.7 ps
   * - spine registers at SS
     - 528.0 to 760.2 ps
     - 539.7 to 643.7 ps
   * - setup WNS / TNS at SS
     - -52.8 / -37,965 ps
     - -40.3 / -37,822 ps
   * - hold WNS at FF / SS
     - -21.7 / -27.6 ps
     - -27.0 / -20.8 ps
   * - tap spread at SS / FF
     - 5.6 / 4.0 ps
     - 5.3 / 3.9 ps
   * - DRC after detailed routing
     - 0
     - 0
   * - standard-cell area
     - 1,727 um2
     - 1,658 um2

Remaining failures
------------------

All hold failures and all but four setup failures are tag-pipe ports, with no logic at the top beyond the port buffer.
For the worst input the data reaches the partition's pin 536 ps after the partition's mean arrival (836 ps after the tap's early arrival), inside its budget of 545 ps, while the partition's view accepts it only up to 496 ps after that mean:

.. code-block:: text

   628.94  628.94   clock network delay (propagated)
   464.10 1093.04 v input external delay
    18.14 1114.71 v input1324/Y (BUFx6f_ASAP7_75t_SL)
   278.90  992.90   clock network delay (propagated)
   102.79 1074.69   library setup time
                     -40.33   slack (VIOLATED)

These ports close in the partition, against its own budgets.
Four ``core_flush_ack`` inputs miss setup by up to 6.4 ps, because their registers stand far from the north edge, behind about 130 ps of port buffer and repeaters.

Not checked here: the skew figure counts the partition's macro clock pins through its view's shortest clock-tree path (122 ps at SS), which the plan leaves out of the skew.
Over registers alone the spine spans 104 ps at SS; the partitions' registers were not read from the top.
