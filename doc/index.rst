Kaikoura-PST
============

Kaikoura-PST tracks every dirty line of the server processor's 32-slice last-level cache and, on a power-fail warning, has each one written back to DRAM before the hold-up energy runs out.
It is built in ASAP7 at 1.4 GHz from eight mirrored hardened partitions and a spine.

.. toctree::
   :maxdepth: 2

   plan
   interface
   design_review
   integration
   model_check
   flow
