name,figure,value
cld_chip,bench_bist_end_ns,165802
cld_chip,bench_bist_start_ns,121984
cld_chip,bench_cycles,2048
cld_chip,bench_hit_words_per_kcycle,1000
cld_chip,bench_storm_end_ns,149422
cld_chip,bench_storm_start_ns,124832
cld_chip,cell_area_um2,735042
cld_chip,core_area_um2,4.07709e+06
cld_chip,die_area_um2,7.5076e+06
cld_chip,excepted_endpoints,918
cld_chip,exceptions,18
cld_chip,hold_slack_ns,0.144154
cld_chip,max_delays_ns,24
cld_chip,period_ns,8.51
cld_chip,power_mw,100.085
cld_chip,setup_slack_ns,0.016795
cld_chip,synth_cells,34554
cld_chip,timed_endpoints,48843
cld_chip,wire_length_um,3.89127e+06
cld_chip_133,bench_bist_end_ns,160402
cld_chip_133,bench_bist_start_ns,121802
cld_chip_133,bench_cycles,2048
cld_chip_133,bench_hit_words_per_kcycle,1000
cld_chip_133,bench_storm_end_ns,149312
cld_chip_133,bench_storm_start_ns,124752
cld_chip_133,cell_area_um2,738573
cld_chip_133,core_area_um2,4.07709e+06
cld_chip_133,die_area_um2,7.5076e+06
cld_chip_133,excepted_endpoints,918
cld_chip_133,exceptions,18
cld_chip_133,hold_slack_ns,0.143356
cld_chip_133,max_delays_ns,23
cld_chip_133,period_ns,7.5
cld_chip_133,power_mw,111.566
cld_chip_133,setup_slack_ns,-0.006242
cld_chip_133,synth_cells,34493
cld_chip_133,timed_endpoints,48843
cld_chip_133,wire_length_um,3.81005e+06
cld_chip_eco1,bench_bist_end_ns,167422
cld_chip_eco1,bench_bist_start_ns,123604
cld_chip_eco1,bench_cycles,2048
cld_chip_eco1,bench_hit_words_per_kcycle,1000
cld_chip_eco1,bench_storm_end_ns,156442
cld_chip_eco1,bench_storm_start_ns,130542
cld_chip_eco1,cell_area_um2,735042
cld_chip_eco1,core_area_um2,4.07709e+06
cld_chip_eco1,die_area_um2,7.5076e+06
cld_chip_eco1,excepted_endpoints,918
cld_chip_eco1,exceptions,18
cld_chip_eco1,hold_slack_ns,0.146806
cld_chip_eco1,max_delays_ns,24
cld_chip_eco1,period_ns,8.51
cld_chip_eco1,power_mw,100.095
cld_chip_eco1,setup_slack_ns,0.016795
cld_chip_eco1,synth_cells,34600
cld_chip_eco1,timed_endpoints,48843
cld_chip_eco1,wire_length_um,3.92109e+06
cld_chip_eco2,bench_bist_end_ns,167422
cld_chip_eco2,bench_bist_start_ns,123604
cld_chip_eco2,bench_cycles,2048
cld_chip_eco2,bench_hit_words_per_kcycle,1000
cld_chip_eco2,bench_storm_end_ns,156442
cld_chip_eco2,bench_storm_start_ns,130542
cld_chip_eco2,cell_area_um2,735042
cld_chip_eco2,core_area_um2,4.07709e+06
cld_chip_eco2,die_area_um2,7.5076e+06
cld_chip_eco2,excepted_endpoints,918
cld_chip_eco2,exceptions,18
cld_chip_eco2,hold_slack_ns,0.146806
cld_chip_eco2,max_delays_ns,24
cld_chip_eco2,period_ns,8.51
cld_chip_eco2,power_mw,100.099
cld_chip_eco2,setup_slack_ns,0.016795
cld_chip_eco2,synth_cells,34581
cld_chip_eco2,timed_endpoints,48843
cld_chip_eco2,wire_length_um,3.93536e+06
