Runs
====

One row for each run that decided something, with its record where it has one.
Setup figures are at SS and hold at FF, in ps; overflow is the global router's, DRC the detailed router's count, and cell area excludes the macros.

.. list-table::
   :header-rows: 1

   * - run
     - date
     - commit
     - level
     - stage reached
     - WNS
     - TNS
     - hold WNS
     - overflow
     - DRC count
     - cell area (um2)
     - note
   * - 001
     - 2026-12-22
     - 0f807b8
     - partition
     - global route
     - -39.6
     - -8,485
     - -53.5
     - not read
     - not run
     - 9,778
     - port paths after the tree, views from placement (001_partition_port_paths.rst)
   * - 010
     - 2026-12-22
     - 0f807b8
     - top
     - global route
     - -109.7
     - -99,118
     - -16.0
     - 0
     - not run
     - 1,699
     - first H-tree: shift paths at the core period, spine branch 350 ps behind the taps, taps at 385 ps (010_top_htree_baseline.rst)
   * - 011
     - 2026-12-22
     - f4a0177
     - top
     - global route
     - -47.2
     - -25,658
     - -31.1
     - 0
     - not run
     - 1,606
     - shift bound, spine branch at the partition's mean, wide two-repeater feed: taps 308 ps, spread 10.6 ps (011_top_clock_feed.rst)
   * - 012
     - 2026-12-22
     - f4a0177 (trial)
     - top
     - global route
     - -50.0
     - -37,576
     - -30.7
     - 0
     - not run
     - not read
     - trunk length limits, feed on the trunk's column, gate moved after the tree: no gain, taken out (012_top_trunk_symmetry.rst)
   * - 013
     - 2026-12-22
     - 4bd60a2
     - top
     - final, GDS
     - -52.8
     - -37,965
     - -21.7
     - 0
     - 0
     - 1,727
     - first detailed route, partition GDS merged, partition views from its routed database, extracted timing (013_top_route_final.rst)
   * - 014
     - 2026-12-22
     - 6e48e42
     - top
     - final, GDS
     - -40.3
     - -37,822
     - -27.0
     - 0
     - 0
     - 1,658
     - axi_clk's tree beside the spine branch: latest register 644 ps at SS, tap spread 5.3 ps (014_top_divider_branch.rst)
   * - 002
     - 2026-12-22
     - e23e7f5
     - partition
     - GDS
     - -55.4
     - -12,811
     - -29.4
     - 4 tracks
     - 12
     - 9,762
     - fenced port registers, -15 ps tag-pipe minimum, measured clock branches (002_partition_port_window.rst)
   * - 003
     - 2026-12-22
     - 0f76ccd
     - partition
     - GDS
     - -24.8
     - -1,844
     - -52.4
     - 2 tracks
     - 12
     - 9,723
     - port leaves at the mean, hold on tag-pipe inputs left open by the repair (003_partition_port_leaves.rst)
   * - 004
     - 2026-12-22
     - 0f76ccd and a hold pass
     - partition
     - global route, stopped in detailed route
     - -19.4
     - -1,318
     - -56.6
     - 5 tracks
     - not run
     - 9,725
     - hold repair ahead of setup, taken back at global route, not kept (004_partition_hold_first.rst)
   * - 015
     - 2026-12-22
     - e25291c
     - top
     - final, GDS
     - -15.9
     - -6,967
     - -42.2
     - 0
     - 0
     - 1,708
     - partition views from its later routed database; trunk rule dropped, spine branch 296 ps behind the taps (aim 300), latest register 640 ps, tap spread 8.8 ps (015_top_trunk_rule.rst)
   * - 005
     - 2026-12-22
     - 0f76ccd and a macro step
     - partition
     - GDS
     - -32.0
     - -4,371
     - -35.2
     - 6 tracks
     - 1,309
     - 9,705
     - back-to-back macros one site apart: pins off the tracks, not kept (005_partition_macro_gap.rst)
   * - 006
     - 2026-12-22
     - 0f76ccd and a macro gap
     - partition
     - detailed route, final stopped
     - not read
     - not read
     - not read
     - 3 tracks
     - 3
     - 9,749
     - outer macro columns 0.432 um out: spacing cleared, one short at a macro pin, not kept (005_partition_macro_gap.rst)
   * - 007
     - 2026-12-22
     - e129015
     - partition
     - final, GDS
     - -25.4
     - not read
     - -24.9
     - not read
     - 3
     - 9,595
     - CI run from a clean checkout, macros eight sites apart, bank fixes (007_ci_both_levels.rst)
   * - 007
     - 2026-12-22
     - e129015
     - top
     - final, GDS
     - -8.2
     - not read
     - -17.4
     - not read
     - 0
     - 1,742
     - CI run from a clean checkout; placed setup -259.0 ps with ideal clocks; taps spread 9.0 ps at SS (007_ci_both_levels.rst)
   * - 008
     - 2026-12-22
     - c767a58
     - top
     - final, GDS
     - -15.3
     - not read
     - -19.3
     - not read
     - 0
     - not read
     - deadline compare registered in halves: placed setup -259.0 to -23.6 ps; taps spread 8.3 ps at SS, insertion 674.0 ps (007_ci_both_levels.rst)
   * - 021
     - 2026-12-23
     - e4bc57e (layout e129015)
     - partition
     - whole sign-off
     - -17.4
     - not read
     - -49.2
     - not read
     - 0 (sign-off DRC)
     - 9,595
     - first whole sign-off: failed electrical, slack, gatesim, mutants, ir, record (021_partition_first_signoff.rst)
   * - 022
     - 2026-12-23
     - 1aa7586 to adf878b
     - both
     - final, GDS (scratch copies)
     - -10.5 to -22.5
     - not read
     - -21.9 to -26.4
     - not read
     - 0 to 6,127
     - not read
     - SLVT trees, west clock entry, input buffers, re-derived budgets, macro track alignment (022_port_window_and_clock.rst)
   * - 023
     - 2026-12-23
     - b73c2e6 (layout adf878b)
     - partition
     - whole sign-off
     - -3.0
     - -12.4
     - -21.2
     - not read
     - 0
     - 9,573
     - failed electrical (scan_out), slack, mutants, ir 0.60% (023_partition_signoff.rst)
   * - 024
     - 2026-12-23
     - b73c2e6
     - top
     - whole sign-off
     - met
     - 0
     - -62.0
     - not read
     - 0
     - 1,097
     - 157 minutes; failed slack (hold on tp_flush_ready), electrical (s_axi_awaddr[3]), structure (before the AXI allowances), equiv and rtl (scan link, tool), levels; DRC passes (024_top_signoff.rst)
   * - 025
     - 2026-12-23
     - b73c2e6
     - both, flat
     - flat timing
     - -20.8
     - -4,921
     - -30.2
     - not read
     - not run
     - not read
     - every link meets hold; input budgets hold, outputs over (025_flat_final.rst)
   * - 026
     - 2026-12-23
     - 0f7f7b3 to da99a0c
     - both
     - detailed routing
     - -5.2
     - -23.4
     - -28.3
     - not read
     - 0
     - not read
     - clock trials for the tag-pipe window; routed repair kept, tree buffers 40 um apart, port leaves aimed at both corners, trunk repeaters and the spine on a row buffer dropped (026_port_window_trials.rst)
   * - 027
     - 2026-12-23
     - da99a0c
     - partition
     - whole sign-off
     - -7.0
     - -90.8
     - -24.7
     - not read
     - 0
     - 9,574
     - 77 minutes; open slack; mutants (28 of 30) and IR (0.49%) within their bars but failed on stale pending rows; electrical, LVS, DRC pass (027_partition_signoff.rst)
   * - 028
     - 2026-12-23
     - da99a0c
     - top
     - sign-off without DRC
     - met
     - 0
     - -67.1
     - not read
     - 0
     - 1,130
     - 44 minutes; open slack (hold on tp_flush_ready) and levels; electrical, equivalence, RTL, mutants (26 of 30) and IR pass; DRC not run (028_top_signoff.rst)
   * - 029
     - 2026-12-23
     - da99a0c
     - both, flat
     - flat timing
     - -26.5
     - -11,327
     - -31.1
     - not read
     - not run
     - not read
     - every link meets hold; input budgets hold, tag-pipe, spine and hop outputs over (029_flat_s3.rst)
   * - 030
     - 2026-12-23
     - f8fa628
     - partition
     - final database, four layouts
     - -1.4
     - not read
     - -21.2
     - not read
     - 0
     - not read
     - tag-pipe port paths in SLVT with SLVT-only routed padding and a 4 ps setup margin: negative port windows 86 to 6, all on flush_ready; RVT port-leaf buffers dropped (030_tag_port_vt_trials.rst)
   * - 033
     - 2026-12-23
     - f8fa628
     - both, flat
     - flat timing
     - -26.5
     - -16,378
     - -29.2
     - not read
     - not run
     - not read
     - every link meets hold; input and spine budgets hold, tag-pipe and hop outputs over (033_flat_f8fa628.rst)
   * - 031
     - 2026-12-23
     - f8fa628
     - partition
     - whole sign-off
     - +0.3
     - 0
     - -19.4
     - not read
     - 0
     - 9,599
     - 82 minutes; SIGNOFF OPEN, 26 passed, slack open on hold only (flush_ready into the skid buffers); IR 0.49%, mutants 28 of 30, gate-level 16 of 16 (031_partition_signoff.rst)
   * - 032
     - 2026-12-23
     - e588f37
     - top
     - whole sign-off
     - +9.0
     - 0
     - -68.4
     - not read
     - 0
     - 1,174
     - 122 minutes on the partition views of f8fa628; SIGNOFF OPEN, 27 passed, slack (hold on tp_flush_ready) and levels open; DRC passes again (032_top_signoff.rst)
   * - 040
     - 2026-12-24
     - 35a96ff
     - top
     - routed (77f25d1, before the slices)
     - +7.2
     - not read
     - -57.1
     - not read
     - 0
     - not read
     - the flow check against sign-off: SPEF read for each corner, outputs against a register clock pin as sign-off times them; -49.1 ps became +7.2 against +9.0 (040_top_flow_correlation.rst)
   * - 041
     - 2026-12-24
     - e4318a7
     - top
     - routed, sign-off timing only
     - +3.8
     - 0
     - -48.5
     - not read
     - 0
     - 3,717
     - tag-pipe slices in the strips, strips 20 ps ahead of the partitions, leaves 28 ps apart at FF; clocks pass, skew 94.6 ps, hold buffers 6.92%, hold open on tp_flush_ready; on main's partition views with leaves 22 ps apart setup -6.7 ps on the update pins, hold -43.4 ps at FF, hold buffers 5.14% (041_top_tag_strips.rst)
   * - 042
     - 2026-12-24
     - 843e8ad
     - top
     - routed, sign-off timing only
     - -3.7
     - -261
     - -20.9
     - not read
     - 0
     - 3,753
     - tag-pipe input cones in SLVT, padding sized by each leg's need and room; hold -43.4 -> -20.9 ps at FF, setup -6.7 -> -3.7 ps, clocks pass; the rest in the strips' rows 0/1 (hold) and 2/3 (setup), which sign-off extracts 16 ps apart (042_top_port_cones.rst)
   * - 043
     - 2026-12-24
     - a6b0a68
     - top
     - routed, sign-off timing only
     - -0.8
     - not read
     - -13.8
     - not read
     - 0
     - 3,752
     - H-tree trunks at twice the spacing: the north half had run beside the root's trunk, and sign-off read it 15 ps slower than the south; hold -20.9 -> -13.8 ps, setup -3.7 -> -0.8 ps, tap spread in sign-off's parasitics 20.4 -> 12.5 ps (043_top_trunk_spacing.rst)
   * - 050
     - 2026-12-23
     - 9c37dbd
     - partition
     - final, sign-off slack
     - +3.6
     - 0
     - +2.5
     - not read
     - 0
     - 9,651
     - tag-pipe ports budgeted against the slices (215 / -85 ps in, 290 / 0 ps out), flush_empty pins, frozen outline; every old port measure kept; the pending hold row is gone (050_partition_tag_ports.rst)
   * - 051
     - 2026-12-23
     - 98170f6
     - partition
     - final, sign-off timing
     - +10.6
     - 0
     - +3.5
     - not read
     - 0
     - 9,715
     - old port measures taken out one at a time: SLVT swap kept on the input paths and extended to hop_in, setup margin and SLVT-only padding dropped, port-net holds kept; hold buffers 2.68%, SLVT 7.59% (051_partition_port_measures.rst)
   * - 052
     - 2026-12-23
     - 77f25d1
     - partition
     - final, timing probes
     - +0.3
     - 0
     - -19.4
     - not read
     - 0
     - 9,599
     - f8fa628's layout rebuilt: the flow check times without wires (mean clock 84 ps at FF against 147 ps); the flow's timer on its SPEF lies within 3 ps of sign-off (052_flow_signoff_correlation.rst)
   * - 060
     - 2026-12-23
     - 2bc499d
     - top
     - final database, drop only
     - not read
     - not read
     - not read
     - not read
     - 0
     - not read
     - supply at bumps over the whole die, on the RTL of 77f25d1: with the partitions' power the drop reads 4.64% on VDD and 4.22% on VSS, against 6.59% and 5.12% over the old grid's M9 pins, most of it where sign-off draws each partition's current at the middle of its M6 pins; the same on 552919c, sign-off DRC passes (060_top_supply_bumps.rst)
   * - 070
     - 2026-12-24
     - 616a549
     - partition
     - whole sign-off run
     - +10.6
     - 0
     - +3.5
     - not read
     - 0
     - 9,715
     - SIGNOFF PASS, 28 passed, on the layout of 98170f6 (070_partition_signoff.rst)
   * - 071
     - 2026-12-24
     - 3cfe49a
     - top
     - whole sign-off run
     - met
     - 0
     - -49.3
     - not read
     - 0
     - 3,719
     - SIGNOFF FAIL, 26 passed: clocks failed on the strips' port skew (43.3 ps against 35.7, no row at the run's start), slack open on tp_flush_ready hold, ir open on the point load; DRC, LVS, levels and mutants pass (071_top_signoff.rst)
   * - 072
     - 2026-12-24
     - 3cfe49a
     - both levels
     - final, flat and project scripts
     - -26.4 (flat)
     - -21,558 (flat)
     - -22.9 (flat)
     - not read
     - 0
     - 9,715 and 3,719
     - the tag-pipe slices measured: partition closed, top hold open on tp_flush_ready, every link met, hold buffers 2.68% and 8.20%, skew 107.8 ps (072_tag_slices_measured.rst)
   * - 073
     - 2026-12-24
     - 3cfe49a
     - top
     - final, tap report
     - not read
     - not read
     - not read
     - not read
     - 0
     - 3,719
     - the eight tap arrivals within 1.9 ps at SS and 1.2 ps at FF (073_tap_report.rst)
   * - 074
     - 2026-12-24
     - 3cfe49a
     - top
     - final, drop estimate
     - not read
     - not read
     - not read
     - not read
     - 0
     - 3,719
     - the top's static drop with each partition's current spread over its pins, by the router's solver: 1.54% (10.8 mV) on VDD at u_part7 and 1.47% (10.3 mV) on VSS at u_part6 against 2.5%; one bump a net fails (074_top_ir_estimate.rst)
   * - 076
     - 2026-12-24
     - 5c33970
     - partition
     - whole sign-off run
     - +10.6
     - 0
     - +3.5
     - not read
     - 0
     - 9,715
     - SIGNOFF PASS, 28 passed, on the layout of run 070 rebuilt unchanged, into build/signoff (077_signoff.rst)
   * - 077
     - 2026-12-24
     - 5c33970
     - top
     - whole sign-off run
     - -0.8
     - -7
     - -13.8
     - not read
     - 0
     - 3,752
     - SIGNOFF OPEN, 27 passed: slack (hold on tp_flush_ready, setup on update pins) and ir (tool row) open; clocks, DRC, LVS, levels, mutants pass (077_signoff.rst); runs 075 and 076 of the same layout failed only the levels check, for want of the partition's verdict when they started
   * - 044
     - 2026-12-24
     - 004888b
     - top
     - sign-off slack, clocks and electrical only
     - +2.1
     - 0
     - -10.0
     - not read
     - 0
     - not read
     - select drivers, references by corner and the repair on sign-off's parasitics: hold at FF 296 -> 32 ends, setup met, flat upd_data budget confirmed at 211.1 ps; flat setup -38.1 and hold -26.6 ps grew (044_top_select_drivers_routed_eco.rst)
   * - 045
     - 2026-12-24
     - 9a654e3
     - top
     - sign-off slack and electrical only, on each trial
     - +1.1
     - 0
     - +0.05
     - not read
     - 0
     - 3,764
     - divider branch balanced (skew 121.2 -> 91.8 ps at SS), bus inputs' hold in shift in the layout constraints, threshold step after the routed repair (hold at FF -10.0 -> +0.05 ps); two dropped trials on the hold-buffer share (7.16% with timing lost, 9.40%) (045_top_divider_branch_threshold_step.rst)
   * - 046
     - 2026-12-24
     - d935f97
     - top
     - final, sign-off slack and electrical
     - +1.8
     - 0
     - +0.33
     - not read
     - 0
     - 3,613
     - the kit's hold cells from the tree on, room for padding on the ready legs (SLVT twins ahead of the padding), every buffer in the repairs; hold-buffer share 9.38% -> 6.77% (met); four trials, two dropped (046_top_hold_cells_padding_room.rst)
   * - 047
     - 2026-12-25
     - a607787
     - top
     - final, sign-off slack and electrical
     - +1.8
     - 0
     - +0.27
     - not read
     - 0
     - 3,613
     - the tag-pipe outputs under 58 ps of hold at FF take higher thresholds for the flat reference: flat hold -6.1 / -7.4 -> +1.4 / +0.1 ps (met), flat setup -34.3 ps open; an aim of 60 ps dropped (047_top_output_hold_flat.rst)
   * - 048
     - 2026-12-25
     - 27255e9
     - RTL
     - bench
     - not read
     - not read
     - not read
     - not read
     - not read
     - not read
     - the deadline miss at DONE and the AXI reset's sampling window: the deadline sweep fails for DEADLINE 22 and 23 on the RTL of 90706b6, the reset-window bench fails 388 of 600 trials there, and both pass on the mended RTL (048_rtl_fault_benches.rst)
   * - 049
     - 2026-12-25
     - 2c8adf8
     - top
     - final, sign-off slack and electrical
     - +0.49
     - 0
     - +1.98
     - not read
     - 0
     - 3,651
     - the top rebuilt after the RTL mends: scan links into the strips timed in func in the layout constraints, lower thresholds on setup ends, larger hold cells and port buffers with a 1 ps setup keep; sign-off -11.3 / -1.8 -> +0.49 / +1.98 ps, flat hold -1.1 / -1.9 ps open after three attempts (049_top_rebuild_after_rtl_mends.rst)
   * - 078
     - 2026-12-24
     - 9a654e3
     - top
     - whole sign-off run
     - +1.1
     - 0
     - +0.05
     - not read
     - 0
     - 3,764
     - SIGNOFF OPEN, 28 passed: only ir open, on its 'tool:' rows; slack, clocks, DRC, LVS, levels and mutants pass (078_signoff.rst)
   * - 079
     - 2026-12-24
     - b8f3d16
     - both
     - make signoff on a clean checkout
     - +1.1
     - 0
     - +0.05
     - not read
     - 0
     - 3,764
     - partition SIGNOFF PASS (28), top SIGNOFF OPEN (28, ir on its 'tool:' rows), the project's scripts run with their listed misses; both DEFs equal runs 076 and 078 (079_clean_signoff.rst)
   * - 080
     - 2026-12-25
     - d935f97
     - top
     - whole sign-off run
     - +1.8
     - 0
     - +0.33
     - not read
     - 0
     - 3,613
     - SIGNOFF OPEN, 28 passed: only ir open, on its 'tool:' rows; slack, clocks, DRC, LVS, levels and mutants pass (080_signoff.rst)
   * - 081
     - 2026-12-25
     - a607787
     - top
     - whole sign-off run
     - +1.8
     - 0
     - +0.27
     - not read
     - 0
     - 3,613
     - SIGNOFF OPEN, 28 passed: only ir open, on its 'tool:' rows; slack, clocks, DRC, LVS, levels and mutants pass (081_signoff.rst)
   * - 082
     - 2026-12-25
     - ccaebef
     - partition
     - whole sign-off run
     - +10.6
     - 0
     - +3.5
     - not read
     - 0
     - 9,715
     - SIGNOFF PASS, 28 passed, with the mended RTL in its bench; every figure as in run 076 (082_signoff.rst)
   * - 083
     - 2026-12-25
     - 2a26138
     - top
     - whole sign-off run
     - +0.49
     - 0
     - +1.98
     - not read
     - 0
     - 3,651
     - SIGNOFF OPEN, 28 passed: only ir open, on its 'tool:' rows; slack, gate simulation, mutants (104 now caught), coverage without the deadline timer's exclusion, clocks, DRC, LVS and levels pass (083_signoff.rst)
   * - 084
     - 2026-12-25
     - 666c2fd
     - top
     - final, sign-off slack and electrical
     - +0.71
     - 0
     - +1.98
     - not read
     - 0
     - 3,651
     - rebuilt with the routed repair's plain port buffers to hold cells, input ends to lower thresholds and a last threshold step on the router's extraction: flat hold at FF +2.0 / +1.3 ps (-1.1 / -1.9 before), flat setup -34.3 ps (-36.2), flow check -0.6 / -0.4 ps (-2.5 / -1.2) (084_top_flat_die_pins.rst)
   * - 085
     - 2026-12-25
     - 5928974
     - top
     - whole sign-off run
     - +0.71
     - 0
     - +1.98
     - not read
     - 0
     - 3,651
     - SIGNOFF OPEN, 28 passed: only ir open, on its 'tool:' rows, tried again and unchanged; slack, gate simulation, mutants, coverage, clocks, DRC, LVS and levels pass (085_signoff.rst)
   * - 086
     - 2026-12-25
     - d7de948
     - partition
     - whole sign-off run
     - +10.6
     - 0
     - +3.5
     - not read
     - 0
     - 9,715
     - SIGNOFF PASS, 28 passed, with the bench's handshake model of 2a26138 in its gate simulation (16 of 16); every figure as in run 082 (086_signoff.rst)
