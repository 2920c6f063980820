Design review
=============

The plan was reviewed before design work, against the requirements and the plan alone.
Each finding was shown with a concrete failing case, and the plan was changed before the RTL was written.
The fixes are part of :doc:`plan`.
Test runs are named as in the testbench, and layout checks by the script or sign-off check that covers them.

.. list-table::
   :header-rows: 1
   :widths: 6 8 36 30 20

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - DR-1
     - serious
     - Evictions clean pairs without clearing their summary bits. A bank with all 128 bits set and only pair 0x7F dirty reads 127 clean pairs first, so its first flush comes at cycle 135 or later instead of 11.
     - A scrub between walks, a register of pairs marked by clean updates, marked pairs scrubbed first and unmarked set pairs walked first.
     - review_walk run, pipeline model check
   * - DR-2
     - serious
     - With four banks two tag pipes share a macro write port. Two dirtying updates for one macro in the same cycle leave one write without a slot, and that line is never flushed. One walker for two pipes also misses the first-flush bound and doubles the walk.
     - Only 8 and 16 banks are accepted.
     - the package's elaboration check, trial synthesis
   * - DR-3
     - serious
     - An update accepted at ``t`` writes its macro at ``t+2``, the edge at which the walker's read of that row samples. The read returns the old, clean row and the summary bit clears at ``t+5`` over a dirty line. A clean result waiting in the read data register has the same gap.
     - A sticky flag on every read in flight, set by a dirtying update to its pair from the edge its row is registered, which stops the clear.
     - review_walk run, pipeline model check
   * - DR-4
     - serious
     - Four macros facing 14 um channels with their pins need 61.4 um, which does not fit the middle third (33 um) of a 100 um partition. Stacking two needs 67.2 um of a 37.5 um quarter.
     - A macro band MY, channel, R0, MY, channel, R0 of 62 to 70 um, with the partition's width set from the first synthesis.
     - the floorplan check script, the first placed run
   * - DR-5
     - serious
     - Every macro input needs 50 ps of hold at every corner. At about five buffers an input the padding takes 8 to 10% of the cell area, over the 7% budget.
     - Macro clock pins on a branch that arrives 50 to 60 ps ahead of the bank's flops at FF.
     - the hold-buffer area script after clock tree synthesis and after routing, at both levels. Result (f8fa628, ``make targets``): the partition's hold buffers take 1.54% of its cell area (1.16% at b73c2e6), with its macro clock pins 50 to 80 ps ahead of its registers.
   * - DR-6
     - serious
     - Sixteen macros at 1.2 mW on 0.015 mm2 give 1.28 W/mm2. A top grid fed from point sources would drop about 2.2% at that density, over a 2% share, while a partition's own drop is about 0.2%.
     - IR split as 0.5% for the partition and 2.5% for the top, with pad-sized sources on M9 at 50 um pitch or less.
     - signoff ir at both levels with the workload's power. Result: the partition read 1.19% with M5 straps every 5.4 um (run 021) and 0.60% on VDD and 0.67% on VSS with every 2.7 um (run 023), both at the macros' clock buffers, against 0.5%; the partition now reads 0.490% and 0.482% with the macros' clock buffers 3.2 um from their pins (runs 027 and 031, f8fa628), and the top 0.515% and 0.497% against its 2.5% (run 032), fed from its M9 pins rather than a bump array.
   * - DR-7
     - serious
     - At the top one mean clock arrival serves the port registers of eight partitions whose clocks split at the root. OCV on the unshared clock, the tap spread and the port-register window cut the 229 ps inside window to 150 to 180 ps, so a partition closed to its own budget fails at the top.
     - Partition port budgets derived from the top's worst case, port registers on ungated leaves near the mean, and a hold budget on tag-pipe inputs.
     - flat timing at SS and FF on every tag-pipe port, the budget table of the specification. Result (run 033, f8fa628): every input budget holds, the tag-pipe outputs ask 564 ps outside against 530 ps, and ``tp_flush_ready`` misses hold by 29.2 ps at FF (30.2 ps in run 025).
   * - DR-8
     - serious
     - Each die edge carries 1,120 tag-pipe ports that each need a buffer, and the column ends carry the hop wiring, but the die has no cell rows outside the partitions, spine and channels.
     - Cell strips of at least 14 um on the west and east edges and margins at the north and south ends.
     - the floorplan check script, the top's placement, the electrical check of sign-off. Result (run 032, f8fa628): every tag-pipe port has its buffer in the strips and the electrical check passes, with every port buffered (in run 024 one AXI address input, ``s_axi_awaddr[3]``, had none).
   * - DR-9
     - serious
     - Macro contents are undefined after power-up and scan shift. In four-state simulation the first walk reads X and the sequencer goes unknown. In silicon random ones become flushes, and a one in bit 15 can never be cleaned, so the walk never ends.
     - An initialization pass writes zero into every row after each reset with ``upd_ready`` low, bit 15 is masked, and macro writes are held off during shift.
     - review_walk run (from random macro contents), drops run (way 15), and the four-state reset simulation from random macro rows (``make reset-x``). Result: all three pass at the frozen RTL (CI), with no control output unknown after reset.
   * - DR-10
     - serious
     - Every flop resets at a clock edge. A master sees ``awready`` or ``rvalid`` still high at the edge at which the slave resets, or for the whole reset if ``axi_clk`` stops, and an update completing at the edge that resets its port register is lost.
     - AXI valid outputs gated by the asynchronously asserted reset, AXI readies low from the first ``axi_clk`` edge that samples the reset, one edge before the slave's flops reset, ``axi_clk`` running through core reset, and ``upd_ready`` reset one stage ahead of the logic behind it. The asynchronously asserted reset reaches no flop's data or enable input, so a reset inside a handshake's sampling window cannot tear a held write.
     - reset_traffic run, reset_length run, the four-state reset simulation (``make reset-x``) and the reset-window bench (``make axi-reset-window``). Result: both runs pass in the sign-off bench and on both netlists from random starts, no control output is unknown after reset, and the reset-window bench passes 600 trials on the mended RTL and fails 388 with the readies gated by the asynchronous reset (runs/048).
   * - DR-11
     - serious
     - A core that never acknowledges, or a flush port held not ready, keeps the sequencer in one phase forever. The deadline flags a miss, but the walk and the drain never run.
     - A limit register for each phase. At expiry the sequencer records what did not finish and moves on.
     - warning run
   * - DR-12
     - serious
     - A write-back still crossing the mesh when its core acknowledges reaches the update port after both tokens were taken as done, and its line is never flushed.
     - ``core_flush_ack`` means every write-back delivered, the walk command stays high until DONE, and the drain completes only with both tokens high throughout, otherwise the walk resumes.
     - review_sequence run (dirtying update during the drain), message model check
   * - DR-13
     - minor
     - A fully dirty walk needs a confirming pass after its 15,360 flush cycles, and a sparse bank re-reads its one dirty pair every few cycles and floods its port with repeated flushes until the clean update returns.
     - A pass hold-off of at least the tag pipe's round trip, the walk time stated with the confirming pass, and repeated flushes allowed at the interface.
     - workload run (walk figure), review_walk run (repeated flushes in a sparse bank)

A second review worked five more cases through the fixed plan.
Each is now a rule of the specification.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - case
     - outcome
   * - A drain acknowledge could be given for the write-backs already queued at the channel while others are still in transit to it.
     - Handled in the specification as a rule for the memory controller (Walk and drain). The tracker cannot observe it at its ports, so no run covers it.
   * - A warning that falls during a sequence, and a return to IDLE while acknowledges are still high.
     - Handled in the specification (Limits, deadline and DONE). Covered by the warning run.
   * - Flops behind one synchronous reset that see its assertion on different edges, and AXI outputs that stay high until an edge.
     - Handled in the specification (Resets). Covered by the reset_traffic and reset_length runs.
   * - A drain after an expired walk limit that waits for tokens that will not rise, and phase timers restarted on every return.
     - Handled in the specification (Walk and drain, Limits, deadline and DONE). Covered by the review_sequence run.
   * - A walk search that picks a pair whose read is in flight, or whose order changes as marks change during the walk.
     - Handled in the specification (Walk passes). The review_walk run found the first flush at cycle 12 with four pairs cleaned just after the marks were frozen; the walk now ranks pairs marked since the freeze behind the set, unmarked ones, and the run passes with its worst first flush at cycle 9.

Review of the tag-pipe slices
-----------------------------

The tag-pipe slices at the die edge (Tag-pipe slices in :doc:`plan`) change the architecture after the first full layout, so they were reviewed in the same way, against the requirements, the plan with the slices, the specification and the run records.

.. list-table::
   :header-rows: 1
   :widths: 6 8 36 30 20

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - DR-14
     - serious
     - A software walk is in its hold-off with pairs 0 to 2 cleaned and marked and pair 3 dirty. Software drops and raises the walk command within two cycles, so the scrub reads nothing, and the walk reads pairs 0, 1 and 2 before pair 3. Pair 3's flush reaches the partition's flush register at cycle 11 and the die pins at 12. Without the slice the same case fails with four such pairs.
     - The walk command stays high from its rise to DONE outside IDLE, and after a fall stays low for ``WALK_REST`` (130) cycles, so the scrub clears every mark. The margin is two clean marked pairs at the pins.
     - review_walk run (walk command dropped and raised with marked clean pairs ahead of a dirty one), first flush at the die pins on every port
   * - DR-15
     - serious
     - With every strip register on one leaf as early as the skew limit allows (about 340 ps at SS against a mean near 430 ps), ``tp_flush_data`` launches about 100 ps early and misses the outputs' minimum of 0 on 1,088 outputs, which brings the top's hold padding back. The strips also hold most of the top's registers and would move the reference of every spine port budget by 48 to 76 ps.
     - Capturing registers on an early leaf, launching registers at or after the reference, balanced so that the strips' mean equals the partitions'. The early offset is carried in the partition's tag-pipe input hold margin.
     - flat timing and the top's sign-off timing at SS and FF on every ``tp_`` and spine port, the hold-buffer share at the top
   * - DR-16
     - minor
     - The hold-off restarts at the partition's handshake. A flush that waits 30 cycles in the slice behind a low ``tp_flush_ready`` is answered 40 cycles after its pin handshake, later than the hold-off, so the pass reads the pair again and flushes the line a second time.
     - A registered ``flush_empty`` from each flush slice. The hold-off restarts when the slice empties, and a pass restarts only with it empty.
     - review_walk run (sparse bank with ``tp_flush_ready`` held low, repeated flushes counted), bank pipeline model check
   * - DR-17
     - minor
     - A repeated flush waits in the slice while the first clean update clears its summary bit. The bank and its column finish, the sequence reaches DONE, and ``tp_flush_valid`` stays high with the walk command low.
     - A bank is done only with its slice empty.
     - warning run with ``tp_flush_ready`` low at the end of the walk, message model check
   * - DR-18
     - minor
     - The pick register and skid buffer keep a flush that was offered when the walk command fell, and the slice adds two more entries, so up to five stale flushes stay offered with the walk command low. This predates the slices.
     - The interface states the exception: held flushes stay offered until taken, at most five a pipe, and no new flush is picked.
     - review_walk run (walk command dropped with flushes held at a port that is not ready)

Results at the layouts of run 070 (partition) and a6b0a68 (top):

.. list-table::
   :header-rows: 1
   :widths: 8 92

   * - id
     - result
   * - DR-14
     - The review_walk run drops and raises the walk command in two ways (software clears and sets ``CTRL.sw_walk``, and the command falls at a one-cycle DONE and rises again in IDLE) with every pair but one marked and clean; every port's first flush comes 10 cycles after the command's rise, within 11. Without the walk rest the case fails with a flush 137 cycles after the fall.
   * - DR-15
     - Open at the top. The update slices' capture registers stand on the early leaf and the flush slices' registers on the late leaf, 22 ps later at FF, and every port register lies within sign-off's 35.7 ps of the mean. The input cones are SLVT and the ready select is padded leg by leg. Sign-off misses hold on ``tp_flush_ready`` by 13.8 ps at FF and setup on the update pins by 0.8 ps at SS, mostly because its extraction puts the strips' rows 0 and 1 later than the flow does (runs 042, 043 and 075). Every spine and slice link meets setup and hold in flat timing, and the top's hold buffers and padding are 9.31% of its cell area (17.55% before the slices).
   * - DR-16
     - The sparse-bank case with ``tp_flush_ready`` low for 30 cycles and answers 40 cycles after each pin handshake gives no repeated flush; a hold-off that ignores the slice gives 64. The bank pipeline model checks the same rule.
   * - DR-17
     - The warning run holds a repeated flush in every slice at the end of the walk, and DONE comes only after all of them are taken; with done ignoring the slice the run fails, and both protocol models find the same fault.
   * - DR-18
     - The review_walk case clears a software walk with every port not ready: at most five flushes a pipe are offered after the fall, each until it is taken, and none is new; a way search that keeps picking fails it.
