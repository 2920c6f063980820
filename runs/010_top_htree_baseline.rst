Top level after the first H-tree
================================

The top was placed, given its H-tree and routed globally with the partition's views from its clock-tree stage.
Placement met setup at SS (+6.7 ps) with ideal clocks.
After the tree setup failed by 223 ps, and global routing left -109.7 ps at SS and -16.0 ps of hold at FF, with no overflow.

.. code-block:: text

   stage 4_cts
   wns slow setup -223.4 hold 52.8
   worst -223.4 10 scan_in[1] u_part4/scan_in
   worst -128.5 31 clk dram_drain_req[0]
   worst -115.9 11 clk u_part7/scan_in
   worst -112.0 0 tp_upd_data[921] u_part7/upd_data[25]
   stage 5_1_grt
   wns slow setup -109.7 hold 51.8
   wns fast setup 658.9 hold -16.0
   worst -109.7 0 tp_upd_data[33] u_part0/upd_data[33]

The tap report at global route:

.. code-block:: text

   tap          slow_early    slow_late   fast_early    fast_late
   u_part0           343.9        390.3        227.9        259.2
   u_part2           332.5        377.7        219.0        249.3
   spread slow 15.9 mean 384.7
   spread fast 11.5 mean 224.0
   spine slow registers 722.2 taps 384.7 difference 337.5 aim 350.0

Diagnosis
---------

The layout constraints leave ``scan_en`` free, so that shift paths get hold repair.
Their setup was then timed at the core period, with the scan ports' budgets of the functional mode.
A chain that runs from the south edge to partition 4 crosses about 700 um and cannot meet 714 ps, but it only ever runs at the 10 ns shift period.

The tag-pipe inputs have no logic at the top, only a port buffer.
The path launches from the spine registers' mean (768 ps at SS) and is captured at the partition's pin (344 ps) through the view's setup arc of 139.5 ps, which holds the port register's own clock latency.
The spine branch was set 350 ps behind the taps, the plan's estimate of the partition's tree, while the partition's registers arrive 293 ps behind its pin on average at SS.
The top's reference therefore stood about 57 ps late against the partition's own, and the partition itself missed these inputs by 34 to 53 ps at its clock-tree stage.

The clock reached the taps at 385 ps against the plan's 250 ps.
From the north port, 181 ps went on the feed to the die centre (the port's driver and three repeaters 100 um apart), 86 ps on the root stage, 64 ps on the half stage and 58 ps on the row and tap stages.
The partitions' registers then reach up to 800 ps, far beyond the 646 ps limit.
The north taps came 13 ps after the south ones, because the north half's trunk took detours in the spine's column, where the router's tightest area lay (145.9, 509.6 um).

Fix
---

* Shift paths (into SI pins, partition scan inputs and ``scan_out``) are bounded by the 10 ns shift period in the layout constraints, and the scan ports take the shift mode's budgets.
* The spine branch aims at the partition's measured mean of 295 ps at SS instead of 350 ps.
* The feed starts with a repeater just inside the port, uses repeaters at most 210 um apart, and runs 4 um east of the trunk.
* The trunk and feed nets get a rule of twice the width and spacing on M6 and M7.

The results are in the next record.
