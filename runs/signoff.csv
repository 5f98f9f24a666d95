name,figure,value
cld_chip,bench_bist_end_ns,165802
cld_chip,bench_bist_start_ns,121984
cld_chip,bench_cycles,2048
cld_chip,bench_hit_words_per_kcycle,1000
cld_chip,bench_storm_end_ns,149422
cld_chip,bench_storm_start_ns,124832
cld_chip,cell_area_um2,721917
cld_chip,core_area_um2,4.07709e+06
cld_chip,die_area_um2,7.5076e+06
cld_chip,excepted_endpoints,918
cld_chip,exceptions,18
cld_chip,hold_slack_ns,0.127503
cld_chip,max_delays_ns,24
cld_chip,period_ns,8.51
cld_chip,power_mw,99.0974
cld_chip,setup_slack_ns,0.082604
cld_chip,synth_cells,34554
cld_chip,timed_endpoints,48843
cld_chip,wire_length_um,3.86138e+06
