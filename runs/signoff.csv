name,figure,value
nif_plane,bench_dq_beats_per_cycle,1
nif_plane,bench_power_from_ns,23930.9
nif_plane,bench_power_to_ns,116075
nif_plane,bench_read_latency_cycles,11
nif_plane,cell_area_um2,297179
nif_plane,core_area_um2,931571
nif_plane,die_area_um2,948107
nif_plane,excepted_endpoints,0
nif_plane,exceptions,2
nif_plane,hold_slack_ns,0.060084
nif_plane,period_ns,6.666
nif_plane,power_mw,10.9708
nif_plane,setup_slack_ns,0.221862
nif_plane,synth_cells,10729
nif_plane,timed_endpoints,10252
nif_plane,wire_length_um,1.20703e+06
nif_plane-eco1,bench_dq_beats_per_cycle,1
nif_plane-eco1,bench_power_from_ns,25740
nif_plane-eco1,bench_power_to_ns,129412
nif_plane-eco1,bench_read_latency_cycles,11
nif_plane-eco1,cell_area_um2,301562
nif_plane-eco1,core_area_um2,943913
nif_plane-eco1,die_area_um2,960547
nif_plane-eco1,excepted_endpoints,0
nif_plane-eco1,exceptions,2
nif_plane-eco1,hold_slack_ns,0.076853
nif_plane-eco1,period_ns,7.5
nif_plane-eco1,power_mw,20.4606
nif_plane-eco1,setup_slack_ns,0.613131
nif_plane-eco1,synth_cells,14357
nif_plane-eco1,timed_endpoints,10074
nif_plane-eco1,wire_length_um,1.38211e+06
nif_plane-eco2,bench_dq_beats_per_cycle,1
nif_plane-eco2,bench_power_from_ns,25740
nif_plane-eco2,bench_power_to_ns,129412
nif_plane-eco2,bench_read_latency_cycles,11
nif_plane-eco2,cell_area_um2,282932
nif_plane-eco2,core_area_um2,908967
nif_plane-eco2,die_area_um2,925300
nif_plane-eco2,excepted_endpoints,0
nif_plane-eco2,exceptions,2
nif_plane-eco2,hold_slack_ns,0.062839
nif_plane-eco2,period_ns,7.5
nif_plane-eco2,power_mw,9.23255
nif_plane-eco2,setup_slack_ns,0.587006
nif_plane-eco2,synth_cells,10369
nif_plane-eco2,timed_endpoints,10228
nif_plane-eco2,wire_length_um,1.29228e+06
nif_top,bench_dq_beats_per_cycle,1
nif_top,bench_power_from_ns,23930.9
nif_top,bench_power_to_ns,116075
nif_top,bench_read_latency_cycles,11
nif_top,cell_area_um2,323301
nif_top,core_area_um2,5.21584e+06
nif_top,die_area_um2,5.25447e+06
nif_top,excepted_endpoints,2366
nif_top,exceptions,14
nif_top,hold_slack_ns,0.089151
nif_top,max_delays_ns,6.666
nif_top,multicycles,3
nif_top,period_ns,6.666
nif_top,power_mw,64.7153
nif_top,setup_slack_ns,0.243531
nif_top,synth_cells,9335
nif_top,timed_endpoints,18051
nif_top,wire_length_um,2.11934e+06
nif_top-eco1,bench_dq_beats_per_cycle,1
nif_top-eco1,bench_power_from_ns,25740
nif_top-eco1,bench_power_to_ns,129412
nif_top-eco1,bench_read_latency_cycles,11
nif_top-eco1,cell_area_um2,350729
nif_top-eco1,core_area_um2,5.31432e+06
nif_top-eco1,die_area_um2,5.35354e+06
nif_top-eco1,excepted_endpoints,536
nif_top-eco1,exceptions,12
nif_top-eco1,hold_slack_ns,0.099136
nif_top-eco1,max_delays_ns,7.5
nif_top-eco1,period_ns,7.5
nif_top-eco1,power_mw,108.512
nif_top-eco1,setup_slack_ns,0.207748
nif_top-eco1,synth_cells,12281
nif_top-eco1,timed_endpoints,18988
nif_top-eco1,wire_length_um,2.30936e+06
nif_top-eco2,bench_dq_beats_per_cycle,1
nif_top-eco2,bench_power_from_ns,25740
nif_top-eco2,bench_power_to_ns,129412
nif_top-eco2,bench_read_latency_cycles,11
nif_top-eco2,cell_area_um2,323792
nif_top-eco2,core_area_um2,5.0553e+06
nif_top-eco2,die_area_um2,5.09345e+06
nif_top-eco2,excepted_endpoints,540
nif_top-eco2,exceptions,12
nif_top-eco2,hold_slack_ns,0.076502
nif_top-eco2,max_delays_ns,7.5
nif_top-eco2,period_ns,7.5
nif_top-eco2,power_mw,55.2986
nif_top-eco2,setup_slack_ns,0.470742
nif_top-eco2,synth_cells,9243
nif_top-eco2,timed_endpoints,17979
nif_top-eco2,wire_length_um,2.09768e+06
