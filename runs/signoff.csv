name,figure,value
vdsp_slice,bench_cycles,3977
vdsp_slice,bench_vfma_cycles,16
vdsp_slice,bench_workload_end_ns,4013.66
vdsp_slice,bench_workload_start_ns,431.924
vdsp_slice,cell_area_um2,2487.97
vdsp_slice,core_area_um2,6416.66
vdsp_slice,die_area_um2,7130.49
vdsp_slice,excepted_endpoints,0
vdsp_slice,exceptions,2
vdsp_slice,hold_slack_ns,0.011339
vdsp_slice,period_ns,1.01725
vdsp_slice,power_mw,19.8933
vdsp_slice,setup_slack_ns,0.021332
vdsp_slice,synth_cells,15289
vdsp_slice,timed_endpoints,10248
vdsp_slice,wire_length_um,111574
vdsp_slice-1106,bench_cycles,3977
vdsp_slice-1106,bench_vfma_cycles,16
vdsp_slice-1106,bench_workload_end_ns,3567.69
vdsp_slice-1106,bench_workload_start_ns,383.932
vdsp_slice-1106,cell_area_um2,2579.01
vdsp_slice-1106,core_area_um2,6416.66
vdsp_slice-1106,die_area_um2,7130.49
vdsp_slice-1106,excepted_endpoints,0
vdsp_slice-1106,exceptions,2
vdsp_slice-1106,hold_slack_ns,0.014285
vdsp_slice-1106,period_ns,0.90422
vdsp_slice-1106,power_mw,22.7839
vdsp_slice-1106,setup_slack_ns,0.020306
vdsp_slice-1106,synth_cells,15289
vdsp_slice-1106,timed_endpoints,10248
vdsp_slice-1106,wire_length_um,114416
vdsp_top,bench_bist_ns,2741
vdsp_top,bench_idle_end_ns,3498.71
vdsp_top,bench_idle_start_ns,498.714
vdsp_top,bench_one_slice_cycles,16
vdsp_top,bench_one_slice_end_ns,1449.07
vdsp_top,bench_one_slice_start_ns,1009.62
vdsp_top,bench_store_beside_cycles,31
vdsp_top,bench_triples_cycles,16
vdsp_top,bench_triples_random_cycles,14.92
vdsp_top,bench_vfma_cycles,16
vdsp_top,bench_workload_end_ns,2774.55
vdsp_top,bench_workload_start_ns,1863.09
vdsp_top,cell_area_um2,5040.35
vdsp_top,core_area_um2,37514.3
vdsp_top,die_area_um2,70056.9
vdsp_top,excepted_endpoints,484
vdsp_top,exceptions,18
vdsp_top,hold_slack_ns,0.007318
vdsp_top,max_delays_ns,11.0173
vdsp_top,period_ns,1.01725
vdsp_top,power_mw,100.817
vdsp_top,setup_slack_ns,0.030991
vdsp_top,synth_cells,18803
vdsp_top,timed_endpoints,33634
vdsp_top,wire_length_um,415864
vdsp_top-1106,bench_bist_ns,2422
vdsp_top-1106,bench_idle_end_ns,3498.71
vdsp_top-1106,bench_idle_start_ns,498.714
vdsp_top-1106,bench_one_slice_cycles,16
vdsp_top-1106,bench_one_slice_end_ns,1411.94
vdsp_top-1106,bench_one_slice_start_ns,1021.32
vdsp_top-1106,bench_store_beside_cycles,31
vdsp_top-1106,bench_triples_cycles,16
vdsp_top-1106,bench_triples_random_cycles,14.92
vdsp_top-1106,bench_vfma_cycles,16
vdsp_top-1106,bench_workload_end_ns,2477.11
vdsp_top-1106,bench_workload_start_ns,1666.93
vdsp_top-1106,cell_area_um2,5099.02
vdsp_top-1106,core_area_um2,37514.3
vdsp_top-1106,die_area_um2,70056.9
vdsp_top-1106,excepted_endpoints,484
vdsp_top-1106,exceptions,18
vdsp_top-1106,hold_slack_ns,0.009693
vdsp_top-1106,max_delays_ns,10.9042
vdsp_top-1106,period_ns,0.90422
vdsp_top-1106,power_mw,115.027
vdsp_top-1106,setup_slack_ns,0.026095
vdsp_top-1106,synth_cells,18803
vdsp_top-1106,timed_endpoints,33634
vdsp_top-1106,wire_length_um,418165
vdsp_top-eco2,bench_bist_ns,2741
vdsp_top-eco2,bench_idle_end_ns,3498.71
vdsp_top-eco2,bench_idle_start_ns,498.714
vdsp_top-eco2,bench_one_slice_cycles,16
vdsp_top-eco2,bench_one_slice_end_ns,1449.07
vdsp_top-eco2,bench_one_slice_start_ns,1009.62
vdsp_top-eco2,bench_store_beside_cycles,31
vdsp_top-eco2,bench_triples_cycles,16
vdsp_top-eco2,bench_triples_random_cycles,14.92
vdsp_top-eco2,bench_vfma_cycles,16
vdsp_top-eco2,bench_workload_end_ns,2774.55
vdsp_top-eco2,bench_workload_start_ns,1863.09
vdsp_top-eco2,cell_area_um2,5187.16
vdsp_top-eco2,core_area_um2,37514.3
vdsp_top-eco2,die_area_um2,70056.9
vdsp_top-eco2,excepted_endpoints,501
vdsp_top-eco2,exceptions,19
vdsp_top-eco2,hold_slack_ns,0.004635
vdsp_top-eco2,max_delays_ns,17.0345
vdsp_top-eco2,period_ns,1.01725
vdsp_top-eco2,power_mw,101.108
vdsp_top-eco2,setup_slack_ns,0.048187
vdsp_top-eco2,synth_cells,18691
vdsp_top-eco2,timed_endpoints,33564
vdsp_top-eco2,wire_length_um,402211
