Top: flat timing at the die pins after the rebuild
==================================================

The rebuild of 2c8adf8 (runs/049) left flat hold at the die pins short at FF and flat setup 1.9 ps below its earlier figure, and the flow check's hold on the router's extraction 0.6 ps lower.
The top was built again from synthesis with the committed flow of 666c2fd on the partition of 98170f6 (unchanged); every step below is part of the routed repair (``flow/scripts/routed_eco.tcl`` and ``flow/scripts/top_vt_pad.tcl``), and no ECO script or patch was written for a frozen database.

Causes
------

* Flat hold (``tp_upd_ready[62]``, ``[29]``, ``[54]``): these outputs leave their register's QN through an inverter and a port buffer that is a plain buffer (BUFx3 or BUFx2 in RVT). Their register cannot take a higher threshold, since its QN's other paths keep too little setup once every swap keeps 1 ps, and the output size step enlarged only hold cells, so it passed these ports by. Their setup at SS had 50 to 74 ps to spare on sign-off's parasitics (run 083), not the 4 ps that runs/049 gave.
* Flat setup (``tp_upd_data``, ``core_flush_ack``): the ends met setup at the top by 0.5 to 9 ps with 17 to 37 ps of hold at FF; flat timing counts their budgets from the mean of both levels, about 37 ps (tag-pipe inputs) and 44 ps (``core_flush_ack``) later at SS than the top's own, so the top's margin was all that the flat figure had.
* Flow check hold: on the router's extraction the layout constraints take other reference registers, and the ``tp_upd_valid`` and ``tp_flush_ready`` legs read 3 to 7 ps less hold at FF there than on the open extractor's parasitics (``tp_upd_valid[57]`` -1.2 ps against +2.4 ps at sign-off).

Changes (666c2fd)
-----------------

* The output size step makes a plain port buffer the hold cell HB1xp67 of the same threshold first, kept where the port's hold grows and every pin of the cell keeps 1 ps of setup, and then enlarges hold cells as before (``vt_pad_hold_cell``).
* The ends reached from ``tp_*`` and ``core_flush_ack*`` inputs take lower thresholds up to 4 and 11 ps of setup at SS, where their hold at FF stays at 8 ps (``vt_relax_inputs``, ``ROUTED_ECO_INPUT_SETUP_AIMS``, ``ROUTED_ECO_INPUT_HOLD_FLOOR``).
* A last step extracts with the router's engine, as the flow check does, and raises thresholds until its ends reach 0.5 ps of hold at FF (``ROUTED_ECO_CHECK_HOLD_AIM``), each swap keeping 1 ps of setup there; on the open extractor's parasitics again, a swap is taken back where a path through the cell then keeps under 1 ps of setup.
  A first build without that taking back read -0.92 ps of setup at SS at sign-off (``tp_flush_ready[30]``); with it, 16 cells stay raised and 1 is taken back.

The log of the routed repair:

.. code-block:: text

   input setup by threshold: 123 ends under their aims, 56 cells to a lower threshold, 67 ends still short
   output hold by cell size: 804 outputs under 62.0 ps, 804 cells changed, 0 outputs still short
   ECO final after hold cell sizes: slow setup 1.2 hold 13.4 fast setup 97.4 hold 1.9
   ECO router's extraction: slow setup -0.4 hold 9.1 fast setup 96.1 hold -1.3
   hold by threshold: 15 ends under the aim, 21 cells to a higher threshold, 0 ends still short
   router's extraction: 16 cells to a higher threshold, 1 taken back for setup on the open extractor's parasitics
   ECO last: slow setup 1.2 hold 13.4 fast setup 97.4 hold 1.9

The 67 input ends still short are ``tp_flush_ready`` legs, whose padding leaves them 2 to 3 ps of hold at FF, under the floor.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - layout of 2c8adf8 (runs/049, run 083)
     - layout of 666c2fd
   * - flat hold at FF, func
     - -1.1 ps (``tp_upd_ready[62]``)
     - +2.0 ps (``tp_upd_ready[55]``), met
   * - flat hold at FF, shift
     - -1.9 ps
     - +1.3 ps, met
   * - flat setup at SS, func (listed)
     - -36.2 ps (``tp_upd_data[632]``; ``core_flush_ack[31]`` -35.8 ps)
     - -34.3 ps (``tp_flush_ready[42]``, as at a607787); ``tp_upd_data`` and ``core_flush_ack`` no longer among the worst ten
   * - flow check, hold at FF (listed)
     - -1.2 ps
     - -0.4 ps (``tp_flush_ready[30]``'s leg, whose swap was taken back)
   * - flow check, setup at SS (listed)
     - -2.5 ps
     - -0.6 ps
   * - sign-off setup at SS (``--only slack,electrical``)
     - +0.49 ps
     - +0.71 ps (``tp_flush_ready[18]``)
   * - sign-off hold at FF
     - +1.98 ps
     - +1.98 ps
   * - ``tp_upd_ready[62]``, ``[29]``, ``[54]`` at the top, hold at FF / setup at SS
     - 58.0 / 75.0, 58.6 / 70.6, 60.2 / 51.2 ps
     - 67.9 / 45.1, 64.9 / 51.6, 68.6 / 24.1 ps
   * - ``tp_upd_data[632]``, ``core_flush_ack[31]`` at the top, setup at SS
     - +0.5, +8.6 ps
     - +6.9, +16.0 ps
   * - hold buffers (``make targets``)
     - 6.92% (3,813 cells, 252.7 um2)
     - 6.92% (3,813 cells, 252.7 um2)
   * - SLVT share
     - 24.53%
     - 24.50%

Flat figures are those of ``make flat``, flow check figures those of ``make top-check``, both on the committed layouts.
