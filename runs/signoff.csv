name,figure,value
idp_part,bench_lone_beat_latency,25
idp_part,bench_one_owner_cycles,1024
idp_part,bench_pass_cycles,266
idp_part,bench_virus_end_ns,2515
idp_part,bench_virus_start_ns,685
idp_part,cell_area_um2,4930.81
idp_part,core_area_um2,17139.5
idp_part,die_area_um2,17845.9
idp_part,excepted_endpoints,0
idp_part,exceptions,4
idp_part,hold_slack_ns,0.008293
idp_part,period_ns,1
idp_part,power_mw,74.3109
idp_part,setup_slack_ns,0.034496
idp_part,synth_cells,27153
idp_part,timed_endpoints,22974
idp_part,wire_length_um,253366
idp_part_1g2,bench_lone_beat_latency,25
idp_part_1g2,bench_one_owner_cycles,1024
idp_part_1g2,bench_pass_cycles,266
idp_part_1g2,bench_virus_end_ns,2120
idp_part_1g2,bench_virus_start_ns,595
idp_part_1g2,cell_area_um2,4916.14
idp_part_1g2,core_area_um2,17139.5
idp_part_1g2,die_area_um2,17845.9
idp_part_1g2,excepted_endpoints,0
idp_part_1g2,exceptions,4
idp_part_1g2,hold_slack_ns,0.007235
idp_part_1g2,period_ns,0.833
idp_part_1g2,power_mw,88.4002
idp_part_1g2,setup_slack_ns,0.030269
idp_part_1g2,synth_cells,27244
idp_part_1g2,timed_endpoints,22974
idp_part_1g2,wire_length_um,251576
idp_top,bench_lone_beat_latency,25
idp_top,bench_one_owner_cycles,1024
idp_top,bench_pass_cycles,266
idp_top,bench_virus_end_ns,2515
idp_top,bench_virus_start_ns,685
idp_top,cell_area_um2,5102.5
idp_top,core_area_um2,162445
idp_top,die_area_um2,162445
idp_top,excepted_endpoints,2382
idp_top,exceptions,10
idp_top,hold_slack_ns,0.010352
idp_top,max_delays_ns,2
idp_top,period_ns,1
idp_top,power_mw,372.169
idp_top,setup_slack_ns,0.029274
idp_top,synth_cells,21152
idp_top,timed_endpoints,27648
idp_top,wire_length_um,634203
idp_top_1g2,bench_lone_beat_latency,25
idp_top_1g2,bench_one_owner_cycles,1024
idp_top_1g2,bench_pass_cycles,266
idp_top_1g2,bench_virus_end_ns,2120
idp_top_1g2,bench_virus_start_ns,595
idp_top_1g2,cell_area_um2,4785.64
idp_top_1g2,core_area_um2,162445
idp_top_1g2,die_area_um2,162445
idp_top_1g2,excepted_endpoints,2382
idp_top_1g2,exceptions,10
idp_top_1g2,hold_slack_ns,0.0098
idp_top_1g2,max_delays_ns,3.5
idp_top_1g2,one_owner_ns,852.992
idp_top_1g2,pass_ns,221.578
idp_top_1g2,period_ns,0.833
idp_top_1g2,power_mw,442.459
idp_top_1g2,setup_slack_ns,0.014181
idp_top_1g2,synth_cells,21815
idp_top_1g2,timed_endpoints,27648
idp_top_1g2,wire_length_um,633472
