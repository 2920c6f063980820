Top level: trunk symmetry and the divider's branch
==================================================

Two attempts after the previous record aimed at the 10 ps between the north and south taps and at the ``axi_clk`` registers, which arrive about 190 ps after the ``clk`` registers.
Neither gained anything, and both were taken out again.

Length limits on the trunk
--------------------------

Each root, half and row net was given a maximum length of its straight length plus 5 um, which makes the global router take those nets first.
The guides, the tap arrivals and every timing figure came out identical to the decimal, so the limit did not change the routes that caused the detours.

The feed in the trunk's column
------------------------------

With the feed moved back onto the trunk's column (no offset), the taps arrived 23 ps later at SS (331.7 ps mean against 308.3 ps), with a spread of 9.2 ps.
The 4 um offset of the feed therefore stays.

The divider's gate higher in the spine branch
---------------------------------------------

After the tree, the divider's clock gate was reconnected from its leaf to the spine branch's buffer whose arrival, plus the gate's own tree, came closest to the ``clk`` registers' mean.
The script chose the first level of the branch, but the gate stayed where it was placed, so the new wire cost what the levels saved:

.. code-block:: text

   htree_spine/Y                       370.0
   clkbuf_1_0_0_htree_spine/Y          415.4   59.5 fF
   u_spine.u_divider.u_gate.u_icg/GCLK 609.7   194.3 ps through the wire and the gate
   u_spine.u_axi_regs.w_data_q[6]/CLK  759.3

The ``axi_clk`` registers stayed at 865 ps (late, SS) at global route.
Closing this offset needs the gate placed at the branch point with a drive strong enough for its own tree, or a tree builder that balances the gated branch against the free one, and it stays open.

.. list-table::
   :header-rows: 1

   * - figure (global route, SS)
     - previous record
     - length limits
     - no feed offset and gate moved
   * - tap arrival, late mean
     - 308.3 ps
     - 308.3 ps
     - 331.7 ps
   * - tap spread
     - 10.6 ps
     - 10.6 ps
     - 9.2 ps
   * - latest ``axi_clk`` register
     - 853.7 ps
     - 853.7 ps
     - 865.2 ps
   * - setup WNS
     - -47.2 ps
     - -47.2 ps
     - -50.0 ps
