name,figure,value
cld_chip,bench_cycles,2048
cld_chip,bench_hit_words_per_kcycle,1000
cld_chip,bench_storm_end_ns,122722
cld_chip,bench_storm_start_ns,97252
cld_chip,cell_area_um2,715986
cld_chip,core_area_um2,4.07709e+06
cld_chip,die_area_um2,7.5076e+06
cld_chip,excepted_endpoints,918
cld_chip,exceptions,18
cld_chip,hold_slack_ns,0.122926
cld_chip,max_delays_ns,24
cld_chip,period_ns,8.51
cld_chip,power_mw,134.09
cld_chip,setup_slack_ns,0.103432
cld_chip,synth_cells,34554
cld_chip,timed_endpoints,48843
cld_chip,wire_length_um,3.79079e+06
