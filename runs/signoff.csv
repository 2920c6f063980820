name,figure,value
kaikoura_pst,bench_first_flush_cycles,9
kaikoura_pst,bench_held_flushes_after_fall,5
kaikoura_pst,bench_held_repeats_at_done,64
kaikoura_pst,bench_held_sparse_repeated_flushes,0
kaikoura_pst,bench_repeated_flushes,0
kaikoura_pst,bench_sparse_repeated_flushes_150,128
kaikoura_pst,bench_sparse_repeated_flushes_40,0
kaikoura_pst,bench_walk_cycles,15360
kaikoura_pst,bench_walk_end_cycles,15369
kaikoura_pst,bench_walk_end_ns,22395
kaikoura_pst,bench_walk_start_ns,11429
kaikoura_pst,cell_area_um2,3650.64
kaikoura_pst,core_area_um2,238678
kaikoura_pst,die_area_um2,241065
kaikoura_pst,excepted_endpoints,30
kaikoura_pst,exceptions,5
kaikoura_pst,hold_slack_ns,0.00198
kaikoura_pst,max_delays_ns,0.714
kaikoura_pst,period_ns,0.714
kaikoura_pst,power_mw,1380.63
kaikoura_pst,setup_slack_ns,0.000714
kaikoura_pst,synth_cells,17625
kaikoura_pst,timed_endpoints,26292
kaikoura_pst,wire_length_um,244269
pst_partition,bench_first_flush_cycles,9
pst_partition,bench_held_flushes_after_fall,5
pst_partition,bench_held_repeats_at_done,64
pst_partition,bench_held_sparse_repeated_flushes,0
pst_partition,bench_repeated_flushes,0
pst_partition,bench_sparse_repeated_flushes_150,128
pst_partition,bench_sparse_repeated_flushes_40,0
pst_partition,bench_walk_cycles,15360
pst_partition,bench_walk_end_cycles,15369
pst_partition,bench_walk_end_ns,22395
pst_partition,bench_walk_start_ns,11429
pst_partition,cell_area_um2,9714.96
pst_partition,core_area_um2,21888.2
pst_partition,die_area_um2,22545.3
pst_partition,excepted_endpoints,0
pst_partition,exceptions,1
pst_partition,hold_slack_ns,0.003548
pst_partition,period_ns,0.714
pst_partition,power_mw,168.961
pst_partition,setup_slack_ns,0.010643
pst_partition,synth_cells,64707
pst_partition,timed_endpoints,47004
pst_partition,wire_length_um,377613
