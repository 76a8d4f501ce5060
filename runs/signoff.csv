name,figure,value
buea_pfe,bench_feedback_dropped,44
buea_pfe,bench_first_prefetch_cycles,9
buea_pfe,bench_host_reads_per_cycle,1
buea_pfe,bench_mbist_cycles,2566
buea_pfe,bench_prefetches_per_free_cycle,1
buea_pfe,cell_area_um2,12182.0
buea_pfe,core_area_um2,42512.9
buea_pfe,die_area_um2,44425.8
buea_pfe,excepted_endpoints,12
buea_pfe,exceptions,10
buea_pfe,hold_slack_ns,0.007701
buea_pfe,max_delays_ns,0.4
buea_pfe,period_ns,1.176
buea_pfe,power_mw,74.9122
buea_pfe,setup_slack_ns,0.124230
buea_pfe,synth_cells,86549
buea_pfe,timed_endpoints,70952
buea_pfe,wire_length_um,680318
buea_pfe_950,bench_feedback_dropped,44
buea_pfe_950,bench_first_prefetch_cycles,9
buea_pfe_950,bench_host_reads_per_cycle,1
buea_pfe_950,bench_mbist_cycles,2566
buea_pfe_950,bench_prefetches_per_free_cycle,1
buea_pfe_950,cell_area_um2,12182.0
buea_pfe_950,core_area_um2,42512.9
buea_pfe_950,die_area_um2,44425.8
buea_pfe_950,excepted_endpoints,12
buea_pfe_950,exceptions,10
buea_pfe_950,hold_slack_ns,0.007701
buea_pfe_950,max_delays_ns,0.4
buea_pfe_950,period_ns,1.052
buea_pfe_950,power_mw,83.4238
buea_pfe_950,setup_slack_ns,0.000230
buea_pfe_950,synth_cells,86549
buea_pfe_950,timed_endpoints,70952
buea_pfe_950,wire_length_um,680318
