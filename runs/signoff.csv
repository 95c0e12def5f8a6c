name,figure,value
hacc,bench_frame_cycles,3584
hacc,bench_full_load_from_ns,543026
hacc,bench_full_load_to_ns,547523
hacc,bench_idle_from_ns,4992
hacc,bench_idle_to_ns,31080
hacc,bench_latency_cycles,6
hacc,bench_matching_from_ns,38602
hacc,bench_matching_to_ns,163267
hacc,cell_area_um2,548339
hacc,core_area_um2,1.23733e+07
hacc,die_area_um2,1.24229e+07
hacc,excepted_endpoints,1358
hacc,exceptions,17
hacc,hold_slack_ns,0.00301
hacc,max_delays_ns,8
hacc,period_ns,8.695
hacc,power_mw,226.533
hacc,setup_slack_ns,0.14176
hacc,synth_cells,19971
hacc,timed_endpoints,21863
hacc,wire_length_um,2.46614e+06
hacc_partition,bench_frame_cycles,3584
hacc_partition,bench_full_load_from_ns,543026
hacc_partition,bench_full_load_to_ns,547523
hacc_partition,bench_idle_from_ns,4992
hacc_partition,bench_idle_to_ns,31080
hacc_partition,bench_latency_cycles,6
hacc_partition,bench_matching_from_ns,38602
hacc_partition,bench_matching_to_ns,163267
hacc_partition,cell_area_um2,190795
hacc_partition,core_area_um2,1.43842e+06
hacc_partition,die_area_um2,1.45291e+06
hacc_partition,excepted_endpoints,0
hacc_partition,exceptions,6
hacc_partition,hold_slack_ns,0.078144
hacc_partition,period_ns,8.695
hacc_partition,power_mw,50.0413
hacc_partition,setup_slack_ns,0.685008
hacc_partition,synth_cells,7216
hacc_partition,timed_endpoints,7214
hacc_partition,wire_length_um,1.00631e+06
