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
osf_quad_eco,bench_beat_rate_pct,100
osf_quad_eco,bench_block_pct,100
osf_quad_eco,bench_cycles,6555
osf_quad_eco,cell_area_um2,4625.72
osf_quad_eco,core_area_um2,8658.77
osf_quad_eco,die_area_um2,9131.16
osf_quad_eco,excepted_endpoints,266
osf_quad_eco,exceptions,18
osf_quad_eco,hold_slack_ns,0.009588
osf_quad_eco,max_delays_ns,1
osf_quad_eco,period_ns,1
osf_quad_eco,power_mw,41.9448
osf_quad_eco,setup_slack_ns,0.03083
osf_quad_eco,synth_cells,23958
osf_quad_eco,timed_endpoints,27320
osf_quad_eco,wire_length_um,147232
osf_quad_eco2,bench_beat_rate_pct,100
osf_quad_eco2,bench_block_pct,100
osf_quad_eco2,bench_cycles,6555
osf_quad_eco2,cell_area_um2,4627.65
osf_quad_eco2,core_area_um2,8658.77
osf_quad_eco2,die_area_um2,9131.16
osf_quad_eco2,excepted_endpoints,266
osf_quad_eco2,exceptions,18
osf_quad_eco2,hold_slack_ns,0.009588
osf_quad_eco2,max_delays_ns,1
osf_quad_eco2,period_ns,1
osf_quad_eco2,power_mw,41.945
osf_quad_eco2,setup_slack_ns,0.030502
osf_quad_eco2,synth_cells,23934
osf_quad_eco2,timed_endpoints,27320
osf_quad_eco2,wire_length_um,147279
osf_quad_eco3,bench_beat_rate_pct,100
osf_quad_eco3,bench_block_pct,100
osf_quad_eco3,bench_cycles,6555
osf_quad_eco3,cell_area_um2,4652.84
osf_quad_eco3,core_area_um2,8658.77
osf_quad_eco3,die_area_um2,9131.16
osf_quad_eco3,excepted_endpoints,266
osf_quad_eco3,exceptions,18
osf_quad_eco3,hold_slack_ns,0.009621
osf_quad_eco3,max_delays_ns,1
osf_quad_eco3,period_ns,1
osf_quad_eco3,power_mw,41.9913
osf_quad_eco3,setup_slack_ns,0.017414
osf_quad_eco3,synth_cells,23938
osf_quad_eco3,timed_endpoints,27336
osf_quad_eco3,wire_length_um,150444
osf_quad_r14,bench_beat_rate_pct,100
osf_quad_r14,bench_block_pct,100
osf_quad_r14,bench_cycles,6555
osf_quad_r14,cell_area_um2,4740.18
osf_quad_r14,core_area_um2,8893.8
osf_quad_r14,die_area_um2,9131.16
osf_quad_r14,excepted_endpoints,266
osf_quad_r14,exceptions,18
osf_quad_r14,hold_slack_ns,0.003088
osf_quad_r14,max_delays_ns,1
osf_quad_r14,period_ns,1
osf_quad_r14,power_mw,42.0688
osf_quad_r14,setup_slack_ns,0.025539
osf_quad_r14,synth_cells,25690
osf_quad_r14,timed_endpoints,27784
osf_quad_r14,wire_length_um,150201
osf_quad_r15,bench_beat_rate_pct,100
osf_quad_r15,bench_block_pct,100
osf_quad_r15,bench_cycles,6555
osf_quad_r15,bench_join_lead_after_boot,16
osf_quad_r15,bench_join_lead_drained,19
osf_quad_r15,cell_area_um2,4819.43
osf_quad_r15,core_area_um2,9041.64
osf_quad_r15,die_area_um2,9160.91
osf_quad_r15,excepted_endpoints,322
osf_quad_r15,exceptions,18
osf_quad_r15,hold_slack_ns,0.007089
osf_quad_r15,max_delays_ns,1
osf_quad_r15,period_ns,1
osf_quad_r15,power_mw,42.322
osf_quad_r15,setup_slack_ns,0.024255
osf_quad_r15,synth_cells,26050
osf_quad_r15,timed_endpoints,28112
osf_quad_r15,wire_length_um,152087
osf_quad_r16,bench_beat_rate_pct,100
osf_quad_r16,bench_block_pct,100
osf_quad_r16,bench_cycles,6555
osf_quad_r16,bench_join_lead_after_boot,20
osf_quad_r16,bench_join_lead_drained,17
osf_quad_r16,cell_area_um2,4823.57
osf_quad_r16,core_area_um2,9077.45
osf_quad_r16,die_area_um2,9160.91
osf_quad_r16,excepted_endpoints,322
osf_quad_r16,exceptions,18
osf_quad_r16,hold_slack_ns,0.009559
osf_quad_r16,max_delays_ns,1
osf_quad_r16,period_ns,1
osf_quad_r16,power_mw,42.3608
osf_quad_r16,setup_slack_ns,0.025502
osf_quad_r16,synth_cells,26081
osf_quad_r16,timed_endpoints,28148
osf_quad_r16,wire_length_um,147770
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
osf_top_eco,bench_beat_rate_pct,100
osf_top_eco,bench_block_pct,100
osf_top_eco,bench_cycles,6555
osf_top_eco,cell_area_um2,3440.56
osf_top_eco,core_area_um2,56896.6
osf_top_eco,die_area_um2,57933.7
osf_top_eco,excepted_endpoints,80
osf_top_eco,exceptions,6
osf_top_eco,hold_slack_ns,0.006879
osf_top_eco,max_delays_ns,2.5
osf_top_eco,period_ns,1
osf_top_eco,power_mw,265.648
osf_top_eco,setup_slack_ns,0.025666
osf_top_eco,synth_cells,15941
osf_top_eco,timed_endpoints,22894
osf_top_eco,wire_length_um,268989
osf_top_eco2,bench_beat_rate_pct,100
osf_top_eco2,bench_block_pct,100
osf_top_eco2,bench_cycles,6555
osf_top_eco2,cell_area_um2,3440.56
osf_top_eco2,core_area_um2,56896.6
osf_top_eco2,die_area_um2,57933.7
osf_top_eco2,excepted_endpoints,80
osf_top_eco2,exceptions,6
osf_top_eco2,hold_slack_ns,0.006879
osf_top_eco2,max_delays_ns,2.5
osf_top_eco2,period_ns,1
osf_top_eco2,power_mw,265.648
osf_top_eco2,setup_slack_ns,0.025666
osf_top_eco2,synth_cells,15941
osf_top_eco2,timed_endpoints,22894
osf_top_eco2,wire_length_um,268989
osf_top_eco3,bench_beat_rate_pct,100
osf_top_eco3,bench_block_pct,100
osf_top_eco3,bench_cycles,6555
osf_top_eco3,cell_area_um2,3461.03
osf_top_eco3,core_area_um2,56896.6
osf_top_eco3,die_area_um2,57933.7
osf_top_eco3,excepted_endpoints,80
osf_top_eco3,exceptions,6
osf_top_eco3,hold_slack_ns,0.0069
osf_top_eco3,max_delays_ns,2.5
osf_top_eco3,period_ns,1
osf_top_eco3,power_mw,265.868
osf_top_eco3,setup_slack_ns,0.023711
osf_top_eco3,synth_cells,15944
osf_top_eco3,timed_endpoints,22958
osf_top_eco3,wire_length_um,273223
osf_top_r14,bench_beat_rate_pct,100
osf_top_r14,bench_block_pct,100
osf_top_r14,bench_cycles,6555
osf_top_r14,cell_area_um2,3421.23
osf_top_r14,core_area_um2,56896.6
osf_top_r14,die_area_um2,57933.7
osf_top_r14,excepted_endpoints,80
osf_top_r14,exceptions,6
osf_top_r14,hold_slack_ns,0.008095
osf_top_r14,max_delays_ns,2.5
osf_top_r14,period_ns,1
osf_top_r14,power_mw,266.087
osf_top_r14,setup_slack_ns,0.021592
osf_top_r14,synth_cells,16297
osf_top_r14,timed_endpoints,23158
osf_top_r14,wire_length_um,282114
osf_top_r15,bench_beat_rate_pct,100
osf_top_r15,bench_block_pct,100
osf_top_r15,bench_cycles,6555
osf_top_r15,bench_join_lead_after_boot,16
osf_top_r15,bench_join_lead_drained,19
osf_top_r15,cell_area_um2,3384.54
osf_top_r15,core_area_um2,57033.6
osf_top_r15,die_area_um2,58071.8
osf_top_r15,excepted_endpoints,80
osf_top_r15,exceptions,6
osf_top_r15,hold_slack_ns,0.005971
osf_top_r15,max_delays_ns,2.5
osf_top_r15,period_ns,1
osf_top_r15,power_mw,267.298
osf_top_r15,setup_slack_ns,0.039348
osf_top_r15,synth_cells,16297
osf_top_r15,timed_endpoints,23158
osf_top_r15,wire_length_um,281832
osf_top_r16,bench_beat_rate_pct,100
osf_top_r16,bench_block_pct,100
osf_top_r16,bench_cycles,6555
osf_top_r16,bench_join_lead_after_boot,20
osf_top_r16,bench_join_lead_drained,17
osf_top_r16,cell_area_um2,3362.79
osf_top_r16,core_area_um2,57033.6
osf_top_r16,die_area_um2,58071.8
osf_top_r16,excepted_endpoints,80
osf_top_r16,exceptions,6
osf_top_r16,hold_slack_ns,0.008348
osf_top_r16,max_delays_ns,2.5
osf_top_r16,period_ns,1
osf_top_r16,power_mw,267.315
osf_top_r16,setup_slack_ns,0.031524
osf_top_r16,synth_cells,16126
osf_top_r16,timed_endpoints,23194
osf_top_r16,wire_length_um,278553
