name,figure,value
tomah_me,bench_ctu_cycles,7170
tomah_me,bench_idle_from_ns,27349
tomah_me,bench_idle_to_ns,29349
tomah_me,bench_load_from_ns,7778
tomah_me,bench_load_to_ns,35041
tomah_me,bench_quarter_from_ns,349
tomah_me,bench_quarter_to_ns,27349
tomah_me,cell_area_um2,10000.8
tomah_me,core_area_um2,35695.7
tomah_me,die_area_um2,35938.2
tomah_me,excepted_endpoints,946
tomah_me,exceptions,16
tomah_me,hold_slack_ns,0.00952
tomah_me,max_delays_ns,11
tomah_me,period_ns,1
tomah_me,power_mw,67.1402
tomah_me,setup_slack_ns,0.032165
tomah_me,synth_cells,50480
tomah_me,timed_endpoints,61644
tomah_me,wire_length_um,567430
