name,figure,value
idp_part,bench_lone_beat_latency,25
idp_part,bench_one_owner_cycles,1024
idp_part,bench_pass_cycles,266
idp_part,bench_virus_end_ns,2515
idp_part,bench_virus_start_ns,685
idp_part,cell_area_um2,4932.2
idp_part,core_area_um2,17139.5
idp_part,die_area_um2,17845.9
idp_part,excepted_endpoints,0
idp_part,exceptions,4
idp_part,hold_slack_ns,0.007272
idp_part,period_ns,1
idp_part,power_mw,74.158
idp_part,setup_slack_ns,0.022193
idp_part,synth_cells,27153
idp_part,timed_endpoints,22974
idp_part,wire_length_um,252085
idp_top,bench_lone_beat_latency,25
idp_top,bench_one_owner_cycles,1024
idp_top,bench_pass_cycles,266
idp_top,bench_virus_end_ns,2515
idp_top,bench_virus_start_ns,685
idp_top,cell_area_um2,4770.15
idp_top,core_area_um2,162445
idp_top,die_area_um2,162445
idp_top,excepted_endpoints,2376
idp_top,exceptions,14
idp_top,hold_slack_ns,0.009881
idp_top,max_delays_ns,2
idp_top,period_ns,1
idp_top,power_mw,370.075
idp_top,setup_slack_ns,0.043459
idp_top,synth_cells,21425
idp_top,timed_endpoints,27574
idp_top,wire_length_um,597150
