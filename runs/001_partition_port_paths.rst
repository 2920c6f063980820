Partition port paths after the clock tree
=========================================

The partition met setup after placement with ideal clocks (+16.5 ps at SS) and lost it once the tree was built.
Global routing ended at -39.6 ps (TNS -8,485 ps) at SS and -53.5 ps of hold at FF.

.. code-block:: text

   stage 5_1_grt
   wns slow setup -39.6 hold -65.6
   wns fast setup 39.8 hold -53.5
   worst -39.6 5 flush_ready[1] g_bank[1].u_bank.u_flush_skid.head_data_q[13]$_DFFE_PP_/D
   worst -38.3 2 upd_data[116] g_bank[7].u_bank.port_data_q[4]$_DFF_P_/D

Every failing path starts at a tag-pipe input.
After the tree, the worst one reads:

.. code-block:: text

   319.86  319.86   clock network delay (propagated)
   545.00  864.86 v input external delay
    18.49  883.35 v upd_data[63] (in)
    72.64  955.99 v hold10063/Y (BUFx4_ASAP7_75t_R)
    30.46  986.44 v hold8930/Y (BUFx2_ASAP7_75t_R)
    28.82 1015.27 v hold10092/Y (BUFx2_ASAP7_75t_R)
   281.85  995.85   clock network delay (propagated)
                     -53.23   slack (VIOLATED)

Diagnosis
---------

Three causes add up on the same paths.

The input budget of 545 ps and the minimum of -45 ps leave the data valid for 124 ps at the pin.
The port register needs its setup and hold, 31 ps of uncertainty and about 30 ps of OCV between the reference register and itself on each side, so that window cannot hold it.
Hold repair at FF therefore put two to four buffers on every ``upd_data`` input, about 130 ps at SS, where 97 ps were left.

The -45 ps was the margin of inputs launched from another clock tap.
A tag-pipe input crosses the top's port buffer and wire first, which the maximum budget already counts, so its minimum is -15 ps (see the plan's port budgets).

The port registers were not in the outer strip.
Measured from their pins after the tree, ``upd_data`` registers stood 64 um away (median, 108 um at most), ``flush_ready`` registers 27 um and the ``hop_in`` registers 91 um.
The port registers also arrived 3 to 39 ps after the mean at SS, and the macros' clock missed its aim of 50 to 60 ps ahead of the bank registers at FF, arriving from 57 ps ahead to 34 ps behind them.

Fix
---

* The tag-pipe inputs' minimum is -15 ps in the constraints, the plan's budget table and the sign-off port limits.
* A fence for each tag pipe and one at each end of the hop chain holds the port registers next to their pins before global placement.
* After the tree, each fence gets its own leaf buffer, fed from the branch point whose measured arrival at the registers comes nearest the tree's mean at SS.
* Each macro's clock buffer is chosen the same way against a target 55 ps ahead of the registers around it at FF, with every candidate branch and buffer size tried and measured.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - first tree with the fences, the budget and the new branches
   * - ``upd_data`` register to pin, median / largest
     - 64 / 108 um
     - 16 / 30 um
   * - ``flush_ready`` register to pin, median / largest
     - 27 / 89 um
     - 11 / 24 um
   * - ``hop_in`` register to pin, median
     - 91 um
     - 18 um
   * - worst tag-pipe input after the tree (SS)
     - -50.9 ps
     - -40.1 ps
   * - macro clock ahead of its bank's registers at FF
     - -34 to +57 ps
     - 28 to 85 ps, 13 of 16 within 50 to 65 ps

The first run with the new clock leaves hung the port registers before the macros.
The macros' buffers then loaded the trunk and moved the mean arrival from 285 to 319 ps at SS, so the port registers ended 18 to 42 ps after it and the hop and spine inputs took up to eight hold buffers each (``hop_in`` fell from -0.2 to -32.2 ps).
The macros now join the tree first, and the port leaves aim at the mean measured after them; that run is recorded in the next record.
