name,figure,value
kielce_ic,bench_hit_blocks_per_kcycle,1000
kielce_ic,bench_hit_window_end_ns,2745
kielce_ic,bench_hit_window_start_ns,1569
kielce_ic,cell_area_um2,8459.51
kielce_ic,core_area_um2,58393.1
kielce_ic,die_area_um2,60557.5
kielce_ic,excepted_endpoints,242
kielce_ic,exceptions,13
kielce_ic,hold_slack_ns,0.008002
kielce_ic,max_delays_ns,1.176
kielce_ic,period_ns,1.176
kielce_ic,power_mw,134.889
kielce_ic,setup_slack_ns,0.015242
kielce_ic,synth_cells,42571
kielce_ic,timed_endpoints,33300
kielce_ic,wire_length_um,779642
kielce_ic_b0,bench_hit_blocks_per_kcycle,1000
kielce_ic_b0,bench_hit_window_end_ns,2745
kielce_ic_b0,bench_hit_window_start_ns,1569
kielce_ic_b0,cell_area_um2,8582.74
kielce_ic_b0,core_area_um2,58393.1
kielce_ic_b0,die_area_um2,60557.5
kielce_ic_b0,excepted_endpoints,242
kielce_ic_b0,exceptions,13
kielce_ic_b0,hold_slack_ns,0.0054
kielce_ic_b0,max_delays_ns,1.176
kielce_ic_b0,period_ns,1.176
kielce_ic_b0,power_mw,134.916
kielce_ic_b0,setup_slack_ns,0.00127
kielce_ic_b0,synth_cells,62892
kielce_ic_b0,timed_endpoints,33300
kielce_ic_b0,wire_length_um,780827
