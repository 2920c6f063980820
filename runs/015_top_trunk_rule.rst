Top level without the trunk's wide-wire rule
============================================

Both runs of this record use the partition's newer views, written from its routed database after its port leaves were aimed at its mean again (its registers still arrive 301 ps behind its pin on average at SS).

With the trunk rule of twice the width and spacing, the extracted spine registers stood 272 ps behind the middle of the taps' early and late arrivals, 28 ps short of the aim:

.. code-block:: text

   [WARNING DRT-9973] Wires of wide rules on M6 M7 keep the least width and are written as taper, without the rule's spacing
   [INFO DRT-9922] 1271 um of the wire of nets with a non-default rule are written as TAPER.
   spine branch: 8 repeaters, registers at 580.1 ps, taps at 284.2 ps, aim 584.2 ps
   stage 6_final
   spine slow registers 572.5 taps 320.3 difference 252.1 aim 300.0

The report line above still compared the registers with the taps' late arrivals.

Detailed routing builds none of the rule, so the estimates made after the clock tree priced the trunk at half its built resistance, and the spine branch was set against taps 16 ps earlier than the extracted ones, while its registers came 8 ps earlier after extraction.
The reference of the tag-pipe ports then stood early, which cost setup on the outputs and hold on the inputs.
The rule is gone, and the tap report now compares the spine registers with the middle of each tap's early and late arrival, as the branch is set.

.. list-table::
   :header-rows: 1

   * - figure (final, extracted)
     - with the rule
     - without
   * - setup WNS / TNS at SS
     - -39.8 / -14,534 ps
     - -15.9 / -6,967 ps
   * - hold WNS at SS / FF
     - -67.0 / -54.6 ps
     - -43.7 / -42.2 ps
   * - tap arrival at SS, late mean
     - 320.3 ps
     - 320.5 ps
   * - tap spread at SS / FF
     - 10.5 / 7.7 ps
     - 8.8 / 6.9 ps
   * - spine registers behind the middle of the taps at SS (aim 300 ps)
     - 272 ps
     - 295.7 ps
   * - latest register, both levels, at SS
     - 638.4 ps
     - 639.8 ps
   * - spine registers at SS
     - 523.9 to 614.4 ps
     - 546.7 to 639.8 ps
   * - DRC after detailed routing
     - 0
     - 0
   * - standard-cell area
     - not read
     - 1,708 um2

Global route, without the rule, read a spread of 14.2 ps at SS and setup of -33.9 ps, so its estimates are no longer optimistic on the trunk.

Remaining failures
------------------

Every failing path at the final stage is a tag-pipe port.
The worst is ``flush_ready`` hold at SS and FF:

.. code-block:: text

   356.34  356.34   clock network delay (propagated)
     9.73  367.79 ^ hold5940/Y (BUFx6f_ASAP7_75t_SL)
   229.69  229.69   clock network delay (propagated)
   171.01  410.70   library hold time
                     -42.19   slack (VIOLATED)

The data reaches the pin 139 ps after the tap at FF, 24 ps before the partition's mean of 163 ps and so 9 ps earlier than the partition's minimum budget of -15 ps allows.
The partition's view asks for 181 ps, 18 ps after its mean, which is 33 ps more than its own budget promises.
The top's hold repair found no setup slack to pad more on these pins without breaking the input's setup.
The top's 9 ps come from the OCV on the spine branch's 600 ps, which the reference pin of the port budgets does not share with the taps.
