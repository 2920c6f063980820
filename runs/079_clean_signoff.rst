Sign-off of both levels from one make signoff run on a clean checkout
=====================================================================

``make signoff SIGNOFF_JOBS=8`` ran on a fresh clone of b8f3d16, with an empty home, in 112 minutes: it built both levels from the committed files to GDS, ran the sign-off command on the partition and then on the top into the clone's ``build/signoff``, and then the project's own scripts; it finished without a failed step.
The later commits change only documents.
Both final DEFs equal byte for byte those of the committed layouts (the partition of 98170f6, run 076; the top of 9a654e3, run 078).
The sign-off command's lock check is not applicable in the clone, which has no copy of the lock beside it; it passes in the working tree (run 078).

.. code-block:: text

   SIGNOFF PASS pst_partition: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF OPEN kaikoura_pst (not signed off): 28 passed; open: ir; not applicable: lock, frozen, antenna, rebuilt, faults
   partition  setup +10.6 ps at SS, hold +19.6 / +12.4 / +3.5 ps at SS / TT / FF, power 169.0 mW
   top        setup +1.1 ps at SS, hold +16.9 / +5.8 / +0.05 ps at SS / TT / FF, power 1,380.9 mW
   top ir     drop/VDD 4.6413 %, drop/VSS 4.2197 % (at most 2.5), on the 'tool:' rows

The project's own scripts in the same run:

.. code-block:: text

   PASS drop/VDD     1.54 % (at most 2.5), 10.8 mV, worst pin 10.8 mV at u_part7 VDD (220.3380, 112.4370), fed at 1080 points
   PASS drop/VSS     1.48 % (at most 2.5), 10.3 mV, worst pin 10.3 mV at u_part5 VSS (220.3380, 500.8530), fed at 960 points
   PASS taps SS: spread 12.5 ps of late arrivals (at most 20)
   PASS hold buffers             2.68% of the cell area (2945 buffers, 260.3 um2), bound under 7%
   FAIL hold buffers             9.38% of the cell area (4707 buffers, 353.1 um2), bound under 7% (listed as targets_kaikoura_pst_hold_buffers)
   PASS skew slow                91.8 ps (late 385.0 to 476.8 ps), bound 120 ps
   PASS skew fast                71.7 ps (late 264.6 to 336.4 ps), bound 120 ps
   FAIL setup                    worst -30.5 ps, TNS -41221.4 ps (listed as flat_setup)
   FAIL hold                     worst -13.5 ps, TNS -5097.6 ps (listed as flat_hold)
   FAIL hold                     worst -12.4 ps, TNS -4375.7 ps (listed as flat_hold)
   Verdict: EQUIVALENT (both levels)

The refusal cases of the drop estimate and the tap spread failed as they must, and the scan shift, the reset check and the tap report ran.
Neither level is signed off by this run: the top's verdict is OPEN, and the project's own hold-buffer and flat rows stay listed.
