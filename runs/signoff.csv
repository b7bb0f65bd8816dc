name,figure,value
osf_quad,bench_beat_rate_pct,100
osf_quad,bench_block_pct,100
osf_quad,bench_cycles,6555
osf_quad,cell_area_um2,4623.57
osf_quad,core_area_um2,8658.77
osf_quad,die_area_um2,9131.16
osf_quad,excepted_endpoints,266
osf_quad,exceptions,18
osf_quad,hold_slack_ns,0.009588
osf_quad,max_delays_ns,1
osf_quad,period_ns,1
osf_quad,power_mw,41.9445
osf_quad,setup_slack_ns,0.030849
osf_quad,synth_cells,23911
osf_quad,timed_endpoints,27320
osf_quad,wire_length_um,147116
osf_top,bench_beat_rate_pct,100
osf_top,bench_block_pct,100
osf_top,bench_cycles,6555
osf_top,cell_area_um2,3440.56
osf_top,core_area_um2,56896.6
osf_top,die_area_um2,57933.7
osf_top,excepted_endpoints,80
osf_top,exceptions,6
osf_top,hold_slack_ns,0.006879
osf_top,max_delays_ns,2.5
osf_top,period_ns,1
osf_top,power_mw,265.646
osf_top,setup_slack_ns,0.025666
osf_top,synth_cells,15941
osf_top,timed_endpoints,22894
osf_top,wire_length_um,268989
