name,figure,value
linen_tce,bench_cycles,2336
linen_tce,bench_cycles_per_block,2
linen_tce,bench_mixed_cycles_per_block,3.87
linen_tce,bench_pitches_cycles_per_block,2.091
linen_tce,bench_planes8_cycles_per_block,3
linen_tce,bench_unaligned_cycles_per_block,3
linen_tce,cell_area_um2,6683.03
linen_tce,core_area_um2,162268
linen_tce,die_area_um2,162599
linen_tce,excepted_endpoints,840
linen_tce,exceptions,24
linen_tce,hold_slack_ns,0.002766
linen_tce,max_delays_ns,11.409
linen_tce,period_ns,0.909
linen_tce,power_mw,254.443
linen_tce,setup_slack_ns,0.00529
linen_tce,synth_cells,29742
linen_tce,timed_endpoints,59174
linen_tce,wire_length_um,1.10206e+06
linen_tce_b,bench_cycles,2336
linen_tce_b,bench_cycles_per_block,2
linen_tce_b,bench_escape_cycles_per_block,3.944
linen_tce_b,bench_mixed_cycles_per_block,3.87
linen_tce_b,bench_pitches_cycles_per_block,2.091
linen_tce_b,bench_planes8_cycles_per_block,3
linen_tce_b,bench_unaligned_cycles_per_block,3
linen_tce_b,cell_area_um2,6683.03
linen_tce_b,core_area_um2,162268
linen_tce_b,die_area_um2,162599
linen_tce_b,excepted_endpoints,840
linen_tce_b,exceptions,24
linen_tce_b,hold_slack_ns,0.002766
linen_tce_b,max_delays_ns,11.409
linen_tce_b,period_ns,0.909
linen_tce_b,power_mw,254.462
linen_tce_b,setup_slack_ns,0.00529
linen_tce_b,synth_cells,29742
linen_tce_b,timed_endpoints,59174
linen_tce_b,wire_length_um,1.10206e+06
tce_slice,bench_cycles,2309
tce_slice,bench_cycles_per_block,16
tce_slice,bench_zero_run_cycles_per_block,33.333
tce_slice,cell_area_um2,5821.76
tce_slice,core_area_um2,13429.1
tce_slice,die_area_um2,13934.3
tce_slice,excepted_endpoints,0
tce_slice,exceptions,3
tce_slice,hold_slack_ns,0.006122
tce_slice,period_ns,0.909
tce_slice,power_mw,25.5901
tce_slice,setup_slack_ns,0.014576
tce_slice,synth_cells,41751
tce_slice,timed_endpoints,39543
tce_slice,wire_length_um,211695
tce_slice_b,bench_cycles,2309
tce_slice_b,bench_cycles_per_block,16
tce_slice_b,bench_short_zero_run_cycles_per_block,16
tce_slice_b,bench_zero_run_cycles_per_block,33.381
tce_slice_b,cell_area_um2,5838.28
tce_slice_b,core_area_um2,13429.1
tce_slice_b,die_area_um2,13934.3
tce_slice_b,eco_cells,162
tce_slice_b,excepted_endpoints,0
tce_slice_b,exceptions,3
tce_slice_b,hold_slack_ns,0.00612
tce_slice_b,period_ns,0.909
tce_slice_b,power_mw,25.5924
tce_slice_b,setup_slack_ns,0.01569
tce_slice_b,synth_cells,41766
tce_slice_b,timed_endpoints,39537
tce_slice_b,wire_length_um,214247
