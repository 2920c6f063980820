Top level routed, and with the partition's routed views
========================================================

The top was routed for the first time on the layout of the clock-feed record, still with the partition's views from its clock-tree stage.
Detailed routing ended with no violations in seconds, and the final stage extracted the layout, but the GDS merge stopped:

.. code-block:: text

   [ERROR] LEF Cell 'pst_partition' has no matching GDS/OAS cell. Cell will be empty.

The top's configuration named no GDS for the partition.
It now streams the partition's own final GDS into the merge (``ADDITIONAL_GDS``), from the partition's build unless ``PARTITION_GDS`` names another.

The partition's views were then written from its routed database, and the top was rebuilt on them from synthesis to GDS.
Its registers arrive 300 ps behind its clock pin on average at SS (was 293 ps at its clock-tree stage), so the spine branch aims at 300 ps.
Routed stages are now timed on the stage's extracted SPEF, in the timing and in the tap reports.

.. code-block:: text

   stage 6_final
   wns slow setup -52.8 hold -27.6
   wns fast setup 647.0 hold -21.7
   spread slow 5.6 mean 318.6
   spread fast 4.0 mean 195.9
   spine slow registers 578.4 taps 318.6 difference 259.7 aim 300.0
   insertion slow spine 528.0 to 760.2, both levels 404.3 to 760.2, skew 355.9

Detailed routing realises neither the width nor the spacing of the trunk rule.
The router writes 1,260 um of the ten trunk and feed nets, nearly all of their length, at the layer's least width and without the rule's spacing (DRT-9973, as taper), so the gain that global route reads from the double width is not built.
The extracted taps still arrive only 12 ps later than global route estimates (318.6 against 306.2 ps), and their spread is smaller (5.6 ps).

The spine registers come 260 ps behind the taps after extraction, 29 ps earlier than at global route, because the branch's delay is set after the clock tree on placement estimates.
The top's reference for the tag-pipe ports therefore stands early, which costs setup on the outputs.

.. list-table::
   :header-rows: 1

   * - figure (SS setup, FF hold)
     - global route
     - final, extracted
   * - setup WNS / TNS
     - -66.8 / -57,822 ps
     - -52.8 / -37,965 ps
   * - hold WNS at FF / at SS
     - -4.6 / +49.0 ps
     - -21.7 / -27.6 ps
   * - overflow, DRC
     - 0
     - 0 violations
   * - tap arrival (late mean) and spread
     - 306.2 / 9.2 ps
     - 318.6 / 5.6 ps
   * - standard-cell area
     - 1,727 um2
     - 1,727 um2

At the final stage every failing path is a tag-pipe port, except one ``core_flush_ack`` input at -1.0 ps of hold at FF.
The ``axi_clk`` registers still set the latest arrival (760 ps at SS), which the next record takes up.
