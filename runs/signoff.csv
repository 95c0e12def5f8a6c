name,figure,value
hacc,bench_frame_cycles,3584
hacc,bench_full_load_from_ns,543026
hacc,bench_full_load_to_ns,547523
hacc,bench_idle_from_ns,4992
hacc,bench_idle_to_ns,31080
hacc,bench_latency_cycles,6
hacc,bench_matching_from_ns,38602
hacc,bench_matching_to_ns,163267
hacc,cell_area_um2,547782
hacc,core_area_um2,1.23733e+07
hacc,die_area_um2,1.24229e+07
hacc,excepted_endpoints,1262
hacc,exceptions,15
hacc,hold_slack_ns,0.078945
hacc,max_delays_ns,8
hacc,period_ns,8.695
hacc,power_mw,239.045
hacc,setup_slack_ns,0.092435
hacc,synth_cells,20617
hacc,timed_endpoints,21746
hacc,wire_length_um,2.43351e+06
hacc_eco,bench_frame_cycles,3584
hacc_eco,bench_full_load_from_ns,543026
hacc_eco,bench_full_load_to_ns,547523
hacc_eco,bench_idle_from_ns,4992
hacc_eco,bench_idle_to_ns,31080
hacc_eco,bench_latency_cycles,6
hacc_eco,bench_matching_from_ns,38602
hacc_eco,bench_matching_to_ns,163267
hacc_eco,cell_area_um2,547782
hacc_eco,core_area_um2,1.23733e+07
hacc_eco,die_area_um2,1.24229e+07
hacc_eco,excepted_endpoints,1270
hacc_eco,exceptions,15
hacc_eco,hold_slack_ns,0.078959
hacc_eco,max_delays_ns,8
hacc_eco,period_ns,8.695
hacc_eco,power_mw,239.046
hacc_eco,setup_slack_ns,0.092403
hacc_eco,synth_cells,20699
hacc_eco,timed_endpoints,21752
hacc_eco,wire_length_um,2.43753e+06
hacc_partition,bench_frame_cycles,3584
hacc_partition,bench_full_load_from_ns,543026
hacc_partition,bench_full_load_to_ns,547523
hacc_partition,bench_idle_from_ns,4992
hacc_partition,bench_idle_to_ns,31080
hacc_partition,bench_latency_cycles,6
hacc_partition,bench_matching_from_ns,38602
hacc_partition,bench_matching_to_ns,163267
hacc_partition,cell_area_um2,189850
hacc_partition,core_area_um2,1.43842e+06
hacc_partition,die_area_um2,1.45291e+06
hacc_partition,excepted_endpoints,0
hacc_partition,exceptions,4
hacc_partition,hold_slack_ns,0.087641
hacc_partition,period_ns,8.695
hacc_partition,power_mw,51.8502
hacc_partition,setup_slack_ns,0.766025
hacc_partition,synth_cells,7317
hacc_partition,timed_endpoints,7124
hacc_partition,wire_length_um,881632
